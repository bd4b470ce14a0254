# ------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ------------------------------------------------------------------

source flow/load.tcl
source_settings place
source_settings route
source_settings timing
source_settings eco
source flow/scan_chains.tcl
source flow/stage_report.tcl

# VIEW gives the step and, for timing and repair, the mode and corner: export, before-func-slow,
# repair-shift-fast, after-func-fast, report.
set eco_dir $flow_dir/eco
file mkdir $eco_dir
lassign [split $::env(VIEW) -] step mode corner
set view $mode-$corner

proc write_data {file data} {
    set out [open $file w]
    puts $out $data
    close $out
}

proc read_data {file} {
    set in [open $file]
    set data [read $in]
    close $in
    return [string trim $data]
}

# Worst slacks, electrical violators and the endpoints near the margins of the open view.
proc measure {} {
    global eco_setup_margin eco_hold_margin eco_report_window
    dict create \
        setup_wns  [worst_slack -max] \
        hold_wns   [worst_slack -min] \
        setup_tns  [total_negative_slack -max] \
        hold_tns   [total_negative_slack -min] \
        electrical [view_electrical] \
        setup      [view_endpoints max [expr {$eco_setup_margin + $eco_report_window}]] \
        hold       [view_endpoints min [expr {$eco_hold_margin + $eco_report_window}]]
}

# ------------------------------------------------------------------
# Export
# ------------------------------------------------------------------

# The routed database is the ECO's first state, and its DEF goes to the extractor.
if {$step eq "export"} {
    file copy -force $flow_dir/routed.odb $eco_dir/current.odb
    read_db $eco_dir/current.odb
    write_def $eco_dir/current.def
    exit
}

# ------------------------------------------------------------------
# Timing before and after
# ------------------------------------------------------------------

if {$step in {before after}} {
    open_view $eco_dir/current.odb $eco_dir/current.spef $mode $corner
    write_data $eco_dir/${step}_$view.txt [measure]
    puts [format "eco %s %s: setup %.1f ps, hold %.1f ps, %d electrical violators" \
        $step $view [worst_slack -max] [worst_slack -min] [llength [view_electrical]]]
    exit
}

# ------------------------------------------------------------------
# Repair of one view
# ------------------------------------------------------------------

if {$step eq "repair"} {
    open_view $eco_dir/current.odb $eco_dir/current.spef $mode $corner
    set block [ord::get_db_block]

    set setup_miss [expr {[worst_slack -max] < $eco_setup_margin}]
    set hold_miss  [expr {[worst_slack -min] < $eco_hold_margin}]
    set electrical [view_electrical]
    if {!$setup_miss && !$hold_miss && ![llength $electrical]} {
        write_data $eco_dir/repair_$view.txt [dict create changes {} violations 0 antennas 0]
        puts "eco repair $view: nothing to repair"
        exit
    }

    # Every cell's master and place before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental

    # Hold buffers stay through setup repair. The layout tool's settings may add options of its own to both
    # repairs (eco_setup_options, eco_hold_options).
    foreach name {eco_setup_options eco_hold_options} {
        if {![info exists $name]} {
            set $name {}
        }
    }
    if {[llength $electrical]} {
        repair_design
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal {*}$eco_setup_options
    }
    if {$hold_miss} {
        repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
    }

    # Added, resized and moved cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            dict set changed $name [list added "" $master]
            continue
        }
        lassign [dict get $before $name] old_master old_place
        if {$old_master ne $master} {
            dict set changed $name [list resized $old_master $master]
        } elseif {$old_place ne [$inst getLocation]} {
            dict set changed $name [list moved $master $master]
        }
    }
    set removed [lmap name [dict keys $before] { if {[$block findInst $name] ne "NULL"} continue; set name }]

    # Only the changed cells take legal sites; the others are locked while the placer runs.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    check_supplies $block

    # Nets on the changed cells lose their wires and are routed again.
    set touched {}
    dict for {name change} $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set drc_report $flow_dir/reports/eco_route_drc_$view.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna_$view.rpt]
    if {$antennas} {
        detailed_route -bridge_antennas -output_drc $drc_report -droute_end_iter $route_iterations
        set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna_$view.rpt]
    }
    set violations [regexp -all -line {^\s*violation type:} [read_data $drc_report]]

    # The endpoint of the worst path through each changed cell, on the side that the repair worked on
    set sides [concat [expr {$setup_miss ? "max" : ""}] [expr {$hold_miss ? "min" : ""}]]
    set changes {}
    dict for {name change} $changed {
        lassign $change kind old_master master
        set nets [lsort [lmap iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            $net getName
        }]]
        set ends {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach side $sides {
                with_output_to_variable text {
                    report_checks -path_delay $side -through [get_pins [$iterm getName]] -format end -digits 3 \
                        -no_line_splits
                }
                if {[regexp -line {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(} $text -> pin]} {
                    lappend ends $side $pin
                }
            }
        }
        lappend changes [dict create cell $name kind $kind from $old_master to $master nets $nets ends $ends]
    }
    foreach name $removed {
        lappend changes [dict create cell $name kind removed from [lindex [dict get $before $name] 0] to "" nets {} ends {}]
    }

    save_stage eco/current
    write_def $eco_dir/current.def
    write_data $eco_dir/repair_$view.txt [dict create changes $changes violations $violations antennas $antennas]
    write_data $eco_dir/stale ""
    puts "eco repair $view: [llength $changes] cells changed, [dict size $touched] nets routed again, $violations router violations"
    exit
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

