# ------------------------------------------------------------------
# load.tcl  Reading and saving the design between stages
# ------------------------------------------------------------------

source flow/settings.tcl
source scripts/floorplan_rules.tcl

set flow_dir $::env(FLOW_DIR)
# Stage reports go here; a clean build has no such folder until a stage makes it.
file mkdir $flow_dir/reports

# ------------------------------------------------------------------
# Libraries and constraints
# ------------------------------------------------------------------

# The slow corner alone, or several corners by name (slow, fast). The SRAMs have a typical view only, which
# serves every corner.
proc read_timing_libraries {{corners slow}} {
    global macro_libs
    if {[llength $corners] == 1} {
        upvar #0 [lindex $corners 0]_libs libs
        foreach file [concat $libs $macro_libs] {
            read_liberty $file
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        upvar #0 ${corner}_libs libs
        foreach file [concat $libs $macro_libs] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_physical_libraries {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

# An input port that drives nothing is listed as unconstrained once its delay counts from a register's clock
# pin, but no path starts there.
proc unread_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    expr {$net eq "NULL" || ![llength [$net getITerms]]}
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
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set names [lmap name [regexp -all -inline -line {^\s+\S+$} $text] { string trim $name }]
    if {[regexp {There are (\d+) unconstrained} $text -> count] && $count != [llength $names]} {
        error "unconstrained endpoints: $count reported, [llength $names] listed: $text"
    }
    set open {}
    foreach name $names {
        if {![unread_input $name]} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "[llength $open] unconstrained endpoints, such as [lrange $open 0 9]"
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

proc open_stage {name {corners slow}} {
    global flow_dir
    read_timing_libraries $corners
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
