# ------------------------------------------------------------------
# compare_pin_order.tcl  Signal pin edges and order held to a release
# ------------------------------------------------------------------

# Coordinates closer than this, in um, are taken as equal
set tolerance 1e-6

proc finding {text} {
    puts "compare-pin-order: FAIL $text"
}

proc fail {text} {
    finding $text
    exit 1
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------

proc start_reading {text} {
    global reader
    set reader(words) {}
    set reader(lines) {}
    set number 0
    foreach line [split $text \n] {
        incr number
        regsub {#.*$} $line "" line
        foreach word [regexp -all -inline {"[^"]*"|[^\s"]+} $line] {
            lappend reader(words) $word
            lappend reader(lines) $number
        }
    }
    set reader(next) 0
    set reader(line) 0
    set reader(context) "the library"
}

proc more {} {
    global reader
    expr {$reader(next) < [llength $reader(words)]}
}

proc take {} {
    global reader
    if {![more]} {
        error "the file ends inside $reader(context)"
    }
    set reader(line) [lindex $reader(lines) $reader(next)]
    set word [lindex $reader(words) $reader(next)]
    incr reader(next)
    return $word
}

# Words up to the closing semicolon
proc statement {} {
    set words {}
    while {[set word [take]] ne ";"} {
        lappend words $word
    }
    return $words
}

proc refuse {what} {
    error "$what at line $::reader(line) is not understood"
}

proc coordinate {text} {
    if {![regexp {^[-+]?(\d+\.?\d*|\.\d+)$} $text]} {
        error "'$text' at line $::reader(line) is not a coordinate"
    }
    expr {double($text)}
}

proc coordinates {words} {
    if {[lindex $words 0] eq "MASK"} {
        set words [lrange $words 2 end]
    }
    lmap word $words { coordinate $word }
}

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

