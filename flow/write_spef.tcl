# ------------------------------------------------------------------
# write_spef.tcl  Parasitics of the routed block by corner
# ------------------------------------------------------------------

source flow/load.tcl

read_physical_libraries
read_db $flow_dir/final.odb

# The kit has one set of extraction rules, which sign-off takes for its slow (maximum RC), typical and fast
# (minimum RC) corners alike, so one extraction serves each corner's file.
set rc_corners {slow typical fast}

extract_parasitics -ext_model_file $rcx_rules
foreach corner $rc_corners {
    write_spef $flow_dir/final/$top.$corner.spef
}
