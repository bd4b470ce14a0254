# ------------------------------------------------------------------
# stage_report.tcl  Slack, clock and cell figures after a stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Standard cells without taps, fill and the SRAMs, and utilization as cells and macros over the core.
proc cell_figures {block} {
    set cells 0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [master_area $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    list $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

# ------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------

# Clock pins of the flip-flops and SRAMs that CLOCK reaches, with the latency of the rising edge at each
# corner, midway between early and late: {corner {pin latency}}.
proc clock_latencies {clock corners} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_scan_flop $master]} {
            lappend pins [get_pins "[$inst getName]/CLK"]
        } elseif {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
                    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
    }
    set head "($clock ^) r "
    set found {}
    foreach corner $corners {
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                dict set found $corner [get_full_name $pin] [expr {($early + $late) / 2}]
            }
        }
    }
    return $found
}

# Insertion delay (the latest sink), skew over all sinks, sink count and the SRAM pins' spread.
proc clock_figures {latencies} {
    set values [dict values $latencies]
    set macros [dict values [dict filter $latencies key *u_macro/*]]
    set figures [list \
        sinks     [llength $values] \
        insertion [tcl::mathfunc::max {*}$values] \
        earliest  [tcl::mathfunc::min {*}$values] \
        skew      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        mean      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    if {[llength $macros]} {
        lappend figures sram_earliest [tcl::mathfunc::min {*}$macros] sram_latest [tcl::mathfunc::max {*}$macros]
    }
    return $figures
}

# ------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------

# Slack at each corner, the core clock's figures and the cells, printed and kept in reports/NAME.txt.
proc report_stage {name corners} {
    global flow_dir
    set block [ord::get_db_block]
    file mkdir $flow_dir/reports
    set lines {}
    foreach corner $corners {
        lappend lines [format "%-6s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f  hold_tns_ps %10.1f" \
            $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    set latencies [clock_latencies clk $corners]
    foreach corner $corners {
        if {![dict exists $latencies $corner]} continue
        set figures [clock_figures [dict get $latencies $corner]]
        set line [format "%-6s clk sinks %d  insertion_ps %.1f  earliest_ps %.1f  skew_ps %.1f  mean_ps %.1f" \
            $corner [dict get $figures sinks] [dict get $figures insertion] [dict get $figures earliest] \
            [dict get $figures skew] [dict get $figures mean]]
        if {[dict exists $figures sram_earliest]} {
            append line [format "  sram_ps %.1f to %.1f" [dict get $figures sram_earliest] [dict get $figures sram_latest]]
        }
        lappend lines $line
    }
    lassign [cell_figures $block] cells area utilization
    lappend lines [format "cells %d  cell_area_um2 %.1f  utilization_pct %.2f" $cells $area $utilization]

    set out [open $flow_dir/reports/$name.txt w]
    foreach line $lines {
        puts $out $line
        puts "$name: $line"
    }
    close $out
}

# ------------------------------------------------------------------
# Sign-off views
# ------------------------------------------------------------------

# One mode at one corner a session, as sign-off times the routed layout. The parasitics come before the
# constraints, so that port delays count from the register nearest the mean clock arrival on routed wires at
# this corner alone. With the constraints first, that register is chosen on bare pins, and with two corners
# loaded, by its worst offset from either mean.
proc open_view {database spef mode corner} {
    global sdc_file
    set ::clock_tree_built 1
    read_timing_libraries $corner
    read_db $database
    read_spef $spef
    set sdc_file constraints/$mode.sdc
    read_constraints
    set_propagated_clock [all_clocks]
}

# Endpoints under LIMIT (ps) on the SIDE (max or min) of the view, as {pin slack}.
proc view_endpoints {side limit} {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
            -format end -digits 3 -no_line_splits
    }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
            if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
                dict set found $pin $slack
            }
        }
    }
    if {![dict size $found] && [worst_slack -$side] < $limit} {
        error "no endpoint read from the $side report, although the worst slack is [worst_slack -$side]"
    }
    return $found
}

# Slew, capacitance and fanout violators of the view, one line each.
proc view_electrical {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
    }
    lmap line [split $text \n] { if {![string match *VIOLATED* $line]} continue; string trim $line }
}

# Worst and total slack, electrical violators and the clock's figures of the view, one line each.
proc view_figures {mode corner} {
    set lines [list [format "%-5s %-4s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f  hold_tns_ps %10.1f  electrical %d" \
        $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
        [llength [view_electrical]]]]
    set latencies [clock_latencies clk [lmap scene [sta::scenes] { $scene name }]]
    if {[dict size $latencies]} {
        set figures [clock_figures [lindex [dict values $latencies] 0]]
        lappend lines [format "%-5s %-4s clk sinks %d  insertion_ps %.1f  earliest_ps %.1f  skew_ps %.1f  mean_ps %.1f" \
            $mode $corner [dict get $figures sinks] [dict get $figures insertion] [dict get $figures earliest] \
            [dict get $figures skew] [dict get $figures mean]]
    }
    return $lines
}
