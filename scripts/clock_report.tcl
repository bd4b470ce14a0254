# ------------------------------------------------------------------
# clock_report.tcl  Clock insertion delay, skew and port register offsets
# ------------------------------------------------------------------

source flow/settings.tcl

# Limits (ps)
set insertion_limit 350
set skew_limit      80
set offset_share    0.05
set offset_plan     35

# Ports of each clock whose registers must sit near the clock's mean arrival
set port_groups {
    clk     {win_* cur_* res_*}
    apb_clk {apb_p*}
}

set clock_gate_cells {ICG*}

set database $::env(CLOCK_DATABASE)
set corner   $::env(CLOCK_CORNER)
set report   $::env(CLOCK_REPORT)
set planted  [expr {[info exists ::env(CLOCK_PLANT)] && $::env(CLOCK_PLANT) ne ""}]

file delete $report
set out [open $report w]

proc say {text} {
    global out
    puts $text
    puts $out $text
    flush $out
}

proc fail {text} {
    global corner
    say "clock-report $corner: FAIL $text"
    exit 1
}

# ------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------

if {$corner ni {slow fast}} { fail "corner must be slow or fast" }
if {![file readable $database]} { fail "database $database is missing" }
foreach file [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $file
}
read_db $database

# Port budgets in the constraints count from the tree's mean arrival, which they find only once it stands.
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_tcl
# Settings and command names of the layout tool's own, where it differs from OpenROAD
foreach variable {LAYOUT_TOOL_SETTINGS LAYOUT_COMMANDS} {
    if {[info exists ::env($variable)]} {
        source $::env($variable)
    }
}
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} { fail "parasitics $::env(CLOCK_SPEF) are missing" }
    read_spef $::env(CLOCK_SPEF)
    set wires "extracted ($::env(CLOCK_SPEF))"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# ------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------

# The self-test gives the clock wire of the first port register of clk 200 ps.
if {$planted} {
    set pin [lindex [all_fanout -from [get_ports win_valid] -endpoints_only -flat] 0]
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
    set_assigned_delay -net -from $driver -to $clock_pin 200
    say "clock-report $corner: planted 200 ps before [get_full_name $clock_pin]"
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# {early late} of the rising clock at a sink (ps); a sink that the clock does not reach stops the report.
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) " $line -> early late]} {
            return [list $early $late]
        }
    }
    fail "no rising arrival of $clock at [get_full_name $pin]: [string trim $text]"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the SRAMs, which hang on clk. A pin without timing checks of its own, such as a write clock,
# is no register clock pin to the timer, so they are found on the instances.
proc macro_clock_pins {} {
    global macro_names
    set pins {}
    foreach name $macro_names {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name"] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock]} { lappend pins $pin }
            }
        }
    }
    if {![llength $pins]} { fail "no SRAM clock pin found" }
    return $pins
}

# {pin {kind cell early late}} over every sink of the clock; kind is register or macro.
proc clock_sinks {clock} {
    global macro_names clock_gate_cells
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set skip [expr {$cell in $macro_names}]
        foreach pattern $clock_gate_cells { if {[string match $pattern $cell]} { set skip 1 } }
        if {$skip} continue
        dict set sinks [get_full_name $pin] [list register [get_full_name [get_cells -of_objects $pin]] \
            {*}[rise_arrival $pin $clock]]
    }
    if {$clock eq "clk"} {
        foreach pin [macro_clock_pins] {
            dict set sinks [get_full_name $pin] [list macro [get_full_name [get_cells -of_objects $pin]] \
                {*}[rise_arrival $pin $clock]]
        }
    }
    if {![dict size $sinks]} { fail "$clock reaches no sink" }
    return $sinks
}

# ------------------------------------------------------------------
# Core clock tree
# ------------------------------------------------------------------

say "clock-report $corner: $database at the $corner corner, wires $wires"
say "clock-report $corner: arrivals of the rising edge; insertion is the late arrival, skew and offsets use the midpoint of early and late"

set faults {}
set sinks [clock_sinks clk]
set late  {}
set middle {}
set macro_pins 0
dict for {pin record} $sinks {
    lassign $record kind cell early arrival
    lappend late $arrival
    lappend middle [expr {($early + $arrival) / 2}]
    if {$kind eq "macro"} { incr macro_pins }
}

set insertion [tcl::mathfunc::max {*}$late]
set skew      [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
set earliest  [lindex [lsort -real $middle] 0]
set latest    [lindex [lsort -real $middle] end]

say [format "  %-24s %8s %8s" figure value limit]
say [format "  %-24s %8d %8s" "sinks of clk" [dict size $sinks] ""]
say [format "  %-24s %8d %8s" "  SRAM clock pins" $macro_pins ""]
say [format "  %-24s %8.1f %8d" "insertion delay (ps)" $insertion $insertion_limit]
say [format "  %-24s %8.1f %8d" "skew (ps)" $skew $skew_limit]
say [format "  %-24s %8.1f %8s" "earliest sink (ps)" $earliest ""]
say [format "  %-24s %8.1f %8s" "latest sink (ps)" $latest ""]
if {$insertion > $insertion_limit} { lappend faults [format "insertion delay %.1f ps over %d" $insertion $insertion_limit] }
if {$skew > $skew_limit} { lappend faults [format "skew %.1f ps over %d" $skew $skew_limit] }

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# The mean is taken over the registers alone, as the port budgets count it, and each register that a port of
# the clock reaches, or that reaches one, is held to a share of the period around it.
say [format "  %-9s %9s %9s %9s %9s %9s %9s" clock mean registers worst limit "over" "over plan"]
dict for {clock patterns} $port_groups {
    set clock_sinks [expr {$clock eq "clk" ? $sinks : [clock_sinks $clock]}]
    set times {}
    dict for {pin record} $clock_sinks {
        lassign $record kind cell early arrival
        if {$kind eq "register"} { dict set times $cell [list $pin [expr {($early + $arrival) / 2}]] }
    }
    set centre [mean [lmap {cell time} $times { lindex $time 1 }]]

    set inputs  [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} { fail "ports $patterns of $clock are missing" }
    set cells {}
    foreach pin [concat [all_fanout -from $inputs -endpoints_only -flat] [all_fanin -to $outputs -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set limit [expr {$offset_share * [get_property [get_clocks $clock] period]}]
    set worst 0.0
    set worst_pin ""
    set over 0
    set over_plan 0
    set counted 0
    foreach cell [dict keys $cells] {
        if {![dict exists $times $cell]} continue
        incr counted
        lassign [dict get $times $cell] pin time
        set offset [expr {$time - $centre}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin
        }
        if {abs($offset) > $limit} { incr over }
        if {$clock eq "clk" && abs($offset) > $offset_plan} { incr over_plan }
    }
    if {!$counted} { fail "no register of $clock lies on a path of $patterns" }
    say [format "  %-9s %9.1f %9d %9.1f %9.1f %9d %9s" $clock $centre $counted $worst $limit $over \
        [expr {$clock eq "clk" ? $over_plan : "-"}]]
    say "    worst $worst_pin"
    if {$over} { lappend faults [format "%d of %d port registers of %s lie over %.1f ps from its mean" $over $counted $clock $limit] }
}

if {[llength $faults]} { fail [join $faults "; "] }
say "clock-report $corner: PASS"
close $out
