# ------------------------------------------------------------------
# extract.tcl  Routed parasitics as sign-off extracts them
# ------------------------------------------------------------------

source flow/settings/platform.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(DEF)

# The technology LEF gives the cut layers no resistance. The kit's wire values set them, in the library's units,
# so one library is read first for its units.
read_liberty [lindex $slow_libs 0]
source $rc_tcl

# The kit's rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
