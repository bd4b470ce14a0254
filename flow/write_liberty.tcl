# ------------------------------------------------------------------
# write_liberty.tcl  Timing model of the routed block at one corner
# ------------------------------------------------------------------

source flow/load.tcl

# One corner a session, named by the environment's VIEW (slow or fast).
set corner $::env(VIEW)
set ::clock_tree_built 1

read_timing_libraries $corner
read_db $flow_dir/final.odb

# The model would count the driving cell of the clock port into every arc, so the constraints are read from a
# copy without set_driving_cell.
set in [open $sdc_file]
set text [read $in]
close $in
set sdc_file $flow_dir/model_$corner.sdc
set out [open $sdc_file w]
puts -nonewline $out [regsub -all -line {^set_driving_cell .*$} $text ""]
close $out
read_constraints
read_spef $flow_dir/final/$top.spef

set library [dict get {slow ss fast ff} $corner]
write_timing_model -library_name ${top}_$library -cell_name $top $flow_dir/final/${top}_$corner.lib