# Shapes of one PORT as {text x0 y0 x1 y1}, the box bounding each shape
proc read_port {pin} {
    set ::reader(context) "a PORT of PIN $pin"
    set layer ""
    set shapes {}
    while {[set keyword [take]] ne "END"} {
        switch -- $keyword {
            LAYER {
                set layer [lindex [statement] 0]
            }
            WIDTH - CLASS {
                statement
            }
            RECT {
                set words [statement]
                set values [coordinates $words]
                if {[llength $values] != 4} { refuse "RECT of PIN $pin" }
                lassign $values x0 y0 x1 y1
                lappend shapes [list "$layer RECT [join $words]" \
                    [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            POLYGON {
                set words [statement]
                set values [coordinates $words]
                if {[llength $values] < 6 || [llength $values] % 2} { refuse "POLYGON of PIN $pin" }
                set xs {}
                set ys {}
                foreach {x y} $values {
                    lappend xs $x
                    lappend ys $y
                }
                lappend shapes [list "$layer POLYGON [join $words]" \
                    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
            }
            VIA {
                set words [statement]
                if {[lindex $words 0] eq "MASK"} { set words [lrange $words 2 end] }
                if {[llength $words] != 3} { refuse "VIA of PIN $pin" }
                lassign $words x y via
                lappend shapes [list "VIA $via at $x $y" [coordinate $x] [coordinate $y] [coordinate $x] [coordinate $y]]
            }
            default {
                refuse "$keyword in a PORT of PIN $pin"
            }
        }
    }
    set ::reader(context) "PIN $pin"
    return $shapes
}

# {use shape first last}, with the first shape of the first PORT and the pin's line range
proc read_pin {name} {
    set ::reader(context) "PIN $name"
    set first $::reader(line)
    set use SIGNAL
    set shape ""
    set ported 0
    while {[set keyword [take]] ne "END"} {
        switch -- $keyword {
            USE {
                set use [lindex [statement] 0]
            }
            PORT {
                set shapes [read_port $name]
                if {!$ported} {
                    set shape [lindex $shapes 0]
                    set ported 1
                }
            }
            default {
                statement
            }
        }
    }
    if {[set last [take]] ne $name} {
        error "PIN $name is closed by END $last at line $::reader(line)"
    }
    dict create use $use shape $shape first $first last $::reader(line)
}

proc read_macro {name} {
    set ::reader(context) "MACRO $name"
    set size {}
    set pins {}
    while {[set keyword [take]] ne "END"} {
        switch -- $keyword {
            SIZE {
                set words [statement]
                if {[llength $words] != 3 || [lindex $words 1] ne "BY"} { refuse "SIZE [join $words]" }
                set size [list [lindex $words 0] [lindex $words 2] \
                    [coordinate [lindex $words 0]] [coordinate [lindex $words 2]]]
            }
            ORIGIN {
                # An offset origin is refused rather than guessed at, because edges are measured from 0 0.
                set words [statement]
                if {[llength $words] != 2 || [coordinate [lindex $words 0]] != 0 \
                        || [coordinate [lindex $words 1]] != 0} {
                    error "ORIGIN [join $words] at line $::reader(line) is not read, only ORIGIN 0 0"
                }
            }
            PIN {
                set pin [take]
                if {[dict exists $pins $pin]} { error "PIN $pin is given twice" }
                dict set pins $pin [read_pin $pin]
                set ::reader(context) "MACRO $name"
            }
            OBS {
                set ::reader(context) "OBS of MACRO $name"
                while {[take] ne "END"} {}
                set ::reader(context) "MACRO $name"
            }
            default {
                statement
            }
        }
    }
    if {[set last [take]] ne $name} {
        error "MACRO $name is closed by END $last at line $::reader(line)"
    }
    if {![llength $size]} { error "MACRO $name has no SIZE" }
    dict create name $name size $size pins $pins
}

# The one macro of a file that ends with END LIBRARY
proc read_lef {file} {
    if {![file exists $file]} { error "the file is missing" }
    if {[catch { read_file $file } text]} { error "the file cannot be read ($text)" }
    if {[string trim $text] eq ""} { error "the file is empty" }

    start_reading $text
    set macros {}
    set ended 0
    while {[more]} {
        set keyword [take]
        if {$ended} { error "text follows END LIBRARY at line $::reader(line)" }
        switch -- $keyword {
            VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - MANUFACTURINGGRID {
                statement
            }
            UNITS - PROPERTYDEFINITIONS {
                set ::reader(context) $keyword
                while {[take] ne "END"} {}
                if {[take] ne $keyword} { refuse "END of $keyword" }
                set ::reader(context) "the library"
            }
            MACRO {
                lappend macros [read_macro [take]]
                set ::reader(context) "the library"
            }
            END {
                if {[take] ne "LIBRARY"} { refuse "END" }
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
    return [lindex $macros 0]
}

# ------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------

proc decimal {value} {
    set text [string trimright [format %.6f $value] 0]
    string trimright $text .
}

proc near {a b} {
    expr {abs($a - $b) < $::tolerance}
}

# Signal pins as name -> {edge centre detail}. The edge is north, south, west or east, or "off" for a pin on
# no single edge, which the detail then explains.
proc place_pins {macro} {
    lassign [dict get $macro size] width_text height_text width height
    set placed {}
    dict for {name pin} [dict get $macro pins] {
        if {[dict get $pin use] in {POWER GROUND}} continue
        set shape [dict get $pin shape]
        if {$shape eq ""} {
            dict set placed $name [list off 0 "has no shape in its first PORT"]
            continue
        }
        lassign $shape text x0 y0 x1 y1
        if {$x0 < -$::tolerance || $y0 < -$::tolerance || $x1 > $width + $::tolerance \
                || $y1 > $height + $::tolerance} {
            dict set placed $name [list off 0 "reaches beyond the outline $width_text by $height_text ($text)"]
            continue
        }
        set edges {}
        if {[near $y1 $height]} { lappend edges north }
        if {[near $y0 0]}       { lappend edges south }
        if {[near $x0 0]}       { lappend edges west }
        if {[near $x1 $width]}  { lappend edges east }
        switch -- [llength $edges] {
            0 {
                dict set placed $name [list off 0 "stands inside the outline $width_text by $height_text ($text)"]
            }
            1 {
                set edge [lindex $edges 0]
                set centre [expr {$edge in {north south} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
                dict set placed $name [list $edge $centre ""]
            }
            default {
                dict set placed $name [list off 0 "touches the [join $edges " and "] edges ($text)"]
            }
        }
    }
    return $placed
}

proc axis {edge} {
    expr {$edge in {north south} ? "x" : "y"}
}

# Pins of one edge in ascending centre
proc edge_order {placed edge} {
    set entries {}
    dict for {name place} $placed {
        lassign $place side centre
        if {$side eq $edge} { lappend entries [list $name $centre] }
    }
    lsort -real -index 1 $entries
}

# Groups of two or more pins at one centre
proc ties {entries} {
    set groups {}
    set group {}
    set previous ""
    foreach entry $entries {
        lassign $entry name centre
        if {$previous ne "" && [near $centre $previous]} {
            lappend group $name
        } else {
            if {[llength $group] > 1} { lappend groups [list $group $previous] }
            set group [list $name]
        }
        set previous $centre
    }
    if {[llength $group] > 1} { lappend groups [list $group $previous] }
    return $groups
}

proc names {list} {
    if {[llength $list] < 3} { return [join $list " and "] }
    return "[join [lrange $list 0 end-1] ", "] and [lindex $list end]"
}

# The pins around one position, with the ends of the edge marked
proc neighbours {sequence index} {
    set shown [lrange $sequence [expr {max(0, $index - 1)}] [expr {$index + 1}]]
    if {$index == 0} { set shown [linsert $shown 0 (start)] }
    if {$index + 1 >= [llength $sequence]} { lappend shown (end) }
    join $shown " < "
}

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

proc compare {reference_file candidate_file} {
    if {[catch { read_lef $reference_file } reference]} { fail "reference $reference_file: $reference" }
    if {[catch { read_lef $candidate_file } candidate]} { fail "candidate $candidate_file: $candidate" }
    set old [place_pins $reference]
    set new [place_pins $candidate]
    if {![dict size $old]} { fail "reference $reference_file: MACRO [dict get $reference name] has no signal pin" }
    if {![dict size $new]} { fail "candidate $candidate_file: MACRO [dict get $candidate name] has no signal pin" }
    set findings {}

    # Membership and edges
    dict for {name place} $old {
        lassign $place edge centre detail
        if {$edge eq "off"} {
            lappend findings "pin $name $detail in the reference, so its edge is unknown"
            continue
        }
        if {![dict exists $new $name]} {
            lappend findings "pin $name (reference: $edge edge) is missing from the candidate"
            continue
        }
        lassign [dict get $new $name] new_edge new_centre new_detail
        if {$new_edge eq "off"} {
            lappend findings "pin $name $new_detail in the candidate, on the $edge edge in the reference"
        } elseif {$new_edge ne $edge} {
            lappend findings "pin $name is on the $new_edge edge in the candidate, on the $edge edge in the reference"
        }
    }
    dict for {name place} $new {
        if {![dict exists $old $name]} {
            lassign $place edge centre detail
            set where [expr {$edge eq "off" ? $detail : "is on the $edge edge"}]
            lappend findings "pin $name is extra in the candidate, not in the reference, and $where"
        }
    }

    # Order along each edge
    set counts {}
    foreach edge {north south west east} {
        set axis [axis $edge]
        set tied {}
        foreach {role placed} [list reference $old candidate $new] {
            foreach tie [ties [edge_order $placed $edge]] {
                lassign $tie group centre
                lappend findings "pins [names $group] share centre $axis [decimal $centre] on the $edge edge\
                    in the $role, so their order is undefined"
                lappend tied {*}$group
            }
        }

        # Only pins on this edge in both files and tied in neither are ordered.
        set sequences {}
        foreach placed [list $old $new] other [list $new $old] {
            set sequence {}
            foreach entry [edge_order $placed $edge] {
                set name [lindex $entry 0]
                if {$name ni $tied && [dict exists $other $name] && [lindex [dict get $other $name] 0] eq $edge} {
                    lappend sequence $name
                }
            }
            lappend sequences $sequence
        }
        lassign $sequences old_sequence new_sequence
        set count [llength $old_sequence]
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $old_sequence $index] ne [lindex $new_sequence $index]} break
        }
        if {$index < $count} {
            set misplaced 0
            foreach old_name $old_sequence new_name $new_sequence {
                if {$old_name ne $new_name} { incr misplaced }
            }
            lappend findings "$edge edge order differs at pin [expr {$index + 1}] of $count by centre $axis:\
                reference [neighbours $old_sequence $index], candidate [neighbours $new_sequence $index]\
                ($misplaced pins out of place)"
        }

        set total [llength [edge_order $new $edge]]
        if {$total} { lappend counts "$edge $total" }
    }

    if {[llength $findings]} {
        foreach text $findings { finding $text }
        exit 1
    }
    lassign [dict get $candidate size] new_width new_height
    lassign [dict get $reference size] old_width old_height
    puts "compare-pin-order: PASS [dict size $new] signal pins of [dict get $candidate name] on the edges and in\
        the order of [dict get $reference name] ([join $counts ", "]); outline $new_width by $new_height um,\
        reference $old_width by $old_height um"
}

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

# Every RECT and POLYGON line of a line range shifted by dx dy
proc shift_shapes {lines first last dx dy} {
    for {set index $first} {$index <= $last} {incr index} {
        if {![regexp {^(\s*(?:RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?)([-+\d.\s]+?)(\s*;.*)$} [lindex $lines $index] \
                -> head values tail]} {
            continue
        }
        set moved {}
        set axis 0
        foreach value $values {
            set places [expr {[string first . $value] < 0 ? 0 : [string length $value] - [string first . $value] - 1}]
            lappend moved [format %.[expr {max($places, 3)}]f [expr {$value + ($axis ? $dy : $dx)}]]
            set axis [expr {!$axis}]
        }
        lset lines $index "$head[join $moved]$tail"
    }
    return $lines
}

proc rename_pin {lines pin name} {
    foreach index [list [dict get $pin first] [dict get $pin last]] {
        regexp {^(\s*(?:PIN|END)\s+)\S+(\s*)$} [lindex $lines $index] -> head tail
        lset lines $index "$head$name$tail"
    }
    return $lines
}

# Line ranges count from 1 in the reader and from 0 here.
proc pin_range {macro name} {
    set pin [dict get $macro pins $name]
    dict create first [expr {[dict get $pin first] - 1}] last [expr {[dict get $pin last] - 1}] \
        shape [dict get $pin shape]
}

proc middle {list} {
    lindex $list [expr {[llength $list] / 2}]
}

# The middle of the widest free stretch of an edge
proc free_centre {entries length} {
    set centres [concat 0 [lmap entry $entries { lindex $entry 1 }] $length]
    set best 0
    set centre [expr {$length / 2.0}]
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        if {$high - $low > $best} {
            set best [expr {$high - $low}]
            set centre [expr {($low + $high) / 2.0}]
        }
    }
    format %.3f $centre
}

# The reference shrunk to 90% and its pins moved along their edges by c -> 0.8 c + 0.05 length, which keeps
# their order. Power stripes and obstructions keep their full-size coordinates, which the check does not read.
proc compact_copy {lines macro placed} {
    lassign [dict get $macro size] width_text height_text width height
    set new_width [format %.3f [expr {0.9 * $width}]]
    set new_height [format %.3f [expr {0.9 * $height}]]
    set size [lsearch -regexp $lines {^\s*SIZE\s}]
    regexp {^(\s*SIZE\s+)\S+(\s+BY\s+)\S+(.*)$} [lindex $lines $size] -> head by tail
    lset lines $size "$head$new_width$by$new_height$tail"

    dict for {name place} $placed {
        lassign $place edge centre
        set range [pin_range $macro $name]
        if {$edge in {north south}} {
            set length $width
        } else {
            set length $height
        }
        set along [format %.3f [expr {0.8 * $centre + 0.05 * $length - $centre}]]
        switch -- $edge {
            north { set dx $along; set dy [expr {$new_height - $height}] }
            south { set dx $along; set dy 0 }
            west  { set dx 0; set dy $along }
            east  { set dx [expr {$new_width - $width}]; set dy $along }
            default continue
        }
        set lines [shift_shapes $lines [dict get $range first] [dict get $range last] $dx $dy]
    }
    list $lines "$new_width by $new_height"
}

# Cases as {name text fragments}. A planted fault must fail with every FAIL line holding all its fragments,
# and a case without fragments must pass.
proc plant_cases {text macro} {
    set lines [split $text \n]
    set placed [place_pins $macro]
    lassign [dict get $macro size] width_text height_text width height
    set north [edge_order $placed north]
    set south [edge_order $placed south]
    if {[llength $north] < 3 || [llength $south] < 1} {
        fail "self-test: the reference needs three north pins and a south pin"
    }
    set cases {}

    lappend cases identical $text {}

    lassign [compact_copy $lines $macro $placed] compact outline
    lappend cases compact [join $compact \n] {}

    # Neighbouring north pins
    set index [expr {[llength $north] / 2}]
    set left [lindex $north $index-1 0]
    set right [lindex $north $index 0]
    set swapped [rename_pin $lines [pin_range $macro $left] $right]
    set swapped [rename_pin $swapped [pin_range $macro $right] $left]
    lappend cases swapped [join $swapped \n] [list "north edge order differs" $left $right]

    # South pin to the north edge, at an x free of north pins
    set moved ""
    foreach entry $south {
        lassign $entry name centre
        set free 1
        foreach other $north {
            if {[near [lindex $other 1] $centre]} { set free 0 }
        }
        if {$free} {
            set moved $name
            break
        }
    }
    if {$moved eq ""} { fail "self-test: every south pin shares its x with a north pin" }
    set range [pin_range $macro $moved]
    set dy [expr {$height - [lindex [dict get $range shape] 4]}]
    lappend cases south_to_north [join [shift_shapes $lines [dict get $range first] [dict get $range last] 0 $dy] \n] \
        [list "pin $moved " "on the north edge in the candidate" "on the south edge in the reference"]

    set removed [lindex [middle $north] 0]
    set range [pin_range $macro $removed]
    lappend cases removed [join [lreplace $lines [dict get $range first] [dict get $range last]] \n] \
        [list "pin $removed " "missing from the candidate"]

    # Extra pin on the west edge
    set centre [free_centre [edge_order $placed west] $height]
    set low [decimal [expr {$centre - 0.012}]]
    set high [decimal [expr {$centre + 0.012}]]
    set block [list "  PIN self_test_extra" "    DIRECTION INPUT ;" "    USE SIGNAL ;" "    PORT" \
        "      LAYER M4 ;" "        RECT 0.000 $low 0.084 $high ;" "    END" "  END self_test_extra"]
    set after [dict get [pin_range $macro $removed] last]
    lappend cases extra [join [linsert $lines [expr {$after + 1}] {*}$block] \n] \
        [list "pin self_test_extra " "extra in the candidate" "west edge"]

    # One micron into the outline
    set inside [lindex [middle $south] 0]
    set range [pin_range $macro $inside]
    lappend cases inside [join [shift_shapes $lines [dict get $range first] [dict get $range last] 0 1.0] \n] \
        [list "pin $inside " "stands inside the outline" "on the south edge in the reference"]

    # North pin onto its neighbour's centre
    set target [lindex $north $index-1 1]
    set range [pin_range $macro $right]
    set dx [expr {$target - [lindex $north $index 1]}]
    lappend cases tied [join [shift_shapes $lines [dict get $range first] [dict get $range last] $dx 0] \n] \
        [list "pins " $left $right "share centre x" "in the candidate"]

    set range [pin_range $macro $moved]
    lappend cases truncated [join [lrange $lines 0 [expr {([dict get $range first] + [dict get $range last]) / 2}]] \n] \
        [list "candidate " "ends inside" "PIN $moved"]

    lappend cases missing "" [list "candidate " "the file is missing"]

    lappend cases empty "\n" [list "the file is empty"]

    set size [lsearch -regexp $lines {^\s*SIZE\s}]
    lappend cases no_size [join [lreplace $lines $size $size] \n] [list "has no SIZE"]

    set header [lsearch -all -inline -regexp $lines {^\s*(VERSION|BUSBITCHARS|DIVIDERCHAR|END\s+LIBRARY)}]
    lappend cases no_macro [join $header \n] [list "holds no MACRO"]

    # Signal pins dropped, last first to keep the line ranges
    set ranges [lmap name [dict keys $placed] { pin_range $macro $name }]
    set ranges [lsort -integer -decreasing -index 1 $ranges]
    set stripped $lines
    foreach range $ranges {
        set stripped [lreplace $stripped [dict get $range first] [dict get $range last]]
    }
    lappend cases no_signal [join $stripped \n] [list "candidate " "has no signal pin"]

    list $cases $outline
}

proc self_test {reference folder} {
    if {[catch { read_lef $reference } macro]} { fail "self-test: reference $reference: $macro" }
    file mkdir $folder
    set script [file normalize [info script]]
    lassign [plant_cases [read_file $reference] $macro] cases outline

    set good 0
    set expected ""
    foreach {name text fragments} $cases {
        set file [file join $folder $name.lef]
        file delete $file
        if {$name ne "missing"} { write_file $file $text }
        set status 0
        if {[catch { exec [info nameofexecutable] $script $reference $file 2>@1 } output options]} {
            set code [dict get $options -errorcode]
            set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
        }
        set lines [split $output \n]
        set faults [lmap line $lines {
            if {[string match "compare-pin-order: FAIL *" $line]} { string range $line 24 end } else continue
        }]
        set verdict [lsearch -inline $lines "compare-pin-order: PASS *"]

        if {![llength $fragments]} {
            set counts ""
            set size ""
            regexp {\(([^)]*)\); outline (\S+ by \S+)} $verdict -> counts size
            if {$status != 0 || $verdict eq ""} {
                puts "self-test $name: refused a good copy ([lindex $faults 0])"
            } elseif {$name eq "compact" && ($counts ne $expected || $size ne $outline)} {
                puts "self-test $name: passed with other counts or outline ($counts, $size um)"
            } else {
                set expected $counts
                set shown [expr {$name eq "compact" ? "$counts, outline $size um" : $counts}]
                puts "self-test $name: passes as it must ($shown)"
                incr good
            }
            continue
        }

        if {$status == 0} {
            puts "self-test $name: passed a planted fault"
            continue
        }
        set reason "refused"
        if {$status != 1 || ![llength $faults]} {
            set reason "stopped with exit status $status"
        }
        foreach fault $faults {
            foreach fragment $fragments {
                if {[string first $fragment $fault] < 0} { set reason "failed for another reason" }
            }
        }
        if {$reason eq "refused"} {
            puts "self-test $name: refused ([lindex $faults 0])"
            incr good
        } else {
            puts "self-test $name: $reason ([join $faults " | "])"
        }
    }

    set count [expr {[llength $cases] / 3}]
    if {$good != $count} { fail "self-test: [expr {$count - $good}] of $count cases misjudged" }
    puts "compare-pin-order self-test: PASS"
}

if {[catch {
    if {[lindex $argv 0] eq "--self-test"} {
        if {[llength $argv] != 3} { fail "usage: compare_pin_order.tcl --self-test REFERENCE.lef WORKDIR" }
        self_test [lindex $argv 1] [lindex $argv 2]
    } else {
        if {[llength $argv] != 2} { fail "usage: compare_pin_order.tcl REFERENCE.lef CANDIDATE.lef" }
        compare {*}$argv
    }
} message]} {
    fail "the check stopped: $message"
}
