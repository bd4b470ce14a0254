# ------------------------------------------------------------------
# cts.tcl  Clock trunk, clock tree and timing repair of balsa_me
# ------------------------------------------------------------------

source flow/load.tcl
source_settings place
source_settings cts
source flow/scan_chains.tcl
source flow/stage_report.tcl

open_stage placed $corners

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer

proc microns {dbu} { expr {[ord::dbu_to_microns $dbu]} }

proc centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# The trunk runs from the clk pin at the south-west corner north to the height of the core clock's registers'
# centre, then east to that centre, with a buffer every trunk_spacing um. The last buffer drives every sink
# that clk drove, and the tree is built below it.
set clock_net [[$block findBTerm clk] getNet]
lassign [centre [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]] pin_x pin_y

set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]] || [clock_port $inst] ne "clk"} continue
    lassign [centre [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

set rise   [expr {$centre_y - $pin_y}]
set run    [expr {$centre_x - $pin_x}]
set length [expr {$rise + $run}]
set stages [expr {int(ceil($length / $trunk_spacing)) + 1}]
set step   [expr {$length / ($stages - 1)}]
puts [format "Trunk: %d buffers over %.1f um from (%.1f, %.1f) to (%.1f, %.1f)" \
    $stages $length $pin_x $pin_y $centre_x $centre_y]

set sinks [lmap iterm [$clock_net getITerms] { set iterm }]

set master [$db findMaster $trunk_buffer]
set half_width  [expr {[microns [$master getWidth]] / 2}]
set half_height [expr {[microns [$master getHeight]] / 2}]

set trunk_nets  {}
set trunk_cells {}
set input_net   $clock_net
for {set k 0} {$k < $stages} {incr k} {
    set along [expr {$k * $step}]
    if {$along <= $rise} {
        set x $pin_x
        set y [expr {$pin_y + $along}]
    } else {
        set x [expr {$pin_x + $along - $rise}]
        set y $centre_y
    }
    set x [expr {max($x, [microns [[$block getCoreArea] xMin]] + $half_width)}]
    set y [expr {max($y, [microns [[$block getCoreArea] yMin]] + $half_height)}]
    set inst [odb::dbInst_create $block $master clk_trunk_buffer_$k]
    $inst setLocation [ord::microns_to_dbu [expr {$x - $half_width}]] [ord::microns_to_dbu [expr {$y - $half_height}]]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block clk_trunk_$k]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    lappend trunk_cells $inst
    lappend trunk_nets  $output_net
    set input_net $output_net
}
set root_net $input_net

foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}
global_connect

# The trunk buffers take legal sites and stay there, and their nets keep to the upper layers with double
# width and spacing.
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
create_ndr -name $trunk_rule -width $trunk_width -spacing $trunk_gap
foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}
set_net_routing -layers $trunk_layers [lmap net [lrange $trunk_nets 0 end-1] { $net getName }]
set_dont_touch [lmap inst $trunk_cells { $inst getName }]

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# The tree builder takes the trunk as it stands and builds below its end, through the clock gates, whose
# branches it balances against the rest. The SRAM clock pins hang on their bank and queue gates, which are
# sinks of the register tree like the flip-flops, so no separate macro tree is built.
clock_tree_synthesis -buf_list $tree_buffers -max_skew $tree_max_skew -max_slew $tree_max_slew
report_cts -out_file $flow_dir/reports/cts.rpt

# ------------------------------------------------------------------
# Timing with the tree
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the constraints find once the tree stands.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

report_stage cts_built $corners

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Each data input keeps the buffer that stands at its pin, so that no repair leaves a long port wire, which the
# block's timing model cannot show to the parent's driver.
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getName] in {clk apb_clk}} continue
    lappend port_nets [$net getName]
}
set_dont_touch [get_nets $port_nets]

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

# Where the settings give a padded box (um), the cells whose centres lie in it are legalized once more with
# padded_sites sites of padding on each side, which thins rows that the global route finds full, and the padding
# is then taken off.
if {[info exists padded_box]} {
    lassign $padded_box box_x0 box_y0 box_x1 box_y1
    set padded {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        if {$x >= $box_x0 && $x <= $box_x1 && $y >= $box_y0 && $y <= $box_y1} {
            lappend padded [$inst getName]
        }
    }
    puts "Padded legalization: [llength $padded] cells in ($box_x0, $box_y0) to ($box_x1, $box_y1) um"
    set_placement_padding -instances [get_cells $padded] -left $padded_sites -right $padded_sites
    detailed_placement
    check_placement -verbose
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
global_connect
check_supplies $block

estimate_parasitics -placement
report_stage cts $corners

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

save_stage cts
write_def $flow_dir/cts.def
