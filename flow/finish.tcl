# ------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF and netlist
# ------------------------------------------------------------------

source flow/load.tcl
source_settings place
source_settings cts
source_settings route
source_settings scan
source flow/scan_chains.tcl
source flow/stage_report.tcl

set ::clock_tree_built 1
open_stage eco $corners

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

# The routed layout is timed from the DEF on the sign-off command's own extraction, one mode at one corner a
# session (report_timing.tcl), since this session holds both corners and the layout constraints.

# Layers and lengths of the clock trunk's nets
report_net_routing > $flow_dir/reports/trunk_routing.rpt
