# ------------------------------------------------------------------
# write_sdc.tcl  Constraints of one mode as the routed block reads them
# ------------------------------------------------------------------

source flow/load.tcl

# The environment's VIEW names a mode and a grade (func-fast). Port delays then count from the register nearest
# the mean clock arrival, as in sign-off, and the grade's core period is set before the constraints are read.
source_settings timing
lassign [split $::env(VIEW) -] mode grade
set ::env(CORE_PERIOD) [dict get $grade_periods $grade]
set ::clock_tree_built 1
set sdc_file constraints/$mode.sdc

read_timing_libraries
read_db $flow_dir/final.odb
read_constraints

write_sdc $flow_dir/final/[dict get $grade_names $grade].$mode.sdc
