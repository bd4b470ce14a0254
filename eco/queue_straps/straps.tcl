# ------------------------------------------------------------------
# straps.tcl  Supply straps over the queue macros, metal only
# ------------------------------------------------------------------

source flow/load.tcl
source_settings place
source_settings route
source_settings scan
source flow/scan_chains.tcl
source eco/queue_straps/settings.tcl

# STEP is plan (the places and the displaced nets, nothing written), estimate (a DEF with the new supply shapes and
# the signal wires as they were, for a drop estimate only) or build. START names release 2.0's final
# database. PLANT=short puts one strap onto a strap of the other supply, which the ECO must refuse.
set step  $::env(STEP)
set start $::env(START)
set plant [expr {[info exists ::env(PLANT)] ? $::env(PLANT) : ""}]
set out   $flow_dir/queue_straps
file mkdir $out

read_db $start
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc bloat {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# ------------------------------------------------------------------
# Queue stack
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $strap_master} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    error "no instance of $strap_master"
}
set stack {}
foreach inst $macros {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $stack]} {
        set stack $rect
        continue
    }
    lassign $stack x0 y0 x1 y1
    set stack [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $stack stack_x0 stack_y0 stack_x1 stack_y1
puts "queue stack: [llength $macros] macros, ([um $stack_x0], [um $stack_y0]) to ([um $stack_x1], [um $stack_y1])"

# Supply stripes of the macros' pins, by net
foreach net $supply_nets {
    set stripes($net) {}
}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $supply_nets} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne $pin_layer} continue
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                [$inst getTransform] apply $rect
                lappend stripes([$net getName]) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}
foreach net $supply_nets {
    if {![llength $stripes($net)]} {
        error "the macros have no $net stripes on $pin_layer"
    }
    set span_x0 [tcl::mathfunc::min {*}[lmap stripe $stripes($net) { lindex $stripe 0 }]]
    set span_x1 [tcl::mathfunc::max {*}[lmap stripe $stripes($net) { lindex $stripe 2 }]]
    set span($net) [list $span_x0 $span_x1]
    puts "$net stripes: [llength $stripes($net)] on $pin_layer, x [um $span_x0] to [um $span_x1]"
}

# ------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------

# Every special shape of the supplies, by net and layer, and their vias as {via x y}
array set supply {}
foreach name $supply_nets {
    set supply($name,vias) {}
    set patches($name) [dict create]
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} continue
                lappend supply($name,vias) [list $via {*}[$sbox getViaXY]]
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            lappend supply($name,$layer) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            # Patches fill a via chain's inner pads to one rectangle, which the layer's rule asks for.
            if {[$sbox getDX] <= [dbu 1.0] && [$sbox getDY] <= [dbu 1.0]} {
                set center [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                dict lappend patches($name) $center [list $layer [expr {[$sbox getDX] / 2}] [expr {[$sbox getDY] / 2}]]
            }
        }
    }
}

proc layer_boxes {net layer} {
    global supply
    if {![info exists supply($net,$layer)]} {
        return {}
    }
    return $supply($net,$layer)
}

