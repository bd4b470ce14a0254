# ------------------------------------------------------------------
# pin_table.tcl  Signal pin table from an abstract LEF
# ------------------------------------------------------------------

# Usage: tclsh scripts/pin_table.tcl LEF TABLE
# Each signal pin gives one line: name, layer and its rectangle in um. A pin with more than one shape, or a LEF
# without signal pins, stops the script, since the floorplan places each pin as one rectangle.

lassign $argv lef table
if {$lef eq "" || $table eq ""} {
    puts "usage: pin_table.tcl LEF TABLE"
    exit 1
}

set in [open $lef]
set lines [split [read $in] \n]
close $in

set pins {}
set name ""
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set name [lindex $words 1]
            set use ""
            set layer ""
            set shapes {}
        }
        USE {
            set use [lindex $words 1]
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            lappend shapes [list $layer {*}[lrange $words 1 4]]
        }
        END {
            if {$name ne "" && [lindex $words 1] eq $name} {
                if {$use eq "SIGNAL"} {
                    if {[llength $shapes] != 1} {
                        puts "pin_table: pin $name has [llength $shapes] shapes"
                        exit 1
                    }
                    lappend pins [list $name {*}[lindex $shapes 0]]
                }
                set name ""
            }
        }
    }
}
if {![llength $pins]} {
    puts "pin_table: no signal pin in $lef"
    exit 1
}

set out [open $table w]
puts $out "# Written by scripts/pin_table.tcl from $lef."
puts $out "# pin layer x_min y_min x_max y_max (um)"
foreach pin [lsort -dictionary -index 0 $pins] {
    puts $out [join $pin " "]
}
close $out
puts "pin_table: [llength $pins] signal pins written to $table"
