# ------------------------------------------------------------------
# write_lef.tcl  Abstract LEF of the routed block
# ------------------------------------------------------------------

source flow/load.tcl

read_physical_libraries
read_db $flow_dir/final.odb

write_abstract_lef -bloat_occupied_layers $flow_dir/final/$top.lef
