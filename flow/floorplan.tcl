# ------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins and taps of balsa_me
# ------------------------------------------------------------------

source flow/load.tcl
source_settings floorplan

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} { expr {[ord::dbu_to_microns $dbu]} }

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set row_height [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]

proc whole_steps {length step} {
    set steps [expr {$length / $step}]
    expr {abs($steps - round($steps)) < 1e-6}
}

if {![whole_steps $core_height $row_height] || ![whole_steps $core_width $site_width]} {
    error "core $core_width x $core_height um is not a whole number of rows and sites"
}

# The macros' pins must lie on the tracks of their layer, or the router finds no way into them. The bank row
# stands flush with the core's top, so the core height must put the banks' pins on tracks.
proc pin_centre {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [$mterm getBBox]
            return [expr {[microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
        }
    }
}

proc on_pin_track {y} {
    global pin_track_offset pin_track_pitch
    whole_steps [expr {$y - $pin_track_offset}] $pin_track_pitch
}

set bank_master [$db findMaster fakeram_256x128]
set bank_height [microns [$bank_master getHeight]]
set bank_pin    [pin_centre $bank_master]
if {![on_pin_track [expr {$core_margin_y + $core_height - $bank_height + $bank_pin}]]} {
    error "a core $core_height um high leaves the banks' pins off the $pin_layer_horizontal tracks"
}

# Flip-flops count at the area of their scan twins, which the scan stage puts in before placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin $name]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $tracks_tcl

set core_left   $core_margin_x
set core_right  [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top    [expr {$core_margin_y + $core_height}]

# ------------------------------------------------------------------
# Bank row
# ------------------------------------------------------------------

# Each slot's pair has its even bank mirrored, pins east, facing the odd bank across the channel. Pairs 0 and 1
# stand from the west edge and pairs 2 and 3 from the east edge, each pair's back abutting the next.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![regexp $bank_pattern $name -> prefix slot rest parity]} {
        error "window bank $name has no slot and parity in its name"
    }
    dict set banks $slot $parity $inst
}
if {[dict size $banks] != 4} {
    error "expected four bank pairs, found slots [dict keys $banks]"
}

set bank_width  [microns [$bank_master getWidth]]
set pair_width  [expr {2 * $bank_width + $bank_channel}]
set bank_bottom [expr {$core_top - $bank_height}]

set pair_left [dict create \
    0 $core_left \
    1 [expr {$core_left + $pair_width}] \
    2 [expr {$core_right - 2 * $pair_width}] \
    3 [expr {$core_right - $pair_width}]]

foreach slot [lsort -integer [dict keys $banks]] {
    set left [dict get $pair_left $slot]
    place_macro -macro_name [[dict get $banks $slot even] getName] -exact \
        -location [list $left $bank_bottom] -orientation MY
    place_macro -macro_name [[dict get $banks $slot odd] getName] -exact \
        -location [list [expr {$left + $bank_width + $bank_channel}] $bank_bottom] -orientation R0
}

set gap_left  [expr {$core_left + 2 * $pair_width}]
set gap_right [expr {$core_right - 2 * $pair_width}]

# ------------------------------------------------------------------
# Queue macros
# ------------------------------------------------------------------

# Stacked against the back of pair 2, pins west into the centre gap, the lower one on the bank row's bottom.
set queues [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    $inst getName
}]]
if {[llength $queues] != 2} {
    error "expected two queue macros, found [llength $queues]"
}

set queue_master [$db findMaster fakeregfile_64x64]
set queue_width  [microns [$queue_master getWidth]]
set queue_height [microns [$queue_master getHeight]]
set queue_left   [expr {$gap_right - $queue_width}]

# The upper one cannot abut the lower one with its pins on tracks, so it stands at least queue_gap above it, where
# its pins meet the tracks, and the metal of the two stays apart.
set queue_pin    [pin_centre $queue_master]
set queue_bottom $bank_bottom
foreach name [lreverse $queues] {
    while {![on_pin_track [expr {$queue_bottom + $queue_pin}]]} {
        set queue_bottom [expr {round(($queue_bottom + 0.001) * 1000) / 1000.0}]
    }
    place_macro -macro_name $name -exact -orientation R0 -location [list $queue_left $queue_bottom]
    set queue_bottom [expr {$queue_bottom + $queue_height + $queue_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros $block

# ------------------------------------------------------------------
# Network band
# ------------------------------------------------------------------

# The band under the bank row that carries the slot select and word order. It guides nothing, and is named
# here once so that the congestion report finds it.
set band [odb::dbRegion_create $block $network_band_name]
$band setRegionType SUGGESTED
odb::dbBox_create $band \
    [ord::microns_to_dbu $core_left]  [ord::microns_to_dbu [expr {$bank_bottom - $network_band_height}]] \
    [ord::microns_to_dbu $core_right] [ord::microns_to_dbu $bank_bottom]

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Every signal pin stands where release 1.1 put it, so that the macro is a drop-in for the parent's floorplan. The
# table was written from that release's abstract by scripts/pin_table.tcl. Release 1.0 placed them by the rules of
# the specification, section 8: both streams over the centre gap, the result port at the centre of the south edge,
# APB in its east part, resets and scan in its west part, and clk at the south-west corner.
set in [open $pin_table]
set placed {}
foreach line [split [read $in] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line name layer x_min y_min x_max y_max
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
        -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
    lappend placed $name
}
close $in

set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "[llength $missing] signal ports have no place in $pin_table, such as [lrange $missing 0 4]"
}

save_stage floorplan