# Layers of a block via, bottom to top, and its boxes by layer relative to its origin
proc via_layers {via} {
    set layers {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    lsort -command {apply {{a b} {
        expr {[[[ord::get_db_tech] findLayer $a] getNumber] - [[[ord::get_db_tech] findLayer $b] getNumber]}
    }}} $layers
}

# Existing straps of a net on the strap layer that cross the stack
proc stack_straps {net} {
    global strap_layer stack
    set straps {}
    foreach box [layer_boxes $net $strap_layer] {
        lassign $box x0 y0 x1 y1
        if {[overlaps $box $stack] && $y1 - $y0 > $x1 - $x0} {
            lappend straps $box
        }
    }
    return $straps
}

# ------------------------------------------------------------------
# Signal wires near the stack
# ------------------------------------------------------------------

# Shapes of every signal net by layer, in bins of bin_width along x; vias give one shape per layer.
set bin_width [dbu 2.0]
proc add_wire_shape {net layer x0 y0 x1 y1} {
    global wire_bins bin_width
    for {set bin [expr {$x0 / $bin_width}]} {$bin <= $x1 / $bin_width} {incr bin} {
        lappend wire_bins($layer,$bin) [list $net $x0 $y0 $x1 $y1]
    }
}

proc signal_shapes {} {
    global block
    set count 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            incr count
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach via_box [$via getBoxes] {
                    add_wire_shape $name [[$via_box getTechLayer] getName] \
                        [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
                }
                continue
            }
            add_wire_shape $name [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
    return $count
}

# Nets whose shapes come within the spacing of a new shape {layer x0 y0 x1 y1}: the layer's spacing at the shape's
# width and length, and at least spacing_floor, since the layers report neither end-to-end nor cut-class rules.
proc displaced_nets {new_shapes} {
    global tech wire_bins bin_width spacing_floor
    set nets [dict create]
    foreach new $new_shapes {
        lassign $new layer x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        set margin [expr {max([[$tech findLayer $layer] getSpacing $width $length], [dbu $spacing_floor])}]
        set box [bloat [list $x0 $y0 $x1 $y1] $margin]
        lassign $box bx0 by0 bx1 by1
        for {set bin [expr {$bx0 / $bin_width}]} {$bin <= $bx1 / $bin_width} {incr bin} {
            if {![info exists wire_bins($layer,$bin)]} continue
            foreach wire $wire_bins($layer,$bin) {
                lassign $wire net wx0 wy0 wx1 wy1
                if {[overlaps $box [list $wx0 $wy0 $wx1 $wy1]]} {
                    dict set nets $net 1
                }
            }
        }
    }
    dict keys $nets
}

puts "signal shapes: [signal_shapes]"

# ------------------------------------------------------------------
# Vias of the new straps
# ------------------------------------------------------------------

# Supply shapes of a net on a layer that cover a point, or a box wholly, the pins' stripes and the new straps included
proc covered {net layer x y {box ""}} {
    global pin_layer stripes strap_layer added
    set point [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
    set boxes [layer_boxes $net $layer]
    if {$layer eq $pin_layer} {
        set boxes [concat $boxes $stripes($net)]
    }
    if {$layer eq $strap_layer} {
        set boxes [concat $boxes [dict get $added $net]]
    }
    foreach shape $boxes {
        if {$box eq "" && [overlaps $point $shape]} {
            return 1
        }
        lassign $box x0 y0 x1 y1
        lassign $shape sx0 sy0 sx1 sy1
        if {$box ne "" && $x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
            return 1
        }
    }
    return 0
}

proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getNumber
}

# The vias of the net's straps in the area, taken as chains of those at one place and moved to the new strap. A
# chain is copied whole where its lowest and highest layers meet the net's own shapes at the new place; its inner
# pads are its own.
proc new_vias {area center} {
    global strap_layer pin_layer partial patches
    set partial {}
    set chain_patches [dict create]
    lassign $area net x0 y0 x1 y1
    set chains [dict create]
    foreach strap [tall_straps $net [list $x0 $y0 $x1 $y1]] {
        lassign $strap sx0 sy0 sx1 sy1
        set shift [expr {$center - ($sx0 + $sx1) / 2}]
        foreach via [vias_in $net [list $sx0 $y0 $sx1 $y1]] {
            lassign $via master x y
            set place [list [expr {$x + $shift}] $y]
            if {![dict exists $chains $place] || $master ni [dict get $chains $place]} {
                dict lappend chains $place $master
            }
            if {[dict exists $patches($net) [list $x $y]] && ![dict exists $chain_patches $place]} {
                dict set chain_patches $place [dict get $patches($net) [list $x $y]]
            }
        }
    }
    set vias {}
    dict for {place masters} $chains {
        lassign $place x y
        set layers [concat {*}[lmap master $masters { via_layers $master }]]
        set layers [lsort -command {apply {{a b} { expr {[layer_number $a] - [layer_number $b]} }}} $layers]
        set lands 1
        foreach layer [list [lindex $layers 0] [lindex $layers end]] {
            if {$layer ne $strap_layer && ![covered $net $layer $x $y]} {
                set lands 0
            }
        }
        # A chain that starts on a pin stripe must lie on it wholly; one that lands partly makes the site illegal.
        if {$lands && [lindex $layers 0] eq $pin_layer} {
            foreach master $masters {
                foreach shape [via_shapes [list $master $x $y]] {
                    lassign $shape layer sx0 sy0 sx1 sy1
                    if {$layer eq $pin_layer && ![covered $net $layer $x $y [list $sx0 $sy0 $sx1 $sy1]]} {
                        lappend partial "$master at ([um $x], [um $y])"
                    }
                }
            }
        }
        if {$lands} {
            foreach master $masters {
                lappend vias [list $master $x $y]
            }
            if {[dict exists $chain_patches $place]} {
                foreach patch [dict get $chain_patches $place] {
                    lassign $patch layer half_x half_y
                    lappend vias [list patch $layer [expr {$x - $half_x}] [expr {$y - $half_y}] \
                        [expr {$x + $half_x}] [expr {$y + $half_y}]]
                }
            }
        }
    }
    return $vias
}

# ------------------------------------------------------------------
# Strap places
# ------------------------------------------------------------------

# An area is a part of the layout that takes new straps of one net: {net x0 y0 x1 y1 reference}. The new straps
# span its height, and each copies the reference, an existing strap of the net, with those of its vias in the
# area that land on the net's own shapes at the new place.
proc tall_straps {net region} {
    global strap_layer
    set straps {}
    foreach box [layer_boxes $net $strap_layer] {
        lassign $box x0 y0 x1 y1
        if {[overlaps $box $region] && $y1 - $y0 > $x1 - $x0} {
            lappend straps $box
        }
    }
    return $straps
}

proc vias_in {net box} {
    global supply
    lassign $box x0 y0 x1 y1
    set vias {}
    foreach via $supply($net,vias) {
        lassign $via master x y
        if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} {
            lappend vias $via
        }
    }
    return $vias
}

proc reference_strap {net region} {
    lassign $region rx0 ry0 rx1 ry1
    set best {}
    set best_count -1
    foreach strap [tall_straps $net $region] {
        lassign $strap x0 y0 x1 y1
        set count [llength [vias_in $net [list $x0 $ry0 $x1 $ry1]]]
        if {$count > $best_count} {
            set best $strap
            set best_count $count
        }
    }
    if {![llength $best]} {
        error "no $net strap crosses ([um $rx0], [um $ry0]) to ([um $rx1], [um $ry1])"
    }
    return $best
}

# Sites lie on the strap layer's track grid.
set track_grid [$block findTrackGrid [$tech findLayer $strap_layer]]
set tracks [lsort -integer [$track_grid getGridX]]

proc strap_box {center width area} {
    lassign $area net x0 y0 x1 y1
    set half [expr {$width / 2}]
    list [expr {$center - $half}] $y0 [expr {$center + $half}] $y1
}

# A site is legal where the strap keeps its clearance from every supply shape on the layer, and none of its vias lands
# partly on a pin stripe.
proc legal_site {center width area} {
    global supply_nets strap_layer strap_clearance added partial stack span
    new_vias $area $center
    if {[llength $partial]} {
        return 0
    }
    # Over the stack a strap stands wholly over its net's stripes.
    lassign $area net
    if {[lrange $area 1 4] eq $stack} {
        lassign $span($net) x0 x1
        if {$center - $width / 2 < $x0 || $center + $width / 2 > $x1} {
            return 0
        }
    }
    set box [bloat [strap_box $center $width $area] [dbu $strap_clearance]]
    foreach net $supply_nets {
        foreach other [concat [layer_boxes $net $strap_layer] [dict get $added $net]] {
            if {[overlaps $box $other]} {
                return 0
            }
        }
    }
    return 1
}

# A site costs one for each signal net that the strap and its vias displace, and clock_weight for a clock net.
proc site_cost {center width area} {
    global strap_layer clock_weight
    set shapes [list [list $strap_layer {*}[strap_box $center $width $area]]]
    foreach via [new_vias $area $center] {
        lappend shapes {*}[via_shapes $via]
    }
    set cost 0
    foreach name [displaced_nets $shapes] {
        incr cost [expr {[clock_net $name] ? $clock_weight : 1}]
    }
    return $cost
}

proc clock_net {name} {
    global block
    expr {[[$block findNet $name] getSigType] eq "CLOCK" || [string match clknet* $name]}
}

# Shapes of a placed via {master x y}, one for each of its layers
proc via_shapes {via} {
    if {[lindex $via 0] eq "patch"} {
        return [list [lrange $via 1 end]]
    }
    lassign $via master x y
    lmap box [$master getBoxes] {
        list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# The legal track that displaces the fewest wires between low and high, the highest of equals. With farthest set,
# the highest legal track that displaces no clock net, or the highest of all if each does.
proc best_site {low high width area {farthest 0}} {
    global tracks clock_weight
    set best ""
    foreach center $tracks {
        if {$center < $low || $center > $high || ![legal_site $center $width $area]} continue
        set cost [site_cost $center $width $area]
        if {$farthest} {
            set rank [expr {$cost >= $clock_weight}]
            if {$best eq "" || $rank < $best_rank || ($rank == $best_rank && $center > [lindex $best 0])} {
                set best [list $center $cost]
                set best_rank $rank
            }
            continue
        }
        if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $center > [lindex $best 0])} {
            set best [list $center $cost]
            set best_cost $cost
        }
    }
    return $best
}

proc add_strap {area site width} {
    global added places
    lassign $area net
    lassign $site center cost
    dict lappend added $net [strap_box $center $width $area]
    lappend places [list $area $center $cost]
    puts [format "%s strap at x = %s um, y = %s to %s um, %d nets displaced" $net [um $center] \
        [um [lindex $area 2]] [um [lindex $area 4]] $cost]
}

set added [dict create]
foreach net $supply_nets {
    dict set added $net {}
}
set places {}

# Over the stack, every point of the macros' stripes comes within the reach of a strap of its net.
proc uncovered {net} {
    global span stack strap_reach added
    lassign $span($net) x0 x1
    set centers [lmap strap [concat [tall_straps $net $stack] [dict get $added $net]] {
        lassign $strap sx0 sy0 sx1 sy1
        expr {($sx0 + $sx1) / 2}
    }]
    set reach [dbu $strap_reach]
    for {set x $x0} {$x <= $x1} {incr x [dbu 0.012]} {
        set near 0
        foreach center $centers {
            if {abs($x - $center) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            return $x
        }
    }
    return ""
}

set areas {}
foreach net $supply_nets {
    set reference [reference_strap $net $stack]
    set area [list $net {*}$stack $reference]
    lappend areas $area
    lassign $reference rx0 ry0 rx1 ry1
    set width [expr {$rx1 - $rx0}]
    while {[set point [uncovered $net]] ne ""} {
        lassign $span($net) span_x0 span_x1
        set want [expr {min($point + [dbu $strap_reach], $span_x1 - $width / 2)}]
        set site [best_site [expr {$want - [dbu $strap_window]}] $want $width $area]
        if {$site eq ""} {
            set site [best_site [expr {$point - [dbu $strap_reach]}] $want $width $area 1]
        }
        if {$site eq ""} {
            error "no legal site for a $net strap near x = [um $want]"
        }
        add_strap $area $site $width
    }
}

# Around each hot cell, the rows between the net's M6 straps below and above it, and between its M5 straps either
# side, take a strap of the net midway between each two neighbouring supply straps.
foreach {name net} $hot_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set below ""
    set above ""
    foreach strap [layer_boxes $net $grid_layer] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 > $x || $sx1 < $x} continue
        if {$sy1 <= $y && ($below eq "" || $sy0 > [lindex $below 1])} {
            set below $strap
        }
        if {$sy0 >= $y && ($above eq "" || $sy1 < [lindex $above 3])} {
            set above $strap
        }
    }
    set left ""
    set right ""
    foreach strap [layer_boxes $net $strap_layer] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 > $y || $sy1 < $y || $sy1 - $sy0 < $sx1 - $sx0} continue
        if {$sx1 <= $x && ($left eq "" || $sx0 > [lindex $left 0])} {
            set left $strap
        }
        if {$sx0 >= $x && ($right eq "" || $sx1 < [lindex $right 2])} {
            set right $strap
        }
    }
    if {$below eq "" || $above eq "" || $left eq "" || $right eq ""} {
        error "cell $name is not enclosed by $net straps on $grid_layer and $strap_layer"
    }
    set region [list [lindex $left 0] [lindex $below 1] [lindex $right 2] [lindex $above 3]]
    set area [list $net {*}$region [reference_strap $net $region]]
    lappend areas $area
    lassign [lindex $area 5] rx0 ry0 rx1 ry1
    set width [expr {$rx1 - $rx0}]
    set centers {}
    foreach other $supply_nets {
        foreach strap [tall_straps $other $region] {
            lassign $strap sx0 sy0 sx1 sy1
            lappend centers [expr {($sx0 + $sx1) / 2}]
        }
    }
    set centers [lsort -integer -unique $centers]
    puts "hot cell $name at ([um $x], [um $y]): $net straps at x = [join [lmap center $centers { um $center }] {, }]"
    foreach low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
        set want [expr {($low + $high) / 2}]
        set site [best_site [expr {$want - [dbu $hot_window]}] [expr {$want + [dbu $hot_window]}] $width $area]
        if {$site eq ""} {
            error "no legal site for a $net strap near x = [um $want] by $name"
        }
        add_strap $area $site $width
    }
}

