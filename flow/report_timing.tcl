# ------------------------------------------------------------------
# report_timing.tcl  Placed timing, or routed timing of one view
# ------------------------------------------------------------------

source flow/load.tcl
source_settings place
source_settings timing
source flow/scan_chains.tcl
source flow/stage_report.tcl

set reports $flow_dir/reports
file mkdir $reports

# ------------------------------------------------------------------
# Routed view
# ------------------------------------------------------------------

# VIEW names a mode and a corner (func-slow). The final layout is timed on the parasitics that the sign-off
# command's extractor gives, with the mode's own constraints, one corner a session.
if {[info exists ::env(VIEW)] && $::env(VIEW) ne ""} {
    lassign [split $::env(VIEW) -] mode corner
    open_view $flow_dir/final.odb $flow_dir/final/$top.spef $mode $corner

    set lines [view_figures $mode $corner]
    set out [open $reports/final_${mode}_$corner.txt w]
    foreach line $lines {
        puts $out $line
        puts "final: $line"
    }
    if {$mode eq [lindex $signoff_modes 0] && $corner eq [lindex $signoff_corners 0]} {
        lassign [cell_figures [ord::get_db_block]] cells area utilization
        puts $out [format "cells %d  cell_area_um2 %.1f  utilization_pct %.2f" $cells $area $utilization]
    }
    close $out

    set name $reports/final_${mode}_$corner
    report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {fanout cap slew} -digits 1 \
        > ${name}_setup.rpt
    report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -fields {fanout cap slew} -digits 1 \
        > ${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${name}_electrical.rpt
    exit
}

# ------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------

open_stage placed

# Ideal clocks and wires estimated from the placement. Derates and uncertainty come from the constraints.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
}

set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" $setup_wns]
puts $summary [format "setup_tns_ps  %.1f" $setup_tns]
puts $summary [format "hold_wns_ps   %.1f" $hold_wns]
puts $summary [format "cells         %d"   $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary

report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count $report_endpoints -sort_by_slack -format end -digits 1 \
    > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 \
    > $reports/hold_paths.rpt
report_tns -digits 1 > $reports/tns.rpt
report_wns -digits 1 > $reports/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
