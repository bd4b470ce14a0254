# ------------------------------------------------------------------
# implant.tcl  Changed logic put into the routed database
# ------------------------------------------------------------------

source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

proc read_lines {file} {
    set in [open $file]
    set lines [split [string trim [read $in]] \n]
    close $in
    return $lines
}

proc find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        error "the database has no [string tolower $kind] $name"
    }
    return $object
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# ------------------------------------------------------------------
# Routed database of the last release
# ------------------------------------------------------------------

# Port budgets count from the clock tree's mean arrival, as in the routed stages.
set ::clock_tree_built 1
read_timing_libraries slow
read_db $::env(START_DATABASE)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set change [read_lines $::env(CHANGE_LIST)]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------
# Added cells and nets
# ------------------------------------------------------------------

set added {}
set touched {}
foreach line $change {
    lassign [split $line \t] kind name master
    if {$kind eq "cell"} {
        set cell [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$cell eq "NULL"} {
            error "cell $name of $master could not be made"
        }
        lappend added $cell
    } elseif {$kind eq "net"} {
        odb::dbNet_create $block $name
    }
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# New cells are connected, and each changed register or clock gate input moves to the net of its new cone.
set moved {}
foreach line $change {
    lassign [split $line \t] kind name pin net_name
    if {$kind ni {connect point}} continue
    set iterm [[find Inst $name] findITerm $pin]
    set net [find Net $net_name]
    if {$kind eq "point"} {
        set old [$iterm getNet]
        dict set touched [$old getName] 1
        $iterm disconnect
        lappend moved [list $name $pin [$old getName] $net_name]
    }
    $iterm connect $net
    dict set touched $net_name 1
}

# ------------------------------------------------------------------
# Cells that drive nothing
# ------------------------------------------------------------------

set removed {}
foreach line $change {
    lassign [split $line \t] kind name master
    if {$kind ne "remove"} continue
    set cell [find Inst $name]
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
            error "cell $name still drives [expr {[llength [$net getITerms]] - 1}] pins of [$net getName]"
        }
        dict set touched [$net getName] 1
    }
    lappend removed [list $name $master [$cell getLocation]]
    odb::dbInst_destroy $cell
}

# Nets left without pins go too.
set deleted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    lappend deleted $name
    dict unset touched $name
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------
# Placement of the added cells
# ------------------------------------------------------------------

# Each added cell starts at the mean place of the placed cells that it connects with, the added ones once placed.
foreach pass {1 2} {
    foreach cell $added {
        set xs {}
        set ys {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell || ![$inst isPlaced]} continue
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            if {$pass == 2} {
                error "added cell [$cell getName] connects with no placed cell"
            }
            continue
        }
        $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $cell setPlacementStatus PLACED
    }
}

# Every other cell is locked while the placer gives the added ones legal sites.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Timing of the added logic
# ------------------------------------------------------------------

# The new paths are repaired at placement. Only the added cells and the combinational cells of the release within
# eight levels ahead of them may change, and a cell of the release that its new size would push off its place keeps
# its footprint, so that no placed cell of the release moves. The margin covers the step from placement wires to
# the routed extraction.
set implant_setup_margin 10
set implant_fanin_levels 8

set release {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set free [dict create]
set front [lmap cell $added { $cell getName }]
for {set level 0} {$level < $implant_fanin_levels} {incr level} {
    set next {}
    foreach name $front {
        foreach iterm [[find Inst $name] getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $free [$inst getName]]} continue
            lappend next [$inst getName]
            if {![dict exists $release [$inst getName]]} continue
            dict set free [$inst getName] 1
        }
    }
    set front $next
}

set_dont_touch [get_cells *]
unset_dont_touch [get_cells [concat [lmap cell $added { $cell getName }] [dict keys $free]]]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "implant: setup %.1f ps before repair, %d cells of the release free to change" [worst_slack -max] \
    [dict size $free]]
repair_timing -setup -setup_margin $implant_setup_margin -sequence {size buffer vt_swap} -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down
puts [format "implant: setup %.1f ps after repair" [worst_slack -max]]
unset_dont_touch [get_cells *]

# Added cells, and resized ones when RESIZED_MOVE is set, take legal sites with the others locked.
proc place_changed {release resized_move} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $release $name]} continue
        if {$resized_move && [[$inst getMaster] getName] ne [lindex [dict get $release $name] 0]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_changed $release 1

# A resized cell of the release that had to move goes back to its place with the footprint it had, at the threshold
# voltage that the repair chose.
set resized {}
foreach name [dict keys $free] {
    set inst [find Inst $name]
    lassign [dict get $release $name] master location orient
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        regexp {_ASAP7_75t_[A-Z]+$} $now flavour
        regsub {_ASAP7_75t_[A-Z]+$} $master $flavour same_footprint
        $inst swapMaster [$db findMaster $same_footprint]
        $inst setOrient $orient
        $inst setLocation {*}$location
        set now $same_footprint
    }
    if {$now ne $master} {
        lappend resized [list $name $master $now]
    }
}
place_changed $release 0

# Every cell of the release keeps its place, and the cells added since are those of the change and the repair.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release $name]} {
        lappend added $inst
    } elseif {[$inst getLocation] ne [lindex [dict get $release $name] 1]
              || [$inst getOrient] ne [lindex [dict get $release $name] 2]} {
        error "cell $name of the release moved"
    }
}
if {[dict size $release] + [llength $added] != [llength [$block getInsts]]} {
    error "the repair removed cells of the release"
}
check_placement -verbose
global_connect
check_supplies $block

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------

foreach cell $added {
    foreach iterm [$cell getITerms] {
        set name [net_of $iterm]
        if {$name ne "" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched $name 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [find Net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set drc_report $flow_dir/reports/implant_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $flow_dir/reports/implant_antenna.rpt]
if {$antennas} {
    detailed_route -bridge_antennas -output_drc $drc_report -droute_end_iter $route_iterations
    set antennas [check_antennas -report_file $flow_dir/reports/implant_antenna.rpt]
}
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in

# ------------------------------------------------------------------
# Database and report
# ------------------------------------------------------------------

save_stage routed

set out [open $::env(IMPLANT_REPORT) w]
foreach cell $added {
    lassign [$cell getLocation] x y
    puts $out [join [list added [$cell getName] [[$cell getMaster] getName] \
        [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]] \t]
}
foreach entry $removed {
    lassign $entry name master location
    lassign $location x y
    puts $out [join [list removed $name $master [format %.3f [ord::dbu_to_microns $x]] \
        [format %.3f [ord::dbu_to_microns $y]]] \t]
}
foreach entry $resized {
    puts $out [join [concat resized $entry] \t]
}
foreach entry $moved {
    puts $out [join [concat moved $entry] \t]
}
foreach name $deleted {
    puts $out [join [list deleted $name] \t]
}
foreach name [lsort [dict keys $touched]] {
    puts $out [join [list rerouted $name] \t]
}
puts $out [join [list router_violations $violations] \t]
puts $out [join [list antenna_violations $antennas] \t]
close $out

puts "implant: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] pins moved,\
    [dict size $touched] nets rerouted, $violations router violations, $antennas antenna violations"
if {$violations || $antennas} {
    error "the implant's routing left $violations router and $antennas antenna violations"
}