# The planted fault puts one more VDD strap onto the VSS reference over the stack.
if {$plant eq "short"} {
    set area [lsearch -inline -index 0 $areas VSS]
    lassign [lindex $area 5] x0 y0 x1 y1
    set vdd_area [lreplace [lsearch -inline -index 0 $areas VDD] 0 0 VDD]
    add_strap $vdd_area [list [expr {($x0 + $x1) / 2}] 0] [expr {$x1 - $x0}]
    puts "planted: a VDD strap on a VSS strap"
}

# ------------------------------------------------------------------
# Shapes, shorts and displaced nets
# ------------------------------------------------------------------

set new_shapes {}
set via_count 0
set new_vias_of [dict create]
set floating {}
foreach place $places {
    lassign $place area center
    set net [lindex $area 0]
    set strap_vias 0
    foreach via [new_vias $area $center] {
        foreach shape [via_shapes $via] {
            lappend new_shapes [list $net {*}$shape]
        }
        dict lappend new_vias_of $net $via
        if {[lindex $via 0] ne "patch"} {
            incr via_count
            incr strap_vias
        }
    }
    if {$strap_vias == 0} {
        lappend floating "$net at x = [um $center]"
    }
}

# A strap that no via joins to the grid would stand apart from its net.
if {[llength $floating]} {
    error "queue straps: [llength $floating] straps without a via, such as [lrange $floating 0 2]"
}
foreach net $supply_nets {
    foreach box [dict get $added $net] {
        lappend new_shapes [list $net $strap_layer {*}$box]
    }
}

