# ------------------------------------------------------------------
# design.tcl  One entry of design.json, for the Makefile
# ------------------------------------------------------------------

package require json

set in [open design.json]
set design [json::json2dict [read $in]]
close $in

puts [join [dict get $design [lindex $argv 0]]]
