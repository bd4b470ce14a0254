# ------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of balsa_me
# ------------------------------------------------------------------

source flow/load.tcl
source_settings place
source_settings floorplan

open_stage pdn

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Each port that switches gets a buffer of its own at the pin.
buffer_ports

proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set iterms [$net getITerms]
    expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}
}
set buffered_ports [lmap bterm [$block getBTerms] {
    if {![port_buffered $bterm]} continue
    set bterm
}]

# ------------------------------------------------------------------
# Bank channels
# ------------------------------------------------------------------

# Each bank pair's own registers and gates stand in the channel between its two banks. Left free, the placer
# pulls the outer pairs' registers toward the centre, and their write data then cross the banks on M6, the only
# horizontal layer over them. The channel's top rows are left out: the top M8 strap's via stacks down to M5
# leave M6 almost no tracks there, and write data from registers in those rows overflowed them.
set pairs {}
foreach inst [block_macros $block] {
    if {![regexp $bank_pattern [$inst getName] -> prefix slot rest parity]} continue
    dict set pairs $slot members "$prefix$slot$rest"
    dict set pairs $slot $parity [$inst getBBox]
}
dict for {slot pair} $pairs {
    set even [dict get $pair even]
    set odd  [dict get $pair odd]
    set left  [expr {min([$even xMax], [$odd xMax])}]
    set right [expr {max([$even xMin], [$odd xMin])}]
    set region [odb::dbRegion_create $block bank_channel_$slot]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left [$even yMin] $right [expr {[$even yMax] - [ord::microns_to_dbu $channel_top_gap]}]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string first [dict get $pair members] [$inst getName]] != 0} continue
        $region addInst $inst
        incr count
    }
    puts "Bank channel $slot: $count cells"
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

# Timing-driven placement can take a port's buffer out again, which leaves the port wire on logic. Such a port gets
# a new buffer at its pin.
set core [$block getCoreArea]
set rebuffered 0
foreach bterm $buffered_ports {
    if {[port_buffered $bterm]} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [ord::dbu_to_microns [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]]
    set y [ord::dbu_to_microns [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]]
    insert_buffer -buffer_cell $port_buffer -net [$bterm getName] -location [list $x $y] \
        -buffer_name port_buffer_$rebuffered -net_name port_net_$rebuffered
    puts "Port [$bterm getName] lost its buffer in placement and gets port_buffer_$rebuffered"
    incr rebuffered
}

estimate_parasitics -placement
repair_design

# The channels guide global placement alone. Later clock and repair buffers join no region and could not
# stand in one, so the regions go once the registers are placed.
foreach slot [dict keys $pairs] {
    odb::dbRegion_destroy [$block findRegion bank_channel_$slot]
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_macros $block

# Buffers from repair and placement get their supply pins here.
global_connect
check_supplies $block

save_stage global_place
