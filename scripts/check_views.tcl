# ------------------------------------------------------------------
# check_views.tcl  Hand-off views read back against the design
# ------------------------------------------------------------------

# Layers that the abstract must block outside the pins, the one it blocks whole, and the supply pins' layer
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set closed_layers {M8}
set supply_layer  M9

# A gap in a signal layer's obstruction may reach this far from a pin of that layer (um).
set pin_clearance 0.1

# Clock of each port group, for the arcs of the Liberty models; scan_en reaches both clocks' flip-flops.
set port_clocks {
    {scan_in[11] scan_out[11]} apb_clk
    {scan_en}                  {clk apb_clk}
    {win_* cur_* res_* scan_*} clk
    {apb_*}                    apb_clk
    {rst_n}                    clk
}

set corner_conditions {
    slow {library balsa_me_ss voltage 0.63 temperature 100.0}
    fast {library balsa_me_ff voltage 0.77 temperature 0.0}
}

set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "check-views: FAIL $text"
}

# Fault in reading a file: the check can't go on.
proc stop {text} {
    error $text
}

proc read_file {file} {
    if {![file readable $file]} {
        stop "$file is missing"
    }
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

# {size {w h} pins {name {direction D use U shapes {{layer rect} ...}}} obs {layer {rect ...}}}, in um
proc read_lef {file} {
    set state top
    set lef [dict create size {} pins {} obs {}]
    set count 0
    foreach line [split [read_file $file] \n] {
        incr count
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        switch -regexp -matchvar match -- "$state $line" {
            {^top (VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} {}
            {^top MACRO (\S+)$} { dict set lef name [lindex $match 1]; set state macro }
            {^top END LIBRARY$} { set state done }
            {^macro (CLASS BLOCK|ORIGIN 0 0|FOREIGN \S+ 0 0|SYMMETRY[A-Z0-9 ]*) ;$} {}
            {^macro SIZE (\S+) BY (\S+) ;$} { dict set lef size [lrange $match 1 2] }
            {^macro PIN (\S+)$} {
                set pin [lindex $match 1]
                dict set lef pins $pin {direction {} use {} shapes {}}
                set state pin
            }
            {^macro OBS$} { set state obs }
            {^macro END (\S+)$} { set state top }
            {^pin DIRECTION (INPUT|OUTPUT|INOUT) ;$} { dict set lef pins $pin direction [lindex $match 1] }
            {^pin USE (SIGNAL|CLOCK|POWER|GROUND) ;$} { dict set lef pins $pin use [lindex $match 1] }
            {^pin PORT$} { set state port }
            {^pin END (\S+)$} {
                if {[lindex $match 1] ne $pin} { stop "$file line $count: END [lindex $match 1] closes pin $pin" }
                set state macro
            }
            {^(port|obs) LAYER (\S+) ;$} { set layer [lindex $match 2] }
            {^(port|obs) RECT (\S+) (\S+) (\S+) (\S+) ;$} {
                set rect [lrange $match 2 5]
                foreach value $rect {
                    if {![string is double -strict $value]} { stop "$file line $count: unreadable $line" }
                }
                if {![info exists layer]} { stop "$file line $count: RECT without a layer" }
                if {$state eq "port"} {
                    dict set lef pins $pin shapes [linsert [dict get $lef pins $pin shapes] end [list $layer $rect]]
                } else {
                    dict with lef { dict lappend obs $layer $rect }
                }
            }
            {^port END$} { unset -nocomplain layer; set state pin }
            {^obs END$} { unset -nocomplain layer; set state macro }
            default { stop "$file line $count: unparsed line '$line'" }
        }
    }
    if {$state ne "done"} { stop "$file ends inside $state" }
    if {![llength [dict get $lef size]]} { stop "$file has no SIZE" }
    return $lef
}

# ------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------

# Corner points of a shape after the pin's orientation and placement
proc place_rect {rect orient x y} {
    lassign $rect x0 y0 x1 y1
    set points {}
    foreach {px py} [list $x0 $y0 $x1 $y1] {
        switch $orient {
            N  { lappend points $px $py }
            S  { lappend points [expr {-$px}] [expr {-$py}] }
            W  { lappend points [expr {-$py}] $px }
            E  { lappend points $py [expr {-$px}] }
            FN { lappend points [expr {-$px}] $py }
            FS { lappend points $px [expr {-$py}] }
            FW { lappend points $py $px }
            FE { lappend points [expr {-$py}] [expr {-$px}] }
            default { stop "unknown orientation $orient" }
        }
    }
    lassign $points ax ay bx by
    list [expr {min($ax, $bx) + $x}] [expr {min($ay, $by) + $y}] [expr {max($ax, $bx) + $x}] [expr {max($ay, $by) + $y}]
}

# {die {x0 y0 x1 y1} pins {name {direction D use U shapes {{layer rect} ...}}}}, in um
proc read_def {file} {
    set text [read_file $file]
    if {![regexp -line {^UNITS DISTANCE MICRONS ([0-9]+) ;$} $text -> scale]} { stop "$file has no UNITS line" }
    if {![regexp -line {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;$} $text -> x0 y0 x1 y1]} {
        stop "$file has no rectangular DIEAREA"
    }
    set def [dict create die [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $scale} }] pins {}]
    if {![regexp {\nPINS ([0-9]+) ;\n(.*?)\nEND PINS\n} $text -> declared section]} { stop "$file has no PINS section" }
    set statements [lrange [split $section ";"] 0 end-1]
    if {[string trim [lindex [split $section ";"] end]] ne ""} { stop "$file: text after the last pin" }
    foreach statement $statements {
        set fields [lmap field [split [string map {"\n" " "} $statement] +] { string trim $field }]
        if {![regexp {^- (\S+)$} [lindex $fields 0] -> pin]} { stop "$file: unparsed pin '[lindex $fields 0]'" }
        set direction {}
        set use {}
        set ports {}
        set port {shapes {} place {}}
        set started 0
        foreach field [lrange $fields 1 end] {
            switch -regexp -matchvar match -- $field {
                {^NET \S+$} - {^SPECIAL$} {}
                {^DIRECTION (INPUT|OUTPUT|INOUT)$} { set direction [lindex $match 1] }
                {^USE (SIGNAL|CLOCK|POWER|GROUND)$} { set use [lindex $match 1] }
                {^PORT$} {
                    if {$started} { lappend ports $port }
                    set port {shapes {} place {}}
                    set started 1
                }
                {^LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)$} {
                    dict lappend port shapes [list [lindex $match 1] [lrange $match 2 5]]
                }
                {^(FIXED|PLACED|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (N|S|E|W|FN|FS|FE|FW)$} {
                    dict set port place [lrange $match 2 4]
                }
                default { stop "$file: unparsed field '$field' of pin $pin" }
            }
        }
        lappend ports $port
        set shapes {}
        foreach port $ports {
            if {![llength [dict get $port place]]} { stop "$file: pin $pin is not placed" }
            lassign [dict get $port place] x y orient
            foreach shape [dict get $port shapes] {
                lassign $shape layer rect
                set placed [place_rect $rect $orient $x $y]
                lappend shapes [list $layer [lmap value $placed { expr {double($value) / $scale} }]]
            }
        }
        dict set def pins $pin [dict create direction $direction use $use shapes $shapes]
    }
    if {[dict size [dict get $def pins]] != $declared} {
        stop "$file declares $declared pins and lists [dict size [dict get $def pins]]"
    }
    return $def
}

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# {ports {bit direction} read {net 1} drivers {net {cell inputs}}} of the top module. Every statement must be
# a declaration, an assignment or a cell instance.
proc read_netlist {file top} {
    set text [read_file $file]
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text "" text
    set netlist [dict create ports {} read {} drivers {} constant {}]
    set module ""
    set outputs {Y Q QN GCLK H L CON SN}
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {
            set module ""
            set statement [string trim $statement]
        }
        if {$statement eq ""} continue
        switch -regexp -matchvar match -- $statement {
            {^module (\S+) ?\(.*\)$} { set module [lindex $match 1] }
            {^(input|output|inout) (?:\[(-?[0-9]+):(-?[0-9]+)\] )?(.+)$} {
                lassign $match -> direction high low names
                if {$module ne $top} continue
                foreach name [split $names ,] {
                    set name [string trim $name]
                    if {$high eq ""} {
                        dict set netlist ports $name $direction
                        continue
                    }
                    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                        dict set netlist ports "$name\[$bit\]" $direction
                    }
                }
            }
            {^wire .+$} {}
            {^assign (\S+) = (\S+)$} {
                lassign $match -> left right
                if {[regexp {^[0-9]+'b[01]+$} $right]} {
                    dict set netlist constant $left 1
                } else {
                    dict set netlist read $right 1
                    dict set netlist drivers $left [list BUF [list $right]]
                }
            }
            {^(\S+) (\S+|\\\S+ ) ?\((.*)\)$} {
                lassign $match -> cell instance connections
                if {$module eq ""} { stop "$file: instance $instance outside a module" }
                set inputs {}
                set driven {}
                foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
                    if {$pin in $outputs} {
                        lappend driven $net
                    } else {
                        lappend inputs $net
                        dict set netlist read $net 1
                    }
                }
                foreach net $driven {
                    dict set netlist drivers $net [list $cell $inputs]
                }
            }
            default { stop "$file: unparsed statement '[string range $statement 0 80]'" }
        }
    }
    if {![dict size [dict get $netlist ports]]} { stop "$file has no module $top with ports" }
    return $netlist
}