# A new shape on a supply shape of the other net is a short.
set shorts {}
foreach shape $new_shapes {
    lassign $shape net layer x0 y0 x1 y1
    foreach other $supply_nets {
        if {$other eq $net} continue
        set boxes [layer_boxes $other $layer]
        if {$layer eq $pin_layer} {
            set boxes [concat $boxes $stripes($other)]
        }
        foreach box [concat $boxes [expr {$layer eq $strap_layer ? [dict get $added $other] : {}}]] {
            if {[overlaps [list $x0 $y0 $x1 $y1] $box]} {
                lappend shorts "$net on $other, $layer at ([um $x0], [um $y0])"
            }
        }
    }
}
if {[llength $shorts]} {
    error "queue straps: [llength $shorts] shorts between the supplies, such as [lrange $shorts 0 2]"
}

set displaced [displaced_nets [lmap shape $new_shapes { lrange $shape 1 end }]]
set count [dict create]
foreach net $supply_nets {
    dict set count $net [llength [dict get $added $net]]
}
puts [format "queue straps: %d VDD and %d VSS straps, %d vias, %d nets displaced" \
    [dict get $count VDD] [dict get $count VSS] $via_count [llength $displaced]]

set report [open $out/plan.txt w]
foreach place $places {
    lassign $place area center cost
    puts $report "strap [lindex $area 0] [um $center] [um [lindex $area 2]] [um [lindex $area 4]] $cost"
}
set masters [dict create]
dict for {net vias} $new_vias_of {
    foreach via $vias {
        if {[lindex $via 0] eq "patch"} {
            dict incr masters "$net patch [lindex $via 1]"
            continue
        }
        dict incr masters "$net [[lindex $via 0] getName]"
    }
}
dict for {key number} $masters {
    puts $report "vias $key $number"
}
puts $report "vias $via_count"
foreach layer [lsort -unique [lmap shape $new_shapes { lindex $shape 1 }]] {
    set on_layer [displaced_nets [lmap shape $new_shapes { if {[lindex $shape 1] ne $layer} continue; lrange $shape 1 end }]]
    puts $report "displaced on $layer [llength $on_layer]"
}
puts $report "displaced [llength $displaced] [lsort $displaced]"
close $report

