# ------------------------------------------------------------------
# view_timing.tcl  Port slack of the routed block or its model
# ------------------------------------------------------------------

source flow/settings.tcl
source_settings cts

# routed: the final database with each corner's SPEF, both corners and the routed stages' constraints in one
# session, as the finish stage has them. model: one instance of the Liberty model of one corner, with the
# budgets of func.sdc on the top's ports.
set side     $::env(VIEW_SIDE)
set result   $::env(VIEW_RESULT)
set flow_dir $::env(FLOW_DIR)

file delete $result
set out [open $result w]

proc say {text} {
    global out
    puts $out $text
    flush $out
}

proc fail {text} {
    global side
    say "fail $text"
    puts "view-timing $side: FAIL $text"
    exit 1
}

# The grade's core period (ps), as the functional constraints take it
set core_period $::env(CORE_PERIOD)
set scan_budget [expr {round($core_period / 5.0)}]

# Port groups: name, clock, ports, and the budget outside in and out (ps), as func.sdc sets them
set budgets [subst -nocommands {
    window clk     {win_*}  470  470
    block  clk     {cur_*}  330  330
    result clk     {res_*}  400  400
    apb    apb_clk {apb_p*} 2000 2000
    scan   clk     {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                    scan_in[8] scan_in[9] scan_in[10]
                    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                    scan_out[7] scan_out[8] scan_out[9] scan_out[10]} $scan_budget $scan_budget
    scan   apb_clk {scan_in[11] scan_out[11]} $scan_budget $scan_budget
}]

# ------------------------------------------------------------------
# Worst path of one port
# ------------------------------------------------------------------

# {slack credit reference} of the worst path from an input or to an output, or "none" where no path is timed.
# The credit is the common clock pessimism that the path gets back, and the reference the clock time that the
# external delay counts from, without the credit, the edge or the uncertainty.
proc port_path {port direction kind scene} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text {
        report_checks $from [get_ports $port] -path_delay $kind {*}$scene_option -format full_clock_expanded \
            -digits 3
    }
    if {[regexp {No paths found} $text]} {
        return none
    }
    set number {(-?[0-9]+\.[0-9]+)}
    set line [expr {$direction eq "input" ? "input external delay" : "output external delay"}]
    if {![regexp -line "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)\\s*\$" $text -> slack]} {
        fail "no slack read for $port ($kind)"
    }
    if {![regexp -line "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $text -> credit]} {
        fail "no common clock pessimism read for $port ($kind)"
    }
    if {![regexp -line "^\\s*$number\\s+$number\\s+clock uncertainty" $text -> uncertainty]} {
        fail "no clock uncertainty read for $port ($kind)"
    }
    if {![regexp -line "^\\s*$number\\s+$number\\s+\[v^\]?\\s*$line" $text -> delay time]} {
        fail "no $line read for $port ($kind)"
    }
    set edges [regexp -all -inline -line "^\\s*$number\\s+$number\\s+clock \\S+ \\((?:rise|fall) edge\\)" $text]
    set edge [lindex $edges end]

    set credit [expr {abs($credit)}]
    set base [expr {$time - $delay}]
    if {$direction eq "input"} {
        set reference $base
    } elseif {$kind eq "max"} {
        set reference [expr {$base - $edge - $uncertainty - $credit}]
    } else {
        set reference [expr {$base - $uncertainty + $credit}]
    }
    list $slack $credit $reference
}

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -unique $names
}

# slack CORNER GROUP PORT SETUP SETUP_CREDIT HOLD HOLD_CREDIT DIRECTION
proc report_ports {corner scene} {
    global budgets references
    foreach {group clock patterns in_budget out_budget} $budgets {
        foreach port [ports_of $patterns] {
            set direction [get_property [get_ports $port] direction]
            set fields {}
            foreach kind {max min} {
                set path [port_path $port $direction $kind $scene]
                if {$path eq "none"} {
                    lappend fields none 0
                    continue
                }
                lassign $path slack credit reference
                lappend fields $slack $credit
                dict lappend references [list $corner $clock $direction $kind] $reference
            }
            say [format "slack %s %s %s %s %s %s %s %s" $corner $group $port {*}$fields $direction]
        }
    }
}

# ------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------

if {$side eq "routed"} {
    source flow/load.tcl
    set ::clock_tree_built 1
    if {![file readable $flow_dir/final.odb]} { fail "database $flow_dir/final.odb is missing" }
    read_timing_libraries $corners
    read_db $flow_dir/final.odb
    read_constraints
    foreach corner $corners {
        set spef $flow_dir/final/$top.$corner.spef
        if {![file readable $spef]} { fail "SPEF $spef is missing" }
        read_spef -corner $corner $spef
    }

    # Every port of a clock must count from the same clock time, since all share one reference register.
    set references {}
    foreach corner $corners {
        report_ports $corner $corner
    }
    dict for {key times} $references {
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        if {$high - $low > 0.01} {
            fail "clock times of $key spread from $low to $high ps"
        }
        say [format "reference %s %s %s %s %.3f" {*}$key $low]
    }
    say "done"
    close $out
    exit 0
}

# ------------------------------------------------------------------
# Liberty model in a top of one instance
# ------------------------------------------------------------------

if {$side ne "model"} { fail "VIEW_SIDE must be routed or model" }
set corner    $::env(VIEW_CORNER)
set model     $::env(VIEW_LIBERTY)
set wrapper   $::env(VIEW_WRAPPER)
set reference $::env(VIEW_REFERENCE)
foreach file [list $model $wrapper $reference] {
    if {![file readable $file]} { fail "$file is missing" }
}

foreach file [set ${corner}_libs] {
    read_liberty $file
}
read_liberty $model
read_verilog $wrapper
link_design ${top}_top

# Clock times of the routed block at this corner
set in [open $reference]
set times {}
foreach line [split [read $in] \n] {
    if {[regexp {^reference (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> at clock direction kind time] && $at eq $corner} {
        dict set times $clock $direction $kind $time
    }
}
close $in
if {![dict size $times]} { fail "no clock times for $corner in $reference" }

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load 5 [all_outputs]

# The model's setup and hold arcs carry the block's derates, and its clock-to-output arcs are nominal, so the
# top's own 5% derates bring those to the routed figures, as at an integrating top.
set_timing_derate -early 0.95
set_timing_derate -late  1.05

foreach {group clock patterns in_budget out_budget} $budgets {
    foreach port [ports_of $patterns] {
        set direction [get_property [get_ports $port] direction]
        foreach kind {max min} {
            if {![dict exists $times $clock $direction $kind]} continue
            set time [dict get $times $clock $direction $kind]
            set budget [expr {$kind eq "min" ? 0 : ($direction eq "input" ? $in_budget : $out_budget)}]
            if {$direction eq "input"} {
                set_input_delay -clock $clock -$kind [expr {$budget + $time}] [get_ports $port]
            } else {
                set_output_delay -clock $clock -$kind [expr {$budget - $time}] [get_ports $port]
            }
        }
    }
}

set references {}
report_ports $corner ""
say "done"
close $out
exit 0
