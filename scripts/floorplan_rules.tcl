# ------------------------------------------------------------------
# floorplan_rules.tcl  Floorplan and scan targets as checks
# ------------------------------------------------------------------

# Targets
set target_aspect_ratio    1.5
set aspect_tolerance       0.01
set macro_edge_clearance   14.0
set macro_orientations     {R0 MY}
set signal_top_layer       M7
set power_strap_layers     {M8 M9}
set power_pin_layer        M9

proc to_microns {dbu} {
    expr {[ord::dbu_to_microns $dbu]}
}

proc is_tap {master} {
    expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc block_macros {block} {
    lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

# The outline that the floorplan settings fix, in microns: core width and height, die width and height.
proc locked_outline {} {
    namespace eval ::outline {
        source_settings floorplan
    }
    list $::outline::core_width $::outline::core_height $::outline::die_width $::outline::die_height
}

proc rule_outline {block} {
    global target_aspect_ratio aspect_tolerance
    set faults {}
    foreach {what box} [list die [$block getDieArea] core [$block getCoreArea]] {
        set ratio [expr {double([$box dx]) / [$box dy]}]
        if {abs($ratio - $target_aspect_ratio) > $aspect_tolerance} {
            lappend faults [format "%s is %.4f times as wide as tall, not %.2f" $what $ratio $target_aspect_ratio]
        }
    }
    lassign [locked_outline] core_width core_height die_width die_height
    foreach {what box width height} [list die [$block getDieArea] $die_width $die_height \
                                          core [$block getCoreArea] $core_width $core_height] {
        if {[$box dx] != [ord::microns_to_dbu $width] || [$box dy] != [ord::microns_to_dbu $height]} {
            lappend faults [format "%s is %.3f x %.3f um, not the fixed %.2f x %.2f um" $what \
                [to_microns [$box dx]] [to_microns [$box dy]] $width $height]
        }
    }
    return $faults
}

# Standard cells and macros over the core area, taps left out.
proc cell_and_macro_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_tap $master]} continue
        set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
    return $area
}

proc utilization {block} {
    set core [$block getCoreArea]
    expr {[cell_and_macro_area $block] / ([to_microns [$core dx]] * [to_microns [$core dy]])}
}

# Outlines can only step by whole rows, whole sites and, because the bank row stands flush with the core's top,
# by the number of rows after which the banks' pins meet the M4 tracks again (8 rows of 0.27 um on 0.048 um
# tracks). With the bound 'nearest' the fixed outline passes if no neighbouring outline on that grid, at the same
# 1.5:1, comes nearer the target, and with 'minimum' if it reaches the target.
proc outline_steps {block} {
    namespace eval ::outline {
        source_settings floorplan
    }
    set row  [lindex [$block getRows] 0]
    set site [$row getSite]
    set row_height [to_microns [$site getHeight]]
    set site_width [to_microns [$site getWidth]]
    set period 1
    while {$period < 100} {
        set tracks [expr {$period * $row_height / $::outline::pin_track_pitch}]
        if {abs($tracks - round($tracks)) < 1e-6} break
        incr period
    }
    list [expr {$period * $row_height}] $site_width
}