if {$step eq "plan"} {
    exit
}

# ------------------------------------------------------------------
# New shapes
# ------------------------------------------------------------------

foreach net $supply_nets {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set layer [$tech findLayer $strap_layer]
    foreach box [dict get $added $net] {
        odb::dbSBox_create $swire $layer {*}$box STRIPE
    }
    if {[dict exists $new_vias_of $net]} {
        foreach via [dict get $new_vias_of $net] {
            if {[lindex $via 0] eq "patch"} {
                odb::dbSBox_create $swire [$tech findLayer [lindex $via 1]] {*}[lrange $via 2 end] STRIPE
                continue
            }
            lassign $via master x y
            odb::dbSBox_create $swire $master $x $y STRIPE
        }
    }
}

if {$step eq "estimate"} {
    write_def $out/estimate.def
    exit
}

# ------------------------------------------------------------------
# Displaced nets routed again
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
# Each signal net's wire before the reroute, to find the nets that the router changed
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [wire_signature $net]
}

global_route -start_incremental
foreach name $displaced {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set drc_report $flow_dir/reports/queue_straps_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $flow_dir/reports/queue_straps_antenna.rpt]
if {$antennas} {
    detailed_route -bridge_antennas -output_drc $drc_report -droute_end_iter $route_iterations
    set antennas [check_antennas -report_file $flow_dir/reports/queue_straps_antenna.rpt]
}
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in

