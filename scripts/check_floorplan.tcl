# ------------------------------------------------------------------
# check_floorplan.tcl  A layout held to the floorplan and scan targets
# ------------------------------------------------------------------

source flow/settings.tcl
source scripts/floorplan_rules.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(DEF)

set block [ord::get_db_block]
set rules $::env(RULES)

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

proc first_cell {block} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![is_tap $master] && ![$master isSequential]} {
            return $inst
        }
    }
}

proc first_bank {block} {
    foreach inst [block_macros $block] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            return $inst
        }
    }
}

proc plant {block fault} {
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    switch $fault {
        outline {
            $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 5}] [$die yMax]]
            return outline
        }
        utilization {
            $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 9 / 10}]]
            return utilization
        }
        macros {
            set bank [first_bank $block]
            $bank setPlacementStatus PLACED
            $bank setOrient R180
            return macros
        }
        keepouts {
            set bank [[first_bank $block] getBBox]
            [first_cell $block] setLocation [expr {[$bank xMax] + 200}] [expr {[$bank yMin] + 5000}]
            return keepouts
        }
        band {
            odb::dbRegion_destroy [$block findRegion network_band]
            return band
        }
        pins {
            set bterm [$block findBTerm win_valid]
            set bpin  [lindex [$bterm getBPins] 0]
            set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            set x [expr {[$die xMin] + [$die dx] / 2}]
            odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + 24}] [expr {[$die yMin] + 200}]
            $bpin setPlacementStatus PLACED
            return pins
        }
        layers {
            set net   [[lindex [[first_cell $block] getITerms] 0] getNet]
            set wire  [odb::dbWire_create $net]
            set coder [odb::dbWireEncoder]
            $coder begin $wire
            $coder newPath [[$block getTech] findLayer M8] ROUTED
            $coder addPoint [$core xMin] [$core yMin]
            $coder addPoint [expr {[$core xMin] + 5000}] [$core yMin]
            $coder end
            return layers
        }
        scan {
            foreach inst [$block getInsts] {
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    [$inst findITerm SE] disconnect
                    return scan
                }
            }
        }
        settings {
            set ::settings_override {set signal_layers M2-M8}
            return settings
        }
    }
    error "unknown fault $fault"
}

# A planted fault passes the run only if its rule reports it.
set planted ""
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    set planted [plant $block $::env(FAULT)]
}

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

set failed {}
foreach rule $rules {
    set faults [rule_$rule $block]
    if {[llength $faults]} {
        lappend failed $rule
    }
    puts [format "%-12s %s" $rule [expr {[llength $faults] ? "FAIL ([llength $faults])" : "pass"}]]
    foreach fault [lrange $faults 0 9] {
        puts "    $fault"
    }
    if {[llength $faults] > 10} {
        puts "    and [expr {[llength $faults] - 10}] more"
    }
}

if {$planted ne ""} {
    if {$planted ni $failed} {
        puts "self-test: the planted $planted fault was not reported"
        exit 1
    }
    puts "self-test: the planted $planted fault was reported"
    exit 0
}

puts [format "utilization  %.2f%% (cells and macros over the core)" [expr {100 * [utilization $block]}]]
exit [expr {[llength $failed] > 0}]