proc rule_utilization {block} {
    global target_aspect_ratio
    namespace eval ::outline {
        source_settings floorplan
    }
    set target_utilization $::outline::target_utilization
    set area  [cell_and_macro_area $block]
    set core  [$block getCoreArea]
    set width [to_microns [$core dx]]
    set height [to_microns [$core dy]]
    set value [expr {$area / ($width * $height)}]
    lassign [outline_steps $block] step site_width
    set neighbours {}
    foreach sign {-1 1} {
        set other_height [expr {$height + $sign * $step}]
        set other_width  [expr {round(($width + $sign * $step * $target_aspect_ratio) / $site_width) * $site_width}]
        lappend neighbours [expr {$area / ($other_width * $other_height)}]
    }
    puts [format "utilization  %.2f%% on the fixed core, %.2f%% and %.2f%% on the outlines one step (%.2f um of height) larger and smaller" \
        [expr {100 * $value}] [expr {100 * [lindex $neighbours 1]}] [expr {100 * [lindex $neighbours 0]}] $step]
    switch -- $::outline::utilization_bound {
        nearest {
            foreach other $neighbours {
                if {abs($other - $target_utilization) < abs($value - $target_utilization)} {
                    return [list [format "starting utilization %.2f%% leaves %.0f%% by more than one outline step, which gives %.2f%%" \
                        [expr {100 * $value}] [expr {100 * $target_utilization}] [expr {100 * $other}]]]
                }
            }
        }
        minimum {
            if {$value < $target_utilization} {
                return [list [format "starting utilization %.2f%% is below %.0f%%" \
                    [expr {100 * $value}] [expr {100 * $target_utilization}]]]
            }
        }
        default {
            return [list "unknown utilization bound $::outline::utilization_bound"]
        }
    }
    return {}
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc rule_macros {block} {
    global macro_edge_clearance macro_orientations
    set faults {}
    set grid [[$block getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [block_macros $block]
    if {![llength $macros]} {
        return [list "no macro found"]
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni $macro_orientations} {
            lappend faults "$name stands in [$inst getOrient], not N or FN"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name lies off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
            continue
        }
        foreach edge {west south east north} gap [list \
                [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
                [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
            set gap [to_microns $gap]
            if {$gap > 0 && $gap < $macro_edge_clearance} {
                lappend faults [format "%s stands %.3f um from the core's %s edge, neither flush nor %.0f um" \
                    $name $gap $edge $macro_edge_clearance]
            }
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    return $faults
}

# ------------------------------------------------------------------
# Keep-outs and the network band
# ------------------------------------------------------------------

set macro_keepout     2.0
set network_band_name network_band

proc rule_keepouts {block} {
    global macro_keepout
    set faults {}
    set margin [ord::microns_to_dbu $macro_keepout]
    set zones {}
    foreach inst [block_macros $block] {
        set box [$inst getBBox]
        lappend zones [list [$inst getName] \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_tap $master]} continue
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "[$inst getName] stands within $macro_keepout um of $name"
            }
        }
    }
    return $faults
}

# The band lies under the bank row across the whole core.
proc rule_band {block} {
    global network_band_name
    set region [$block findRegion $network_band_name]
    if {$region eq "NULL"} {
        return [list "no region $network_band_name"]
    }
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        return [list "$network_band_name has [llength $boxes] boxes, not one"]
    }
    set band [lindex $boxes 0]
    set core [$block getCoreArea]
    set faults {}
    if {[$band xMin] != [$core xMin] || [$band xMax] != [$core xMax]} {
        lappend faults "$network_band_name does not span the core's width"
    }
    set row_bottom [$core yMax]
    foreach inst [block_macros $block] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
    if {[$band yMax] != $row_bottom} {
        lappend faults "$network_band_name does not end at the bottom of the bank row"
    }
    return $faults
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Edge and span of a port's first pin.
proc pin_place {block bterm} {
    set die [$block getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge inside
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    list $edge $x $y [[$box getTechLayer] getName]
}

# Window and block streams over the centre gap of the bank row, the result at the centre of the south edge,
# APB in its east half, clk at the south-west corner, resets and scan in its west half.
proc rule_pins {block} {
    set faults {}
    set die    [$block getDieArea]
    set width  [$die dx]
    set centre [expr {[$die xMin] + $width / 2}]

    set banks [lsort -integer -index 0 [lmap inst [block_macros $block] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }]]
    if {[llength $banks] != 8} {
        return [list "found [llength $banks] window banks, not 8"]
    }
    set gap_left  [lindex $banks 3 1]
    set gap_right [lindex $banks 4 0]

    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} {
            lappend faults "$name has no pin"
            continue
        }
        lassign [pin_place $block $bterm] edge x y layer
        switch -glob -- $name {
            win_* - cur_* {
                set ok [expr {$edge eq "north" && $x >= $gap_left && $x <= $gap_right}]
                set want "on the north edge over the centre gap"
            }
            res_* {
                set ok [expr {$edge eq "south" && abs($x - $centre) <= 0.1 * $width}]
                set want "at the centre of the south edge"
            }
            apb_clk - apb_p* {
                set ok [expr {$edge eq "south" && $x > $centre}]
                set want "in the east half of the south edge"
            }
            clk {
                set ok [expr {$edge eq "south" && $x - [$die xMin] <= 0.05 * $width}]
                set want "at the south-west corner"
            }
            rst_n - apb_rst_n - scan_* {
                set ok [expr {$edge eq "south" && $x < $centre}]
                set want "in the west half of the south edge"
            }
            default {
                set ok 0
                set want "on a planned edge"
            }
        }
        if {!$ok} {
            lappend faults [format "%s is at %s (%.2f, %.2f), not %s" $name $edge [to_microns $x] [to_microns $y] $want]
        }
    }
    return $faults
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

proc layer_level {block name} {
    [[$block getTech] findLayer $name] getRoutingLevel
}

# Signal pins and wires on M1 to M7, supply straps on M8 and M9, supply pins on M9.
proc rule_layers {block} {
    global signal_top_layer power_strap_layers power_pin_layer
    set faults {}
    set top [layer_level $block $signal_top_layer]
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$supply && $layer ne $power_pin_layer} {
                    lappend faults "supply pin [$bterm getName] on $layer, not $power_pin_layer"
                }
                if {!$supply && [layer_level $block $layer] > $top} {
                    lappend faults "signal pin [$bterm getName] on $layer, above $signal_top_layer"
                }
            }
        }
    }
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        if {$supply} {
            set found {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} { dict set found [[$box getTechLayer] getName] 1 }
                }
            }
            foreach layer $power_strap_layers {
                if {![dict exists $found $layer]} {
                    lappend faults "supply net [$net getName] has no straps on $layer"
                }
            }
        } else {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
            while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$step ni $paths} continue
                if {[[$decoder getLayer] getRoutingLevel] > $top} {
                    lappend faults "net [$net getName] is routed above $signal_top_layer"
                    break
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} {
            lappend faults "supply port [$bterm getName] has no pin"
        }
    }
    return $faults
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# The port, followed back from a pin through buffers and inverters, and the number of inversions on the way. A routed
# layout also has hold buffers (HB) and clock inverters (CKINVDC) that the repair used as repeaters.
proc trace_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $inversions]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        } elseif {[string match INV* [$master getName]] || [string match CKINVDC* [$master getName]]} {
            incr inversions
        } else {
            break
        }
        set net [[lindex [lmap pin [[$driver getInst] getITerms] {
            if {![$pin isInputSignal]} continue
            set pin
        }] 0] getNet]
    }
    return {}
}

