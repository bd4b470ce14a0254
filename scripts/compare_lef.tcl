# ------------------------------------------------------------------
# compare_lef.tcl  Abstract LEF held to a released one
# ------------------------------------------------------------------

proc fail {text} {
    puts "compare-lef: FAIL $text"
    exit 1
}

proc read_file {file} {
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}

proc write_file {file text} {
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}

# ------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------

# {token line} pairs, comments dropped
proc tokenize {text} {
    set tokens {}
    set number 0
    foreach line [split $text \n] {
        incr number
        regsub {#.*$} $line "" line
        foreach token [regexp -all -inline {"[^"]*"|;|[^\s;]+} $line] {
            lappend tokens [list $token $number]
        }
    }
    return $tokens
}

proc next_token {} {
    upvar #0 lef_tokens tokens lef_position position lef_inside inside
    if {$position >= [llength $tokens]} {
        error "the file ends inside $inside"
    }
    lassign [lindex $tokens $position] token ::lef_line
    incr position
    return $token
}

# The words up to the closing semicolon
proc statement {} {
    set words {}
    while {[set token [next_token]] ne ";"} {
        lappend words $token
    }
    return $words
}

proc refuse {what} {
    error "$what at line $::lef_line is not understood"
}

# Decimal text in a canonical form, so that 1.50 and 1.5 compare equal and nothing is rounded.
proc number {text} {
    if {![regexp {^([-+]?)(\d*)(?:\.(\d*))?$} $text -> sign whole fraction] || "$whole$fraction" eq ""} {
        error "'$text' at line $::lef_line is not a number"
    }
    set whole [string trimleft $whole 0]
    set fraction [string trimright $fraction 0]
    if {$whole eq ""} { set whole 0 }
    set value [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
    if {$sign eq "-" && $value ne "0"} { set value -$value }
    return $value
}

proc numbers {words count} {
    if {$count >= 0 && [llength $words] != $count} {
        error "[join $words] at line $::lef_line does not hold $count numbers"
    }
    lmap word $words { number $word }
}

# Optional MASK number in front of a shape's coordinates
proc split_mask {words} {
    if {[lindex $words 0] eq "MASK"} {
        return [list "MASK [number [lindex $words 1]] " [lrange $words 2 end]]
    }
    list "" $words
}

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

# Shapes of one PORT, each a text such as "M5 RECT 1.2 0 1.224 0.084"
proc read_port {pin} {
    set ::lef_inside "PORT of PIN $pin"
    set layer ""
    set shapes {}
    while {[set keyword [next_token]] ne "END"} {
        switch -- $keyword {
            LAYER {
                set layer [join [statement]]
            }
            WIDTH {
                set layer "[lindex [split $layer] 0] WIDTH [numbers [statement] 1]"
            }
            CLASS {
                lappend shapes "CLASS [join [statement]]"
            }
            RECT {
                if {$layer eq ""} { error "RECT before any LAYER at line $::lef_line" }
                lassign [split_mask [statement]] mask words
                lassign [numbers $words 4] x0 y0 x1 y1
                if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
                if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
                lappend shapes "$layer ${mask}RECT $x0 $y0 $x1 $y1"
            }
            POLYGON {
                if {$layer eq ""} { error "POLYGON before any LAYER at line $::lef_line" }
                lassign [split_mask [statement]] mask words
                set points [numbers $words -1]
                if {[llength $points] < 6 || [llength $points] % 2} {
                    error "POLYGON at line $::lef_line has no whole set of points"
                }
                lappend shapes "$layer ${mask}POLYGON [join $points]"
            }
            VIA {
                lassign [split_mask [statement]] mask words
                if {[llength $words] != 3} { refuse "VIA [join $words]" }
                lassign $words x y name
                lappend shapes "VIA ${mask}$name at [number $x] [number $y]"
            }
            default {
                refuse "$keyword in a PORT of PIN $pin"
            }
        }
    }
    set ::lef_inside "PIN $pin"
    lsort -unique $shapes
}

proc read_pin {name} {
    set ::lef_inside "PIN $name"
    set pin [dict create DIRECTION "" USE "" SHAPE "" ports {}]
    while {[set keyword [next_token]] ne "END"} {
        switch -- $keyword {
            DIRECTION - USE - SHAPE {
                dict set pin $keyword [join [statement]]
            }
            PORT {
                dict lappend pin ports [read_port $name]
            }
            default {
                refuse "$keyword in PIN $name"
            }
        }
    }
    if {[set last [next_token]] ne $name} {
        error "PIN $name is closed by END $last at line $::lef_line"
    }
    return $pin
}

# {name items pins}, items keyed by statement, pins by name
proc read_macro {name} {
    set ::lef_inside "MACRO $name"
    set items {}
    set pins {}
    while {[set keyword [next_token]] ne "END"} {
        switch -- $keyword {
            CLASS - SYMMETRY - SITE {
                dict set items $keyword [join [statement]]
            }
            FOREIGN {
                set words [statement]
                dict set items FOREIGN [join [concat [lindex $words 0] [numbers [lrange $words 1 2] -1] \
                    [lrange $words 3 end]]]
            }
            ORIGIN {
                dict set items ORIGIN [join [numbers [statement] 2]]
            }
            SIZE {
                set words [statement]
                if {[llength $words] != 3 || [lindex $words 1] ne "BY"} { refuse "SIZE [join $words]" }
                dict set items SIZE "[number [lindex $words 0]] by [number [lindex $words 2]]"
            }
            PIN {
                set pin_name [next_token]
                if {[dict exists $pins $pin_name]} { error "PIN $pin_name is given twice" }
                dict set pins $pin_name [read_pin $pin_name]
                set ::lef_inside "MACRO $name"
            }
            OBS {
                set ::lef_inside "OBS of MACRO $name"
                while {[next_token] ne "END"} {}
                set ::lef_inside "MACRO $name"
            }
            default {
                refuse "$keyword in MACRO $name"
            }
        }
    }
    if {[set last [next_token]] ne $name} {
        error "MACRO $name is closed by END $last at line $::lef_line"
    }
    list $name $items $pins
}

# The one macro of a file, which must hold at least one pin and end with END LIBRARY.
proc read_lef {file} {
    if {![file exists $file]} { error "the file is missing" }
    set text [read_file $file]
    if {[string trim $text] eq ""} { error "the file is empty" }

    set ::lef_tokens   [tokenize $text]
    set ::lef_position 0
    set ::lef_inside   "the library"
    set macros {}
    set ended 0
    while {$::lef_position < [llength $::lef_tokens]} {
        if {$ended} { error "text follows END LIBRARY at line [lindex $::lef_tokens $::lef_position 1]" }
        switch -- [set keyword [next_token]] {
            VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - MANUFACTURINGGRID {
                statement
            }
            UNITS {
                set ::lef_inside UNITS
                while {[next_token] ne "END"} {}
                if {[next_token] ne "UNITS"} { refuse "END of UNITS" }
                set ::lef_inside "the library"
            }
            MACRO {
                lappend macros [read_macro [next_token]]
                set ::lef_inside "the library"
            }
            END {
                if {[next_token] ne "LIBRARY"} { refuse "END" }
                set ended 1
            }
            default {
                refuse $keyword
            }
        }
    }
    if {!$ended} { error "the file ends without END LIBRARY" }
    if {![llength $macros]} { error "the file holds no MACRO" }
    if {[llength $macros] > 1} { error "the file holds [llength $macros] macros, not one" }
    set macro [lindex $macros 0]
    lassign $macro name items pins
    if {![dict exists $items SIZE]} { error "MACRO $name has no SIZE" }
    if {![dict size $pins]} { error "MACRO $name has no pin" }
    return $macro
}

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

proc shape_geometry {shape} {
    lrange [split $shape] [lsearch -regexp [split $shape] {^(RECT|POLYGON)$}] end
}

proc shape_layer {shape} {
    lindex [split $shape] 0
}

# Differences of one pin's shapes. A shape that keeps its geometry on another layer is a changed layer, and
# one shape gone and one come on the same layer is a moved shape.
proc compare_shapes {name old new} {
    set differences {}
    set missing {}
    foreach shape $old {
        if {$shape ni $new} { lappend missing $shape }
    }
    set added {}
    foreach shape $new {
        if {$shape ni $old} { lappend added $shape }
    }

    foreach shape $missing {
        set match [lsearch -exact [lmap other $added { shape_geometry $other }] [shape_geometry $shape]]
        if {$match >= 0 && [string match "VIA *" $shape] == 0} {
            set other [lindex $added $match]
            lappend differences "pin $name: layer changed from [shape_layer $shape] to [shape_layer $other]\
                for [shape_geometry $shape]"
            set added [lreplace $added $match $match]
            set missing [lsearch -all -inline -not -exact $missing $shape]
        }
    }
    foreach shape $missing {
        set match [lsearch -exact [lmap other $added { shape_layer $other }] [shape_layer $shape]]
        if {$match >= 0} {
            lappend differences "pin $name: shape moved from $shape to [shape_geometry [lindex $added $match]]"
            set added [lreplace $added $match $match]
        } else {
            lappend differences "pin $name: shape $shape removed"
        }
    }
    foreach shape $added {
        lappend differences "pin $name: shape $shape added"
    }
    return $differences
}

proc compare_macros {reference new} {
    lassign $reference old_name old_items old_pins
    lassign $new new_name new_items new_pins
    set differences {}

    if {$old_name ne $new_name} {
        lappend differences "macro name changed from $old_name to $new_name"
    }
    foreach keyword {CLASS FOREIGN ORIGIN SIZE SYMMETRY SITE} {
        set old [expr {[dict exists $old_items $keyword] ? [dict get $old_items $keyword] : "(none)"}]
        set now [expr {[dict exists $new_items $keyword] ? [dict get $new_items $keyword] : "(none)"}]
        if {$old ne $now} {
            lappend differences "[string tolower $keyword] changed from $old to $now"
        }
    }

    dict for {name pin} $old_pins {
        if {![dict exists $new_pins $name]} {
            lappend differences "missing pin $name"
            continue
        }
        set other [dict get $new_pins $name]
        foreach keyword {DIRECTION USE SHAPE} {
            if {[dict get $pin $keyword] ne [dict get $other $keyword]} {
                lappend differences "pin $name: [string tolower $keyword] changed from\
                    '[dict get $pin $keyword]' to '[dict get $other $keyword]'"
            }
        }
        set old_ports [dict get $pin ports]
        set new_ports [dict get $other ports]
        set shape_differences [compare_shapes $name [lsort -unique [concat {*}$old_ports]] \
            [lsort -unique [concat {*}$new_ports]]]
        lappend differences {*}$shape_differences
        if {![llength $shape_differences] && [lsort $old_ports] ne [lsort $new_ports]} {
            lappend differences "pin $name: the same shapes are grouped into other ports\
                ([llength $old_ports] before, [llength $new_ports] now)"
        }
    }
    dict for {name pin} $new_pins {
        if {![dict exists $old_pins $name]} {
            lappend differences "extra pin $name"
        }
    }
    return $differences
}

proc compare {reference_file new_file} {
    if {[catch { read_lef $reference_file } reference]} { fail "reference $reference_file: $reference" }
    if {[catch { read_lef $new_file } new]} { fail "$new_file: $new" }

    set differences [compare_macros $reference $new]
    if {[llength $differences]} {
        foreach difference $differences {
            puts "  $difference"
        }
        set shown [join [lrange $differences 0 4] "; "]
        if {[llength $differences] > 5} { append shown "; and [expr {[llength $differences] - 5}] more" }
        set count [llength $differences]
        fail "$count [expr {$count == 1 ? "difference" : "differences"}] from $reference_file: $shown"
    }

    lassign $new name items pins
    set shapes 0
    dict for {pin_name pin} $pins {
        foreach port [dict get $pin ports] { incr shapes [llength $port] }
    }
    set compared [list "size [dict get $items SIZE] um"]
    foreach keyword {CLASS FOREIGN ORIGIN SYMMETRY SITE} {
        if {[dict exists $items $keyword]} { lappend compared [string tolower $keyword] }
    }
    puts "compare-lef: PASS $name equal to $reference_file in [join $compared ", "] and [dict size $pins] pins\
        ($shapes shapes); obstructions not compared"
}

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

# Line ranges of the signal pins that have one shape, in file order
proc single_shape_pins {lines} {
    set pins {}
    set first -1
    set index -1
    foreach line $lines {
        incr index
        if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
            set first $index
            set rects 0
            set signal 0
        } elseif {$first >= 0 && [regexp {^\s*RECT\s} $line]} {
            incr rects
        } elseif {$first >= 0 && [regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
            set signal 1
        } elseif {$first >= 0 && [regexp {^\s*END\s+(\S+)\s*$} $line -> last] && $last eq $name} {
            if {$rects == 1 && $signal} { lappend pins [list $name $first $index] }
            set first -1
        }
    }
    return $pins
}

proc literal {text} {
    regsub -all {[][\\.*+?(){}|^$]} $text {\\&}
}

proc plant_cases {text} {
    set lines [split $text \n]
    set pins [single_shape_pins $lines]
    if {[llength $pins] < 3} { fail "self-test: the reference has fewer than three signal pins of one shape" }
    lassign [lindex $pins 0] moved_pin moved_first moved_last
    lassign [lindex $pins 1] layer_pin layer_first layer_last
    lassign [lindex $pins 2] removed_pin removed_first removed_last
    set cases {}

    # One grid step to the right
    set planted $lines
    for {set index $moved_first} {$index <= $moved_last} {incr index} {
        if {[regexp {^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$} [lindex $lines $index] \
                -> head x0 y0 x1 y1 tail]} {
            lset planted $index [format "%s%.3f %s %.3f %s%s" $head [expr {$x0 + 0.001}] $y0 \
                [expr {$x1 + 0.001}] $y1 $tail]
        }
    }
    lappend cases moved [join $planted \n] "1 difference .*: pin [literal $moved_pin]: shape moved"

    # Neighbouring metal
    set planted $lines
    for {set index $layer_first} {$index <= $layer_last} {incr index} {
        if {[regexp {^(\s*LAYER\s+M)(\d+)(\s*;.*)$} [lindex $lines $index] -> head level tail]} {
            lset planted $index "$head[expr {$level > 2 ? $level - 1 : $level + 1}]$tail"
        }
    }
    lappend cases layer [join $planted \n] "1 difference .*: pin [literal $layer_pin]: layer changed"

    lappend cases removed [join [lreplace $lines $removed_first $removed_last] \n] \
        "1 difference .*: missing pin [literal $removed_pin]"

    set copy [lrange $lines $moved_first $moved_last]
    lset copy 0 [string map [list $moved_pin self_test_extra] [lindex $copy 0]]
    lset copy end [string map [list $moved_pin self_test_extra] [lindex $copy end]]
    lappend cases extra [join [linsert $lines [expr {$moved_last + 1}] {*}$copy] \n] \
        "1 difference .*: extra pin self_test_extra"

    set size_index [lsearch -regexp $lines {^\s*SIZE\s}]
    if {$size_index < 0 || ![regexp {^(\s*SIZE\s+)([\d.]+)(\s+BY.*)$} [lindex $lines $size_index] -> head width tail]} {
        fail "self-test: the reference has no SIZE line"
    }
    lappend cases size [join [lreplace $lines $size_index $size_index \
        [format "%s%.3f%s" $head [expr {$width + 0.001}] $tail]] \n] "1 difference .*: size changed"

    lappend cases truncated [join [lrange $lines 0 [expr {($moved_first + $moved_last) / 2}]] \n] \
        "ends inside .*PIN [literal $moved_pin]"

    set antenna [linsert $lines [expr {$layer_first + 1}] "    ANTENNAGATEAREA 0.01 ;"]
    lappend cases unknown [join $antenna \n] "ANTENNAGATEAREA in PIN [literal $layer_pin] .*not understood"

    lappend cases missing "" "is missing"
    lappend cases empty "\n" "is empty"
    set header [lsearch -all -inline -regexp $lines {^\s*(VERSION|BUSBITCHARS|DIVIDERCHAR|END LIBRARY)}]
    lappend cases no_macro [join $header \n] "holds no MACRO"

    # Every PIN block dropped
    set kept {}
    set skipping ""
    foreach line $lines {
        if {$skipping eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> skipping]} continue
        if {$skipping ne ""} {
            if {[regexp {^\s*END\s+(\S+)\s*$} $line -> last] && $last eq $skipping} { set skipping "" }
            continue
        }
        lappend kept $line
    }
    lappend cases no_pins [join $kept \n] "has no pin"

    # Obstructions are not compared, so a changed OBS rectangle must still pass.
    set obstruction [lsearch -regexp $lines {^\s*OBS\s*$}]
    if {$obstruction < 0} { fail "self-test: the reference has no OBS" }
    set obstructed [linsert $lines [expr {$obstruction + 1}] "    LAYER M1 ;" "      RECT 0.000 0.000 0.100 0.100 ;"]
    lappend cases obstruction [join $obstructed \n] ""

    lappend cases unchanged $text ""
    return $cases
}

proc self_test {reference folder} {
    if {![file exists $reference]} { fail "self-test: reference $reference is missing" }
    file mkdir $folder
    set script [file normalize [info script]]
    set good 0
    set cases [plant_cases [read_file $reference]]
    foreach {name text reason} $cases {
        set file [file join $folder $name.lef]
        file delete $file
        if {$name ne "missing"} { write_file $file $text }
        set failed [catch {exec [info nameofexecutable] $script $reference $file 2>@1} output]
        set verdict [lsearch -inline [split $output \n] "compare-lef: *"]
        if {$reason eq ""} {
            if {$failed} {
                puts "self-test $name: refused ($verdict)"
            } else {
                puts "self-test $name: passes as it must"
                incr good
            }
        } elseif {!$failed} {
            puts "self-test $name: passed a planted fault"
        } elseif {![regexp -- $reason $verdict]} {
            puts "self-test $name: failed for another reason ($verdict)"
        } else {
            puts "self-test $name: refused ([string range $verdict 18 end])"
            incr good
        }
    }
    set count [expr {[llength $cases] / 3}]
    if {$good != $count} { fail "self-test: [expr {$count - $good}] of $count cases misjudged" }
    puts "compare-lef self-test: PASS"
}

if {[catch {
    if {[lindex $argv 0] eq "--self-test"} {
        if {[llength $argv] != 3} { fail "usage: compare_lef.tcl --self-test REFERENCE.lef WORKDIR" }
        self_test [lindex $argv 1] [lindex $argv 2]
    } else {
        if {[llength $argv] != 2} { fail "usage: compare_lef.tcl REFERENCE.lef NEW.lef" }
        compare {*}$argv
    }
} message]} {
    fail "the check stopped: $message"
}
