# ------------------------------------------------------------------
# point_slacks.tcl  Slacks at the changed points of an ECO
# ------------------------------------------------------------------

source flow/load.tcl
source flow/stage_report.tcl

# One view of a final database: VIEW is mode-corner.
lassign [split $::env(VIEW) -] mode corner
open_view $::env(DATABASE) $::env(SPEF) $mode $corner

# Each changed register or clock gate input, with its worst setup and hold slack in the libraries' unit (ps)
set in [open $::env(CHANGE_LIST)]
set lines [split [string trim [read $in]] \n]
close $in

set out [open $::env(SLACKS) w]
foreach line $lines {
    lassign [split $line \t] kind cell pin
    if {$kind ne "changed"} continue
    set name $cell/$pin
    set found [get_pins -quiet $name]
    if {[llength $found] != 1} {
        error "pin $name is not found in $::env(DATABASE)"
    }
    set setup [get_property $found slack_max]
    set hold  [get_property $found slack_min]
    puts $out [join [list $name [format %.1f $setup] [format %.1f $hold]] \t]
}
close $out
puts "point slacks: $::env(VIEW) of $::env(DATABASE) -> $::env(SLACKS)"