# Every flip-flop is a scan flip-flop whose enable and every clock gate's test enable follow scan_en.
proc rule_scan {block} {
    set faults {}
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[string match SDFH* $name]} {
            incr flops
        } elseif {![string match ICG* $name]} {
            lappend faults "[$inst getName] is a $name, not a scan flip-flop"
            continue
        }
        lassign [trace_source [$inst findITerm SE]] port inversions
        if {$port ne "scan_en" || $inversions % 2} {
            lappend faults "[$inst getName]/SE does not follow scan_en"
        }
    }
    if {!$flops} {
        lappend faults "no scan flip-flop found"
    }
    return $faults
}

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

# The placement and grid settings keep signals on M1 to M7 and put the supply pins on M9.
set settings_override {}

proc rule_settings {block} {
    global signal_top_layer power_strap_layers power_pin_layer macro_keepout settings_override
    namespace eval ::settings {
        source_settings place
        source_settings pdn
        source_settings floorplan
    }
    namespace eval ::settings $settings_override
    set faults {}
    set top [layer_level $block $signal_top_layer]
    foreach {what range} [list signal $::settings::signal_layers clock $::settings::clock_layers] {
        set highest [lindex [split $range -] end]
        if {[layer_level $block $highest] > $top} {
            lappend faults "$what routing reaches $highest, above $signal_top_layer"
        }
    }
    set strap_layers [lmap {layer width pitch offset} $::settings::straps { set layer }]
    foreach layer $power_strap_layers {
        if {$layer ni $strap_layers} {
            lappend faults "the grid has no straps on $layer"
        }
    }
    if {$::settings::pin_layer ne $power_pin_layer} {
        lappend faults "the grid's pins are on $::settings::pin_layer, not $power_pin_layer"
    }
    if {$::settings::macro_halo < $macro_keepout} {
        lappend faults "rows come within $::settings::macro_halo um of the macros, under $macro_keepout um"
    }
    return $faults
}