if {$step ne "report"} {
    error "unknown ECO step $step"
}

set views [lmap view $eco_views { set view }]
set changes {}
set violations 0
set antennas 0
foreach view $views {
    set repair [read_data $eco_dir/repair_$view.txt]
    foreach change [dict get $repair changes] {
        lappend changes [dict set change view $view]
    }
    incr violations [dict get $repair violations]
    incr antennas [dict get $repair antennas]
}
set changed [llength $changes]

proc slack_text {data side pin} {
    if {[dict exists $data $side $pin]} {
        return [format %.1f [dict get $data $side $pin]]
    }
    return "above"
}

set lines {}
lappend lines "Timing ECO on the routed database"
lappend lines ""
lappend lines [format "Margins: setup %s ps, hold %s ps. Slacks in ps, each view timed alone on the sign-off extraction." \
    $eco_setup_margin $eco_hold_margin]
lappend lines ""
lappend lines [format "%-12s %12s %12s %12s %12s %10s %10s" View "Setup before" "Setup after" "Hold before" "Hold after" \
    "Elec before" "Elec after"]
set failures {}
foreach view $views {
    set before [read_data $eco_dir/before_$view.txt]
    set after  [read_data $eco_dir/after_$view.txt]
    lappend lines [format "%-12s %12.1f %12.1f %12.1f %12.1f %10d %10d" $view \
        [dict get $before setup_wns] [dict get $after setup_wns] [dict get $before hold_wns] [dict get $after hold_wns] \
        [llength [dict get $before electrical]] [llength [dict get $after electrical]]]
    if {[dict get $after setup_wns] < 0 || [dict get $after hold_wns] < 0 || [llength [dict get $after electrical]]} {
        lappend failures $view
    }
    dict set timing $view [list $before $after]
}
lappend lines ""

if {!$changed} {
    lappend lines "No setup, hold, slew, capacitance or fanout miss in any view: nothing was changed, and the routed"
    lappend lines "database is passed on as it is."
} else {
    lappend lines "$changed cell changes, router violations $violations, antenna violations $antennas."
    lappend lines ""
    lappend lines [format "%-10s %-8s %-34s %-40s %-5s %-60s %8s %8s" View Change Cell Master Check Endpoint Before After]
    foreach change $changes {
        set view [dict get $change view]
        lassign [dict get $timing $view] before after
        set master [dict get $change to]
        if {[dict get $change kind] eq "resized"} {
            set master "[dict get $change from] to [dict get $change to]"
        }
        set ends [dict get $change ends]
        if {![llength $ends]} {
            lappend lines [format "%-10s %-8s %-34s %-40s" $view [dict get $change kind] [dict get $change cell] $master]
        }
        foreach {side pin} $ends {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set key [expr {$side eq "max" ? "setup" : "hold"}]
            lappend lines [format "%-10s %-8s %-34s %-40s %-5s %-60s %8s %8s" $view [dict get $change kind] \
                [dict get $change cell] $master $check $pin [slack_text $before $key $pin] [slack_text $after $key $pin]]
        }
        lappend lines [format "%-10s %-8s nets %s" "" "" [join [dict get $change nets] " "]]
    }
}

# Endpoints still under a margin after the ECO
lappend lines ""
set short 0
foreach view $views {
    lassign [dict get $timing $view] before after
    foreach {key margin} [list setup $eco_setup_margin hold $eco_hold_margin] {
        dict for {pin slack} [dict get $after $key] {
            if {$slack >= $margin} continue
            lappend lines [format "Under the %s margin: %-10s %-60s %8.1f" $key $view $pin $slack]
            incr short
        }
    }
}
if {!$short} {
    lappend lines "Every endpoint of every view meets both margins."
}

set out [open $flow_dir/reports/eco.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$violations} {
    error "the ECO's routing left $violations router violations"
}
if {[llength $failures]} {
    error "timing or electrical misses remain after the ECO in [join $failures {, }]"
}
# The copy takes the time of writing, not the routed database's, so that make sees the stage as done.
file copy -force $eco_dir/current.odb $flow_dir/eco.odb
file mtime $flow_dir/eco.odb [clock seconds]
