# ------------------------------------------------------------------
# platform_files.tcl  The kit's LEF or GDS files, for the Makefile
# ------------------------------------------------------------------

source flow/settings.tcl

switch [lindex $argv 0] {
    lef { puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs]] }
    gds { puts [join $cell_gds] }
    default { error "platform_files.tcl: name lef or gds" }
}