# Nets whose wires changed besides the displaced ones are listed; the router may move a neighbour's wire.
set rerouted {}
dict for {name signature} $before {
    if {[wire_signature [$block findNet $name]] ne $signature} {
        lappend rerouted $name
    }
}
set others [lmap name $rerouted { if {$name in $displaced} continue; set name }]
set unrouted [lmap name $displaced { if {[[$block findNet $name] getWire] ne "NULL"} continue; set name }]
if {[llength $unrouted]} {
    error "[llength $unrouted] displaced nets have no wire after the reroute, such as [lrange $unrouted 0 4]"
}

set report [open $flow_dir/reports/queue_straps.txt w]
puts $report "straps_vdd [dict get $count VDD]"
puts $report "straps_vss [dict get $count VSS]"
set masters [dict create]
dict for {net vias} $new_vias_of {
    foreach via $vias {
        if {[lindex $via 0] eq "patch"} {
            dict incr masters "$net patch [lindex $via 1]"
            continue
        }
        dict incr masters "$net [[lindex $via 0] getName]"
    }
}
dict for {key number} $masters {
    puts $report "vias $key $number"
}
puts $report "vias $via_count"
puts $report "nets_displaced [llength $displaced]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "other_nets_rerouted [llength $others] [lsort $others]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
puts "queue straps: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} {
    error "the reroute left $violations router violations and $antennas antenna violations"
}

