# ------------------------------------------------------------------
# write_liberty.tcl  Timing model of the routed block at one corner
# ------------------------------------------------------------------

source flow/load.tcl
source_settings cts

# One corner a session, named by the environment's VIEW (slow or fast). With both loaded, the fast model would
# take the slow clock-to-output.
set corner $::env(VIEW)
set ::clock_tree_built 1

read_timing_libraries $corner
read_db $flow_dir/final.odb

# The model would count the driving cell of the clock port into every arc, so the constraints of the routed
# stages are read from a copy without set_driving_cell, with the files that they source copied in. Those
# constraints leave scan_en free, so that its paths to the scan flip-flops and clock gates get arcs too.
proc model_constraints {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            lappend lines [model_constraints $inner]
            continue
        }
        lappend lines $line
    }
    join $lines \n
}

set model_sdc $flow_dir/model_$corner.sdc
set out [open $model_sdc w]
puts $out [model_constraints $sdc_file]
close $out
set sdc_file $model_sdc
read_constraints
read_spef $flow_dir/final/$top.$corner.spef

set library [dict get {slow ss fast ff} $corner]
write_timing_model -library_name ${top}_$library -cell_name $top $flow_dir/final/${top}_$corner.lib
