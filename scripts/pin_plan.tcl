# ------------------------------------------------------------------
# pin_plan.tcl  Compact derivative's pin table from release 2.0's
# ------------------------------------------------------------------

# Usage: tclsh scripts/pin_plan.tcl SOURCE_TABLE TABLE, with LAYOUT_VARIANT naming the variant
# Each edge keeps the source table's order. North pins keep their spacing up to north_pin_max_step and stand
# centred over the centre gap. South pins keep their place scaled to the new width, at least south_pin_min_step
# apart. Centres lie on the M5 tracks.

lassign $argv source_table table
if {$source_table eq "" || $table eq ""} {
    puts "usage: pin_plan.tcl SOURCE_TABLE TABLE"
    exit 1
}

proc fail {text} {
    puts "pin_plan: $text"
    exit 1
}

# Full-size outline, then the variant's
source flow/settings.tcl
namespace eval ::full {
    source flow/settings/floorplan.tcl
}
source_settings floorplan
if {$pin_table ne $table} {
    fail "the floorplan settings read their pins from $pin_table, not $table"
}

# Bank width from the macro's abstract
set bank_lef [lsearch -inline $macro_lefs */fakeram_256x128.lef]
set in [open $bank_lef]
set text [read $in]
close $in
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> bank_width bank_height]} {
    fail "no SIZE in $bank_lef"
}
set pair_width [expr {2 * $bank_width + $bank_channel}]
set gap_left   [expr {$core_margin_x + 2 * $pair_width}]
set gap_right  [expr {$core_margin_x + $core_width - 2 * $pair_width}]

# Source pins by edge
set in [open $source_table]
set north {}
set south {}
foreach line [split [read $in] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 6} {
        fail "unreadable line: $line"
    }
    lassign $line name layer x_min y_min x_max y_max
    set centre [expr {($x_min + $x_max) / 2.0}]
    set pin [list $name $layer $centre [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
    if {abs($y_max - $::full::die_height) < 1e-6} {
        lappend north $pin
    } elseif {abs($y_min) < 1e-6} {
        lappend south $pin
    } else {
        fail "$name stands on neither the north nor the south edge"
    }
}
close $in
set north [lsort -real -index 2 $north]
set south [lsort -real -index 2 $south]

# M5 tracks
set track_offset $pin_track_offset
set track_pitch  $pin_track_pitch
proc on_track {x} {
    global track_offset track_pitch
    expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}
}

# North edge
set offsets {0.0}
foreach previous [lrange $north 0 end-1] next [lrange $north 1 end] {
    set step [expr {min([lindex $next 2] - [lindex $previous 2], $north_pin_max_step)}]
    lappend offsets [expr {[lindex $offsets end] + $step}]
}
set span  [lindex $offsets end]
set start [on_track [expr {($gap_left + $gap_right - $span) / 2.0}]]
if {$start < $gap_left || $start + $span > $gap_right} {
    fail [format "north pins span %.3f um, more than the centre gap of %.3f um" $span [expr {$gap_right - $gap_left}]]
}
set rows {}
foreach pin $north offset $offsets {
    lassign $pin name layer centre width height
    set x [expr {$start + $offset}]
    lappend rows [list $name $layer [expr {$x - $width / 2}] [expr {$die_height - $height}] [expr {$x + $width / 2}] $die_height]
}

# South edge
set scale [expr {$die_width / $::full::die_width}]
set last  -1e9
foreach pin $south {
    lassign $pin name layer centre width height
    set x [on_track [expr {$centre * $scale}]]
    while {$x < $last + $south_pin_min_step - 1e-6} {
        set x [expr {$x + $track_pitch}]
    }
    if {$x + $width / 2 > $die_width} {
        fail "$name falls off the south edge"
    }
    lappend rows [list $name $layer [expr {$x - $width / 2}] 0.0 [expr {$x + $width / 2}] $height]
    set last $x
}

set out [open $table w]
puts $out "# Written by scripts/pin_plan.tcl from $source_table."
puts $out "# pin layer x_min y_min x_max y_max (um)"
foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row name layer x_min y_min x_max y_max
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" $name $layer $x_min $y_min $x_max $y_max]
}
close $out
puts [format "pin_plan: %d north pins over %.3f um from x %.3f, %d south pins, written to %s" \
    [llength $north] $span $start [llength $south] $table]