# ------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------

set final $flow_dir/final
file mkdir $final
save_stage final
write_def $final/$top.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final/$top.v
write_checked_chains $block $final/scan_chains.txt

# ------------------------------------------------------------------
# Network band congestion
# ------------------------------------------------------------------

# A full global route of the saved layout, with the new straps as obstructions, gives the band's congestion in the
# report that the layout's own global route writes. The router counts no demand for nets that have wires, so the
# signal wires are taken out of this session first. Nothing of it is saved.
source_settings floorplan
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
set reports $flow_dir/reports
file delete $reports/congestion.rpt
with_output_to_variable route_log {
    global_route -congestion_report_file $reports/congestion.rpt -verbose
}

set table {}
foreach line [split $route_log \n] {
    if {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
            -> layer resource demand usage horizontal vertical total]} {
        dict set table $layer [list $resource $demand $usage $total]
    }
}
if {![dict size $table]} {
    error "the global route printed no congestion table"
}
set edges {}
if {[file exists $reports/congestion.rpt]} {
    set in [open $reports/congestion.rpt]
    set direction ""
    set overflow 0
    while {[gets $in line] >= 0} {
        regexp {violation type: (\S+) congestion} $line -> direction
        regexp {congestion:(\d+)} $line -> overflow
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend edges [list $direction $overflow $x0 $y0 $x1 $y1]
        }
    }
    close $in
}
set band [lindex [[$block findRegion $network_band_name] getBoundaries] 0]
lassign [lmap value [list [$band xMin] [$band yMin] [$band xMax] [$band yMax]] { ord::dbu_to_microns $value }] \
    band_x0 band_y0 band_x1 band_y1
set in_band {}
foreach edge $edges {
    lassign $edge direction overflow x0 y0 x1 y1
    if {$x1 > $band_x0 && $x0 < $band_x1 && $y1 > $band_y0 && $y0 < $band_y1} {
        lappend in_band $edge
    }
}

set report [open $reports/network_band_congestion.rpt w]
puts $report [format "Global-route congestion of %s, (%.2f, %.2f) to (%.2f, %.2f) um" \
    $network_band_name $band_x0 $band_y0 $band_x1 $band_y1]
puts $report ""
puts $report [format "%-6s %10s %10s %8s %14s %14s" Layer Resource Demand Usage "Die overflow" "Band overflow"]
dict for {layer row} $table {
    lassign $row resource demand usage overflow
    if {$layer eq "M1"} continue
    puts $report [format "%-6s %10d %10d %7.2f%% %14d %14s" $layer $resource $demand $usage $overflow \
        [expr {$overflow ? "at most $overflow" : 0}]]
}
puts $report ""
puts $report "Overflowing gcell edges over the die: [llength $edges], in the band: [llength $in_band]"
foreach edge $in_band {
    lassign $edge direction overflow x0 y0 x1 y1
    puts $report [format "  %-10s overflow %d at (%.2f, %.2f) to (%.2f, %.2f)" $direction $overflow $x0 $y0 $x1 $y1]
}
close $report
