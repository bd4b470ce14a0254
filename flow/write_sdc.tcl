# ------------------------------------------------------------------
# write_sdc.tcl  Constraints of one mode as the routed block reads them
# ------------------------------------------------------------------

source flow/load.tcl

# The mode is named by the environment's VIEW (func or shift). Port delays then count from the register nearest
# the mean clock arrival, as in sign-off.
set mode $::env(VIEW)
set ::clock_tree_built 1
set sdc_file constraints/$mode.sdc

read_timing_libraries
read_db $flow_dir/final.odb
read_constraints

write_sdc $flow_dir/final/$top.$mode.sdc
