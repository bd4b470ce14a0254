# ------------------------------------------------------------------
# write_lef.tcl  Abstract LEF of the routed block
# ------------------------------------------------------------------

source flow/load.tcl

read_physical_libraries
read_db $flow_dir/final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [$block getDefUnits]

# Signal layers are blocked over the whole outline but for a gap of one spacing round each pin of theirs. The
# block's M8 straps lie under its M9 supply pins, so M8 is blocked whole and M9 is left to the pins.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set closed_layers {M8}

proc microns {value} {
    global scale
    format %.3f [expr {double($value) / $scale}]
}

proc rect_text {box} {
    join [lmap value $box { microns $value }] " "
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set pins {}
set cuts {}
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend shapes $layer $rect
            if {$layer in $signal_layers} {
                set gap [[$tech findLayer $layer] getSpacing]
                lassign $rect x0 y0 x1 y1
                dict lappend cuts $layer [list [expr {max($x0 - $gap, [lindex $outline 0])}] \
                    [expr {max($y0 - $gap, [lindex $outline 1])}] [expr {min($x1 + $gap, [lindex $outline 2])}] \
                    [expr {min($y1 + $gap, [lindex $outline 3])}]]
            }
        }
    }
    if {![llength $shapes]} {
        error "pin [$bterm getName] has no shape"
    }
    lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
}

# ------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------

# The outline less the cuts, as horizontal bands split at every cut edge; bands of equal span then merge upward.
proc blocked_area {outline cuts} {
    lassign $outline left bottom right top
    set levels [list $bottom $top]
    foreach cut $cuts {
        lappend levels [lindex $cut 1] [lindex $cut 3]
    }
    set levels [lsort -integer -unique $levels]
    set open {}
    set rects {}
    foreach y0 [lrange $levels 0 end-1] y1 [lrange $levels 1 end] {
        set spans {}
        foreach cut $cuts {
            lassign $cut x0 cy0 x1 cy1
            if {$cy0 < $y1 && $cy1 > $y0} {
                lappend spans [list $x0 $x1]
            }
        }
        set free {}
        set x $left
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend free [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            lappend free [list $x $right]
        }
        set next {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $y0
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $y0]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
    }
    return $rects
}

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

set out [open $flow_dir/final/$top.lef w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO $top"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $top 0 0 ;"
puts $out "  SIZE [microns [expr {[lindex $outline 2] - [lindex $outline 0]}]] BY [microns [expr {[lindex $outline 3] - [lindex $outline 1]}]] ;"
puts $out "  SYMMETRY X Y ;"

foreach pin $pins {
    lassign $pin name direction use shapes
    puts $out "  PIN $name"
    puts $out "    DIRECTION $direction ;"
    puts $out "    USE $use ;"
    puts $out "    PORT"
    set last ""
    foreach {layer rect} $shapes {
        if {$layer ne $last} {
            puts $out "      LAYER $layer ;"
            set last $layer
        }
        puts $out "        RECT [rect_text $rect] ;"
    }
    puts $out "    END"
    puts $out "  END $name"
}

puts $out "  OBS"
foreach layer $signal_layers {
    set layer_cuts [expr {[dict exists $cuts $layer] ? [dict get $cuts $layer] : {}}]
    puts $out "    LAYER $layer ;"
    foreach rect [blocked_area $outline $layer_cuts] {
        puts $out "      RECT [rect_text $rect] ;"
    }
}
foreach layer $closed_layers {
    puts $out "    LAYER $layer ;"
    puts $out "      RECT [rect_text $outline] ;"
}
puts $out "  END"
puts $out "END $top"
puts $out ""
puts $out "END LIBRARY"
close $out
