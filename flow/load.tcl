# ------------------------------------------------------------------
# load.tcl  Reading and saving the design between stages
# ------------------------------------------------------------------

source flow/settings.tcl
source scripts/floorplan_rules.tcl

set flow_dir $::env(FLOW_DIR)

# ------------------------------------------------------------------
# Libraries and constraints
# ------------------------------------------------------------------

proc read_timing_libraries {} {
    global slow_libs macro_libs
    foreach file [concat $slow_libs $macro_libs] {
        read_liberty $file
    }
}

proc read_physical_libraries {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

# A constraint that names nothing and an endpoint that no constraint reaches both stop the stage. Wire values
# come from the kit, and settings of the layout tool's own from the file that the environment names.
proc read_constraints {} {
    global sdc_file rc_tcl dont_use
    with_output_to_variable text { read_sdc $sdc_file }
    puts -nonewline $text
    if {[regexp -line {^.*not found.*$} $text line]} {
        error "constraints name an object that the design lacks: $line"
    }
    with_output_to_variable text { set clean [check_setup -unconstrained_endpoints] }
    if {!$clean} {
        error "unconstrained endpoints: $text"
    }
    source $rc_tcl
    set_dont_use $dont_use
    if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
        uplevel #0 [list source $::env(LAYOUT_TOOL_SETTINGS)]
    }
}

# ------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------

# Macros off the core, off the grid, overlapping, turned or too near an edge stop the stage.
proc check_macros {block} {
    set faults [rule_macros $block]
    if {[llength $faults]} {
        error "illegal macro placement:\n[join $faults \n]"
    }
}

# So does a supply pin that no supply net reaches.
proc check_supplies {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$iterm getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
}

# ------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------

proc open_stage {name} {
    global flow_dir
    read_timing_libraries
    read_db $flow_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# The scan flip-flop that replaces a plain one of this cell, or "" for any other cell.
proc scan_twin {name} {
    global scan_twins
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> base flavour]} {
        return ""
    }
    if {![dict exists $scan_twins $base]} {
        return ""
    }
    return [dict get $scan_twins $base]$flavour
}
