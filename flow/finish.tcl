# ------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF, netlist and routed timing
# ------------------------------------------------------------------

source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
source flow/scan_chains.tcl
source flow/stage_report.tcl

set ::clock_tree_built 1
open_stage routed $corners

set block [ord::get_db_block]
set final $flow_dir/final
file mkdir $final

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block

# ------------------------------------------------------------------
# Hand-off of the layout
# ------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $final/$top.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final/$top.v
write_checked_chains $block $final/scan_chains.txt

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $final/$top.spef
read_spef $final/$top.spef
report_stage final $corners

set reports $flow_dir/reports
foreach corner $corners {
    report_checks -path_delay max -scene $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# Layers and lengths of the clock trunk's nets
report_net_routing > $reports/trunk_routing.rpt
