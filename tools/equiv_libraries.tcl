# ------------------------------------------------------------------
# equiv_libraries.tcl  Liberty files that the equivalence reference reads
# ------------------------------------------------------------------

source flow/settings.tcl
puts [join [concat $slow_libs $macro_libs]]