# An output whose driver, through buffers and inverters, is a tie cell or a constant
proc constant_output {netlist net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[dict exists $netlist constant $net]} { return 1 }
        if {![dict exists $netlist drivers $net]} { return 0 }
        lassign [dict get $netlist drivers $net] cell inputs
        if {[string match TIE* $cell]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} $cell] || [llength $inputs] != 1} { return 0 }
        set net [lindex $inputs 0]
    }
    return 0
}

proc unread_input {netlist bit} {
    regexp {^([^\[]+)} $bit -> bus
    expr {![dict exists $netlist read $bit] && ![dict exists $netlist read $bus]}
}

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

# {library NAME attributes {name value} cell NAME pins {name {direction D timing {{type related} ...}}}}.
# Every logical line must open or close a group, or set an attribute.
proc read_liberty {file} {
    set text [read_file $file]
    regsub -all {\\\n} $text " " text
    set liberty [dict create library {} attributes {} cell {} pins {}]
    set stack {}
    set count 0
    set comment 0
    foreach line [split $text \n] {
        incr count
        set line [string trim $line]
        if {$comment} {
            if {[regexp {\*/(.*)$} $line -> line]} { set comment 0 } else continue
        }
        regsub -all {/\*.*?\*/} $line "" line
        if {[regexp {^(.*?)/\*} $line -> line]} { set comment 1 }
        set line [string trim $line]
        if {$line eq ""} continue
        switch -regexp -matchvar match -- $line {
            {^(\w+) ?\(([^)]*)\) ?\{$} {
                lassign $match -> group argument
                set argument [string trim $argument { "}]
                lappend stack [list $group $argument]
                set depth [llength $stack]
                switch $group {
                    library { dict set liberty library $argument }
                    cell    { if {$depth == 2} { dict set liberty cell $argument } }
                    pin     {
                        if {$depth >= 3} {
                            set pin $argument
                            dict set liberty pins $pin {direction {} timing {}}
                        }
                    }
                    timing  { set arc {type combinational related {}} }
                }
            }
            {^\}$} {
                if {![llength $stack]} { stop "$file line $count: unmatched \}" }
                set group [lindex $stack end 0]
                if {$group eq "timing" && [info exists pin]} {
                    dict set liberty pins $pin timing \
                        [linsert [dict get $liberty pins $pin timing] end [list [dict get $arc type] [dict get $arc related]]]
                }
                if {$group eq "pin"} { unset -nocomplain pin }
                set stack [lrange $stack 0 end-1]
            }
            {^(\w+) ?: ?(.*?) ?;$} {
                lassign $match -> name value
                set value [string trim $value {"}]
                set group [lindex $stack end 0]
                if {[llength $stack] == 1} { dict set liberty attributes $name $value }
                if {$group eq "pin" && $name eq "direction" && [info exists pin]} {
                    dict set liberty pins $pin direction $value
                }
                if {$group eq "timing"} {
                    if {$name eq "timing_type"} { dict set arc type $value }
                    if {$name eq "related_pin"} { dict set arc related $value }
                }
            }
            {^(\w+) ?\((.*)\) ?;$} {
                lassign $match -> name value
                if {[llength $stack] == 1} { dict set liberty attributes $name $value }
            }
            default { stop "$file line $count: unparsed line '[string range $line 0 80]'" }
        }
    }
    if {[llength $stack]} { stop "$file ends inside [lindex $stack end 0]" }
    if {[dict get $liberty cell] eq ""} { stop "$file has no cell" }
    return $liberty
}

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc inside {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 - 1e-6 && $ay0 >= $by0 - 1e-6 && $ax1 <= $bx1 + 1e-6 && $ay1 <= $by1 + 1e-6}
}

proc grow {rect by} {
    lassign $rect x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

# The parts of the outline that no rectangle covers, as horizontal bands
proc uncovered {outline rects} {
    lassign $outline left bottom right top
    set levels [list $bottom $top]
    foreach rect $rects {
        lappend levels [lindex $rect 1] [lindex $rect 3]
    }
    set levels [lsort -real -unique $levels]
    set gaps {}
    foreach y0 [lrange $levels 0 end-1] y1 [lrange $levels 1 end] {
        if {$y0 < $bottom || $y1 > $top || $y1 - $y0 < 1e-6} continue
        set spans {}
        foreach rect $rects {
            if {[lindex $rect 1] < $y1 - 1e-6 && [lindex $rect 3] > $y0 + 1e-6} {
                lappend spans [list [lindex $rect 0] [lindex $rect 2]]
            }
        }
        set x $left
        foreach span [lsort -real -index 0 $spans] {
            if {[lindex $span 0] > $x + 1e-6} { lappend gaps [list $x $y0 [lindex $span 0] $y1] }
            set x [expr {max($x, [lindex $span 1])}]
        }
        if {$x < $right - 1e-6} { lappend gaps [list $x $y0 $right $y1] }
    }
    return $gaps
}

proc edge_of {rect outline} {
    lassign $rect x0 y0 x1 y1
    lassign $outline left bottom right top
    set edges {}
    if {abs($y0 - $bottom) < 1e-6} { lappend edges south }
    if {abs($y1 - $top) < 1e-6}    { lappend edges north }
    if {abs($x0 - $left) < 1e-6}   { lappend edges west }
    if {abs($x1 - $right) < 1e-6}  { lappend edges east }
    join $edges +
}

proc shape_text {shapes} {
    lsort [lmap shape $shapes { format "%s %.3f %.3f %.3f %.3f" [lindex $shape 0] {*}[lindex $shape 1] }]
}

# ------------------------------------------------------------------
# Checks of the abstract, the DEF and the netlist
# ------------------------------------------------------------------

proc check_abstract {lef def netlist} {
    global signal_layers closed_layers supply_layer pin_clearance failures
    set before [llength $failures]

    set outline [list 0.0 0.0 {*}[dict get $lef size]]
    if {[shape_text [list [list die $outline]]] ne [shape_text [list [list die [dict get $def die]]]]} {
        fail "LEF size [dict get $lef size] differs from the DEF's die [dict get $def die]"
    }

    set lef_pins [dict get $lef pins]
    set def_pins [dict get $def pins]
    foreach pin [lsort [dict keys $def_pins]] {
        if {![dict exists $lef_pins $pin]} { fail "pin $pin of the DEF is missing from the LEF" }
    }
    set sides {}
    set layers {}
    foreach pin [lsort [dict keys $lef_pins]] {
        if {![dict exists $def_pins $pin]} {
            fail "pin $pin of the LEF is missing from the DEF"
            continue
        }
        foreach key {direction use} {
            if {[dict get $lef_pins $pin $key] ne [dict get $def_pins $pin $key]} {
                fail "pin $pin: $key [dict get $lef_pins $pin $key] in the LEF, [dict get $def_pins $pin $key] in the DEF"
            }
        }
        set lef_shapes [dict get $lef_pins $pin shapes]
        if {[shape_text $lef_shapes] ne [shape_text [dict get $def_pins $pin shapes]]} {
            fail "pin $pin: LEF shapes [shape_text $lef_shapes] differ from the DEF's [shape_text [dict get $def_pins $pin shapes]]"
        }
        set use [dict get $lef_pins $pin use]
        foreach shape $lef_shapes {
            lassign $shape layer rect
            if {$use in {POWER GROUND}} {
                if {$layer ne $supply_layer} { fail "supply pin $pin has a shape on $layer" }
                continue
            }
            if {$layer ni $signal_layers} { fail "signal pin $pin has a shape on $layer" }
            set edge [edge_of $rect $outline]
            if {$edge eq ""} { fail "signal pin $pin lies off the edge at $rect" }
            dict incr sides $edge
            dict incr layers $layer
        }
    }

    # Ports of the netlist and signal pins of the layout
    set ports [dict get $netlist ports]
    foreach port [lsort [dict keys $ports]] {
        if {![dict exists $lef_pins $port]} {
            fail "port $port of the netlist has no LEF pin"
        } elseif {[string toupper [dict get $ports $port]] ne [dict get $lef_pins $port direction]} {
            fail "port $port is [dict get $ports $port] in the netlist and [dict get $lef_pins $port direction] in the LEF"
        }
    }
    set supplies {}
    foreach pin [dict keys $lef_pins] {
        if {[dict get $lef_pins $pin use] in {POWER GROUND}} {
            lappend supplies $pin
        } elseif {![dict exists $ports $pin]} {
            fail "LEF pin $pin is no port of the netlist"
        }
    }
    if {[llength $supplies] < 2} { fail "the LEF has [llength $supplies] supply pins" }

    # Obstructions
    set obs [dict get $lef obs]
    foreach layer [concat $signal_layers $closed_layers] {
        set rects [expr {[dict exists $obs $layer] ? [dict get $obs $layer] : {}}]
        if {![llength $rects]} {
            fail "layer $layer is not blocked"
            continue
        }
        set pins {}
        dict for {pin data} $lef_pins {
            foreach shape [dict get $data shapes] {
                if {[lindex $shape 0] eq $layer} { lappend pins [list $pin [lindex $shape 1]] }
            }
        }
        foreach rect $rects {
            if {![inside $rect $outline]} { fail "obstruction $rect on $layer leaves the outline" }
            foreach pin $pins {
                if {[overlap $rect [lindex $pin 1]]} { fail "obstruction $rect on $layer covers pin [lindex $pin 0]" }
            }
        }
        set gaps [uncovered $outline $rects]
        if {$layer in $closed_layers} {
            if {[llength $gaps]} { fail "layer $layer is open at [lindex $gaps 0]" }
            continue
        }
        foreach gap $gaps {
            set near 0
            foreach pin $pins {
                if {[inside $gap [grow [lindex $pin 1] $pin_clearance]]} { set near 1; break }
            }
            if {!$near} { fail "layer $layer is open at $gap, away from every pin" }
        }
    }
    foreach layer [dict keys $obs] {
        if {$layer ni [concat $signal_layers $closed_layers]} { fail "the LEF blocks $layer, which holds the supply pins" }
    }

    if {[llength $failures] == $before} {
        puts "check-views: LEF, DEF and netlist agree on [dict size $ports] signal ports and [llength $supplies] supply pins"
        puts "check-views: signal pins by edge: $sides; by layer: $layers"
    }
}

# ------------------------------------------------------------------
# Checks of the Liberty models
# ------------------------------------------------------------------

proc clocks_of {port} {
    global port_clocks
    foreach {patterns clocks} $port_clocks {
        foreach pattern $patterns {
            if {$port eq $pattern || [string match $pattern $port]} { return $clocks }
        }
    }
    return ""
}

proc check_liberty {corner liberty netlist top} {
    global corner_conditions failures
    set before [llength $failures]
    set expected [dict get $corner_conditions $corner]
    set attributes [dict get $liberty attributes]
    if {[dict get $liberty library] ne [dict get $expected library]} {
        fail "$corner model: library [dict get $liberty library], not [dict get $expected library]"
    }
    foreach {key attribute} {voltage nom_voltage temperature nom_temperature} {
        if {![dict exists $attributes $attribute] || [dict get $attributes $attribute] != [dict get $expected $key]} {
            fail "$corner model: $attribute is not [dict get $expected $key]"
        }
    }
    if {[dict get $liberty cell] ne $top} { fail "$corner model: cell [dict get $liberty cell], not $top" }

    set pins [dict get $liberty pins]
    set ports [dict get $netlist ports]
    set exempt {}
    set arcs 0
    foreach port [lsort -dictionary [dict keys $ports]] {
        set direction [dict get $ports $port]
        if {![dict exists $pins $port]} {
            fail "$corner model: port $port has no pin"
            continue
        }
        if {[dict get $pins $port direction] ne $direction} {
            fail "$corner model: port $port is [dict get $pins $port direction], the netlist's $direction"
        }
        set timing [dict get $pins $port timing]
        if {![llength $timing]} {
            if {$direction eq "input" && [unread_input $netlist $port]} {
                lappend exempt "$port (unread)"
            } elseif {$direction eq "output" && [constant_output $netlist $port]} {
                lappend exempt "$port (constant)"
            } else {
                fail "$corner model: port $port has no arc or constraint"
            }
            continue
        }
        incr arcs [llength $timing]
        set clocks [clocks_of $port]
        foreach arc $timing {
            lassign $arc type related
            if {$type in {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} continue
            if {$related ni $clocks} { fail "$corner model: port $port has a $type arc from $related, not [join $clocks { or }]" }
        }
    }
    foreach pin [dict keys $pins] {
        if {![dict exists $ports $pin]} { fail "$corner model: pin $pin is no port of the netlist" }
    }
    foreach clock {clk apb_clk} {
        set types [lmap arc [dict get $pins $clock timing] { lindex $arc 0 }]
        foreach type {max_clock_tree_path min_clock_tree_path} {
            if {$type ni $types} { fail "$corner model: clock $clock has no $type" }
        }
    }
    if {[llength $failures] == $before} {
        puts "check-views: $corner model has $arcs arcs on [expr {[dict size $ports] - [llength $exempt]}] ports; without any: [join $exempt {, }]"
    }
}

# ------------------------------------------------------------------
# Top of one instance for the model's timing
# ------------------------------------------------------------------

proc write_wrapper {netlist top file} {
    set buses {}
    dict for {bit direction} [dict get $netlist ports] {
        if {[regexp {^(.+)\[([0-9]+)\]$} $bit -> bus index]} {
            dict lappend buses $bus $index
            dict set directions $bus $direction
        } else {
            dict set buses $bit {}
            dict set directions $bit $direction
        }
    }
    set names [lsort [dict keys $buses]]
    set out [open $file w]
    puts $out "module ${top}_top ([join $names {, }]);"
    foreach name $names {
        set indices [dict get $buses $name]
        set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
        puts $out "  [dict get $directions $name] $range$name;"
    }
    puts $out "  $top u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
}

# ------------------------------------------------------------------
# Port slack of the model against the routed block
# ------------------------------------------------------------------

proc read_slacks {file} {
    set slacks {}
    set done 0
    set count 0
    foreach line [split [read_file $file] \n] {
        incr count
        switch -regexp -matchvar match -- $line {
            {^slack (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (input|output)$} {
                lassign $match -> corner group port setup setup_credit hold hold_credit direction
                foreach value [list $setup $setup_credit $hold $hold_credit] {
                    if {$value ne "none" && ![string is double -strict $value]} { stop "$file line $count: unreadable '$line'" }
                }
                dict set slacks $corner $port [list $group $setup $setup_credit $hold $hold_credit]
            }
            {^reference \S+ \S+ (input|output) (max|min) -?[0-9.]+$} {}
            {^done$} { set done 1 }
            {^fail (.*)$} { stop "$file: [lindex $match 1]" }
            {^$} {}
            default { stop "$file line $count: unparsed line '$line'" }
        }
    }
    if {!$done} { stop "$file is incomplete" }
    return $slacks
}

# The model shares no clock path with the reference register inside the block, so it cannot get back the
# common clock pessimism that the routed path gets. Each port's model slack is held to its routed slack less
# that credit.
proc compare_slacks {tolerance routed_file model_files table_file} {
    set routed [read_slacks $routed_file]
    set rows {}
    foreach model_file $model_files {
        set model [read_slacks $model_file]
        foreach corner [dict keys $model] {
            if {![dict exists $routed $corner]} { stop "$routed_file has no $corner slacks" }
            set compared 0
            dict for {port entry} [dict get $routed $corner] {
                lassign $entry group routed_setup setup_credit routed_hold hold_credit
                if {![dict exists $model $corner $port]} {
                    fail "$corner: port $port is timed routed but not in the model's session"
                    continue
                }
                lassign [dict get $model $corner $port] - model_setup - model_hold -
                foreach check {setup hold} routed_slack [list $routed_setup $routed_hold] \
                        credit [list $setup_credit $hold_credit] model_slack [list $model_setup $model_hold] {
                    if {$routed_slack eq "none" || $model_slack eq "none"} {
                        if {$routed_slack ne $model_slack} {
                            fail "$corner $check: port $port has slack $routed_slack routed and $model_slack from the model"
                        }
                        continue
                    }
                    set difference [expr {$model_slack - ($routed_slack - $credit)}]
                    if {abs($difference) > $tolerance} {
                        fail [format "%s %s: port %s has slack %.1f ps from the model, %.1f ps routed with a credit of %.1f ps, %.1f ps apart" \
                            $corner $check $port $model_slack $routed_slack $credit $difference]
                    }
                    incr compared
                    set key "$corner $group $check"
                    if {![dict exists $rows $key]} {
                        dict set rows $key [list $model_slack $routed_slack $credit $credit $difference 0]
                    }
                    lassign [dict get $rows $key] worst_model worst_routed low_credit high_credit largest ports
                    if {abs($difference) > abs($largest)} { set largest $difference }
                    dict set rows $key [list [expr {min($worst_model, $model_slack)}] [expr {min($worst_routed, $routed_slack)}] \
                        [expr {min($low_credit, $credit)}] [expr {max($high_credit, $credit)}] $largest [expr {$ports + 1}]]
                }
            }
            if {!$compared} { fail "$corner: no port slack was compared" }
        }
    }
    set out [open $table_file w]
    set header [format "%-7s %-7s %-6s %5s %10s %10s %8s %14s %9s" corner group check ports model_ps routed_ps diff_ps \
        credit_ps largest_ps]
    puts $out $header
    puts $header
    foreach key [lsort [dict keys $rows]] {
        lassign $key corner group check
        lassign [dict get $rows $key] worst_model worst_routed low_credit high_credit largest ports
        set line [format "%-7s %-7s %-6s %5d %10.1f %10.1f %8.1f %6.1f to %5.1f %9.1f" $corner $group $check $ports \
            $worst_model $worst_routed [expr {$worst_model - $worst_routed}] $low_credit $high_credit $largest]
        puts $out $line
        puts $line
    }
    close $out
}

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

proc write_file {file text} {
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}

# A copy of a view with one fault: a pin moved by one M5 pitch, a pin put on M4, a signal layer opened, an
# unreadable line, or one pin's timing removed.
proc plant {kind text port} {
    switch $kind {
        moved_pin - pin_layer {
            set at [string first "  PIN $port\n" $text]
            set rect [string first "RECT " $text $at]
            set end [string first " ;" $text $rect]
            set layer [string first "LAYER M5 ;" $text $at]
            if {$at < 0 || $rect < 0 || $layer < 0} { error "no pin $port to plant on" }
            if {$kind eq "pin_layer"} {
                return [string replace $text $layer [expr {$layer + 9}] "LAYER M4 ;"]
            }
            lassign [string range $text [expr {$rect + 5}] [expr {$end - 1}]] x0 y0 x1 y1
            set moved [format "RECT %.3f %.3f %.3f %.3f" [expr {$x0 + 0.048}] $y0 [expr {$x1 + 0.048}] $y1]
            return [string replace $text $rect [expr {$end - 1}] $moved]
        }
        open_layer {
            set obs [string first "  OBS\n" $text]
            set rect [string first "RECT " $text [string first "    LAYER M3 ;\n" $text $obs]]
            set end [string first " ;" $text $rect]
            lassign [string range $text [expr {$rect + 5}] [expr {$end - 1}]] x0 y0 x1 y1
            set narrowed [format "RECT %.3f %.3f %.3f %.3f" $x0 $y0 [expr {$x1 - 10}] $y1]
            return [string replace $text $rect [expr {$end - 1}] $narrowed]
        }
        unread_line {
            set at [string first "  PIN $port\n" $text]
            return [string replace $text $at $at "  PORTS $port ;\n "]
        }
        dropped_arc {
            set at [string first "    pin(\"$port\") \{\n" $text]
            if {$at < 0} { error "no pin $port to plant on" }
            set end [string first "\n    \}\n" $text $at]
            set head [string first "      timing() \{" $text $at]
            if {$head < 0 || $head > $end} { error "pin $port has no timing to drop" }
            return [string replace $text $head [expr {$end}] ""]
        }
        slower_setup {
            set at [string first "    pin(\"$port\") \{\n" $text]
            if {$at < 0} { error "no pin $port to plant on" }
            set end [string first "\n    \}\n" $text $at]
            set body [string range $text $at $end]
            set setup [string first "timing_type : setup_rising;" $body]
            if {$setup < 0} { error "pin $port has no setup arc" }
            set close [string first "\n      \}\n" $body $setup]
            set group [string range $body $setup $close]
            regsub -all {[0-9.]+(?=[,"])} $group {[expr {&+20}]} group
            set group [subst -nobackslashes -novariables $group]
            set body [string replace $body $setup $close $group]
            return [string replace $text $at $end $body]
        }
    }
    error "unknown fault $kind"
}

# Runs the structure checks on views with planted faults; each must fail with its own message.
proc self_test {lef_file def_file netlist_file slow_file fast_file folder} {
    global failures top
    file mkdir $folder
    set netlist [read_netlist $netlist_file $top]
    set def [read_def $def_file]
    set lef_text [read_file $lef_file]
    set slow_text [read_file $slow_file]
    set cases {
        moved_pin   lef     win_data[5]  {pin win_data\[5\]: LEF shapes}
        pin_layer   lef     res_valid    {pin res_valid: LEF shapes}
        open_layer  lef     {}           {layer M3 is open at}
        unread_line lef     cur_valid    {unparsed line 'PORTS cur_valid ;'}
        dropped_arc liberty win_valid    {slow model: port win_valid has no arc or constraint}
        missing     liberty {}           {is missing}
    }
    set passed 1
    foreach {kind view port expected} $cases {
        set failures {}
        set planted $folder/$kind.[expr {$view eq "lef" ? "lef" : "lib"}]
        file delete $planted
        if {$kind ne "missing"} {
            write_file $planted [plant $kind [expr {$view eq "lef" ? $lef_text : $slow_text}] $port]
        }
        set code [catch {
            if {$view eq "lef"} {
                check_abstract [read_lef $planted] $def $netlist
            } else {
                check_liberty slow [read_liberty $planted] $netlist $top
            }
        } message]
        if {$code} { lappend failures $message }
        set found [lsearch -regexp $failures $expected]
        if {![llength $failures]} {
            puts "check-views self-test: FAIL the planted $kind passed"
            set passed 0
        } elseif {$found < 0} {
            puts "check-views self-test: FAIL the planted $kind failed for another reason: [lindex $failures 0]"
            set passed 0
        } else {
            puts "check-views self-test: planted $kind fails: [lindex $failures $found]"
        }
    }
    set failures {}
    return $passed
}

# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

proc verdict {what} {
    global failures
    if {[llength $failures]} {
        puts "check-views $what: FAIL ([llength $failures] faults)"
        exit 1
    }
    puts "check-views $what: PASS"
    exit 0
}

set top balsa_me

switch -- [lindex $argv 0] {
    views {
        if {[llength $argv] != 7} { stop "views LEF DEF NETLIST SLOW_LIB FAST_LIB WRAPPER" }
        lassign [lrange $argv 1 end] lef_file def_file netlist_file slow_file fast_file wrapper_file
        if {[catch {
            set netlist [read_netlist $netlist_file $top]
            check_abstract [read_lef $lef_file] [read_def $def_file] $netlist
            check_liberty slow [read_liberty $slow_file] $netlist $top
            check_liberty fast [read_liberty $fast_file] $netlist $top
            write_wrapper $netlist $top $wrapper_file
        } message]} {
            puts "check-views views: FAIL $message"
            exit 1
        }
        verdict views
    }
    slack {
        if {[llength $argv] < 5} { stop "slack TOLERANCE ROUTED MODEL... TABLE" }
        set tolerance [lindex $argv 1]
        if {[catch { compare_slacks $tolerance [lindex $argv 2] [lrange $argv 3 end-1] [lindex $argv end] } message]} {
            puts "check-views slack: FAIL $message"
            exit 1
        }
        verdict slack
    }
    self-test {
        if {[llength $argv] != 7} { stop "self-test LEF DEF NETLIST SLOW_LIB FAST_LIB FOLDER" }
        if {[catch { self_test {*}[lrange $argv 1 end] } passed]} {
            puts "check-views self-test: FAIL $passed"
            exit 1
        }
        if {!$passed} { exit 1 }
        puts "check-views self-test: PASS"
        exit 0
    }
    plant {
        if {[llength $argv] != 5} { stop "plant KIND FILE PORT COPY" }
        lassign [lrange $argv 1 end] kind file port copy
        write_file $copy [plant $kind [read_file $file] $port]
        puts "check-views: planted $kind on $port in $copy"
        exit 0
    }
    default {
        puts "check-views: FAIL give views, slack, self-test or plant"
        exit 1
    }
}
