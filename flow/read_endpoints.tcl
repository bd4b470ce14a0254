# ------------------------------------------------------------------
# read_endpoints.tcl  Setup endpoints of a routed layout at another core period
# ------------------------------------------------------------------

# A layout of the flow's folder is timed at the core period READ_PERIOD (ps) in place of its own, in the view that
# READ_VIEW names (func-slow for setup, func-fast or shift-fast for hold). READ_STAGE names the database: the final
# one on the parasitics that the sign-off command's extractor gives, or a stage's (cts, global_route) on wires
# estimated from the placement. Every endpoint with less than READ_MARGIN (ps) of slack is listed with its place,
# and grouped by register (the instance name without its bit indices) and by band of the floorplan. The reading
# goes to reports/reading_PERIOD, or reading_PERIOD_STAGE_VIEW for another stage or view.

source flow/load.tcl
source_settings place
source_settings cts
source_settings timing
source flow/stage_report.tcl

foreach name {READ_PERIOD READ_MARGIN} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "$name must give a number of ps"
    }
}
set ::env(CORE_PERIOD) $::env(READ_PERIOD)
set margin $::env(READ_MARGIN)
set stage [expr {[info exists ::env(READ_STAGE)] && $::env(READ_STAGE) ne "" ? $::env(READ_STAGE) : "final"}]
set view [expr {[info exists ::env(READ_VIEW)] && $::env(READ_VIEW) ne "" ? $::env(READ_VIEW) : "func-slow"}]
if {![regexp {^(func|shift)-(slow|fast)$} $view -> mode corner]} {
    error "READ_VIEW $view is not MODE-CORNER"
}
set side [expr {$corner eq "slow" ? "max" : "min"}]
set out_dir $flow_dir/reports/reading_$::env(READ_PERIOD)
if {$stage ne "final" || $view ne "func-slow"} {
    append out_dir _${stage}_[string map {- _} $view]
}
file mkdir $out_dir

if {$stage eq "final"} {
    open_view $flow_dir/final.odb $flow_dir/final/$top.spef $mode $corner
} else {
    set ::clock_tree_built 1
    read_timing_libraries $corner
    read_db $flow_dir/$stage.odb
    set sdc_file constraints/$mode.sdc
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Bands of the floorplan by height: the bank row is the macros' lowest edge upward.
set bank_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
        set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    }
}
set core [$block getCoreArea]
set core_bottom [$core yMin]
set band_split [expr {$core_bottom + ($bank_bottom - $core_bottom) / 2}]
proc band_of {y} {
    global bank_bottom band_split
    if {$y >= $bank_bottom} { return "bank row" }
    if {$y >= $band_split} { return "upper half below the banks" }
    return "lower half below the banks"
}

# The worst path to a pin: the clock's arrival at the launching and at the capturing register (ps), and the count
# and delay (ps) of the hold buffers on it, read from the timer's full report.
proc path_parts {pin} {
    global side
    with_output_to_variable text {
        report_checks -path_delay $side -to $pin -format full -digits 1 -no_line_splits
    }
    set clocks {}
    set hold_cells 0
    set hold_delay 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
            lappend clocks $delay
        } elseif {[regexp {\s(-?[\d.]+)\s+-?[\d.]+ [\^v] hold\d+/} $line -> delay]} {
            incr hold_cells
            set hold_delay [expr {$hold_delay + $delay}]
        }
    }
    if {[llength $clocks] != 2} {
        error "the report of the path to $pin shows [llength $clocks] clock network delays, not 2"
    }
    list {*}$clocks $hold_cells $hold_delay
}

set endpoints [view_endpoints $side $margin]
set list [open $out_dir/endpoints.txt w]
puts $list "# endpoint slack_ps x_um y_um band register launch_clock_ps capture_clock_ps hold_buffers hold_buffer_ps"
set groups {}
set bands {}
foreach {pin slack} [lsort -stride 2 -index 1 -real $endpoints] {
    set slack_ps [expr {$slack}]
    set inst_name [regsub {/[^/]+$} $pin {}]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set x -1; set y -1; set band port
        set register $pin
    } else {
        lassign [$inst getLocation] lx ly
        set x [expr {double($lx) / $dbu}]
        set y [expr {double($ly) / $dbu}]
        set band [band_of $ly]
        set register [regsub -all {\[\d+\]} [regsub {\$_.*$} $inst_name {}] {}]
    }
    lassign [path_parts $pin] launch capture hold_cells hold_delay
    puts $list [format "%s %.1f %.2f %.2f {%s} %s %.1f %.1f %d %.1f" $pin $slack_ps $x $y $band $register \
        $launch $capture $hold_cells $hold_delay]
    dict lappend groups $register [list $slack_ps $x $y [expr {$launch - $capture}] $hold_delay]
    dict lappend bands $band $slack_ps
}
close $list

set summary [open $out_dir/summary.txt w]
puts $summary [format "stage %s  view %s  period_ps %s  margin_ps %s  endpoints %d  worst_ps %.1f  tns_ps %.1f" \
    $stage $view $::env(READ_PERIOD) $margin [dict size $endpoints] [worst_slack -$side] [total_negative_slack -$side]]
puts $summary "# register endpoints worst_ps x_min x_max y_min y_max mean_launch_minus_capture_ps mean_hold_buffer_ps"
set rows {}
dict for {register items} $groups {
    set worst [tcl::mathfunc::min {*}[lmap item $items { lindex $item 0 }]]
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set count [llength $items]
    set skew [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 3 }]] / $count}]
    set hold [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 4 }]] / $count}]
    lappend rows [list $register $count $worst [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $skew $hold]
}
foreach row [lsort -index 2 -real $rows] {
    puts $summary [format "%s %d %.1f %.1f %.1f %.1f %.1f %.1f %.1f" {*}$row]
}
puts $summary "# band endpoints worst_ps"
dict for {band slacks} $bands {
    puts $summary [format "{%s} %d %.1f" $band [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $summary

report_checks -path_delay $side -group_path_count $report_paths -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $out_dir/paths.rpt

# The window pins' own paths to the skid registers, whose inputs also take the skid's state
report_checks -path_delay $side -from [get_ports {win_data* win_valid win_col* win_row* win_slot*}] \
    -to [get_pins u_win_skid.*/D] -format end -group_path_count 20 -digits 1 \
    > $out_dir/window_pins.rpt
puts "reading: [dict size $endpoints] endpoints under $margin ps at $::env(READ_PERIOD) ps, in $out_dir"
