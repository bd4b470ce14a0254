# ------------------------------------------------------------------
# read_endpoints.tcl  Setup endpoints of a routed layout at another core period
# ------------------------------------------------------------------

# The final layout of the flow's folder is timed in functional mode at the slow corner, on the parasitics that the
# sign-off command's extractor gives, at the core period READ_PERIOD (ps) in place of the layout's own. Every endpoint
# with less than READ_MARGIN (ps) of setup slack is listed with its place, and grouped by register (the instance
# name without its bit indices) and by band of the floorplan. The reading goes to reports/reading_PERIOD.

source flow/load.tcl
source_settings place
source_settings timing
source flow/stage_report.tcl

foreach name {READ_PERIOD READ_MARGIN} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "$name must give a number of ps"
    }
}
set ::env(CORE_PERIOD) $::env(READ_PERIOD)
set margin $::env(READ_MARGIN)
set out_dir $flow_dir/reports/reading_$::env(READ_PERIOD)
file mkdir $out_dir

open_view $flow_dir/final.odb $flow_dir/final/$top.spef func slow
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
    with_output_to_variable text {
        report_checks -path_delay max -to $pin -format full -digits 1 -no_line_splits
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

set endpoints [view_endpoints max $margin]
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
puts $summary [format "period_ps %s  margin_ps %s  endpoints %d  worst_ps %.1f  tns_ps %.1f" $::env(READ_PERIOD) \
    $margin [dict size $endpoints] [worst_slack -max] [total_negative_slack -max]]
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

report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $out_dir/setup_paths.rpt
puts "reading: [dict size $endpoints] endpoints under $margin ps at $::env(READ_PERIOD) ps, in $out_dir"
