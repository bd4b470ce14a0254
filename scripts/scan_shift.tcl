# ------------------------------------------------------------------
# scan_shift.tcl  Judge of the scan shift simulation
# ------------------------------------------------------------------

set max_chain_length 1000

# Bits that a delay must match at least, so that a frozen or unrelated output never passes by chance
set min_compared 256

proc fail {text} {
    puts "scan-shift: FAIL $text"
    exit 1
}

proc read_lines {file what} {
    if {![file readable $file]} { fail "$what $file is missing" }
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    return $lines
}

# ------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------

# {index {clock length out_parity flops}}, every line read or refused
proc read_chains {file} {
    set chains {}
    set number 0
    set current ""
    foreach line [read_lines $file "chain list"] {
        incr number
        if {[regexp {^#} $line]} continue
        if {[regexp {^chain (\d+) (\w+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] ([01])$} $line -> index clock length in out parity]} {
            if {$in != $index || $out != $index} { fail "chain $index runs from scan_in\[$in\] to scan_out\[$out\]" }
            if {[dict exists $chains $index]} { fail "chain $index is listed twice" }
            dict set chains $index [dict create clock $clock length $length parity $parity flops {}]
            set current $index
        } elseif {[regexp {^flop (\d+) (\d+) ([01]) (\S+)$} $line -> index position parity name]} {
            if {$index ne $current} { fail "line $number of $file lists a flip-flop of chain $index under chain $current" }
            set flops [dict get $chains $index flops]
            if {$position != [llength $flops]} { fail "line $number of $file gives position $position, not [llength $flops]" }
            dict set chains $index flops [lappend flops $name]
        } else {
            fail "line $number of $file can't be read: $line"
        }
    }
    if {![dict size $chains]} { fail "chain list $file holds no chain" }
    return $chains
}

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Scan flip-flop instances and the width of scan_in
proc read_netlist {file} {
    set lines [read_lines $file netlist]
    set flops {}
    set width ""
    foreach line $lines {
        if {[regexp {^\s*(SDF\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} {
            dict set flops $name $cell
        } elseif {[regexp {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $line -> top]} {
            set width [expr {$top + 1}]
        }
    }
    if {$width eq ""} { fail "netlist $file has no scan_in bus" }
    if {![dict size $flops]} { fail "netlist $file holds no scan flip-flop" }
    list $flops $width
}

# ------------------------------------------------------------------
# Simulation report
# ------------------------------------------------------------------

# {clock {chain {in BITS out BITS}}}
proc read_report {file} {
    set streams {}
    set ended 0
    set number 0
    foreach line [read_lines $file report] {
        incr number
        if {[regexp {^scan-shift clock (\w+) chain (\d+) (in|out) ([01xz]+)$} $line -> clock chain side bits]} {
            dict set streams $clock $chain $side $bits
        } elseif {$line eq "scan-shift end"} {
            set ended 1
        } else {
            fail "line $number of $file can't be read: [string range $line 0 80]"
        }
    }
    if {!$ended} { fail "the simulation did not reach its end" }
    return $streams
}

# The smallest delay and polarity at which out repeats in, as {delay parity}, or {} for none.
proc measure {in out} {
    global min_compared
    set cycles [string length $in]
    if {[string length $out] != $cycles} { return {} }
    set inverted [string map {0 1 1 0} $in]
    for {set delay 0} {$delay <= $cycles - $min_compared} {incr delay} {
        set seen [string range $out $delay end]
        set sent [string range $in 0 end-$delay]
        if {$seen eq $sent} { return [list $delay 0] }
        if {$seen eq [string range $inverted 0 end-$delay]} { return [list $delay 1] }
    }
    return {}
}

# ------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------

proc judge {chain_file report_file netlist_file} {
    global max_chain_length
    set chains [read_chains $chain_file]
    lassign [read_netlist $netlist_file] netlist_flops width
    set streams [read_report $report_file]
    set clocks [dict keys $streams]
    set faults {}

    # Chains against the netlist
    set ports {}
    for {set i 0} {$i < $width} {incr i} { lappend ports $i }
    if {[lsort -integer [dict keys $chains]] ne $ports} {
        lappend faults "chains [lsort -integer [dict keys $chains]] do not match the $width scan_in ports"
    }
    set listed {}
    dict for {index chain} $chains {
        foreach name [dict get $chain flops] {
            if {[dict exists $listed $name]} { lappend faults "$name stands in chains [dict get $listed $name] and $index" }
            dict set listed $name $index
            if {![dict exists $netlist_flops $name]} { lappend faults "$name of chain $index is no scan flip-flop of the netlist" }
        }
    }
    set missing 0
    dict for {name cell} $netlist_flops {
        if {![dict exists $listed $name]} { incr missing }
    }
    if {$missing} { lappend faults "$missing scan flip-flops of the netlist are in no chain" }

    # Shift results
    puts "scan-shift: [dict size $netlist_flops] scan flip-flops in [dict size $chains] chains, shifted with one clock running at a time"
    puts [format "  %5s %-8s %7s %7s %7s %7s  %s" chain clock length shifted parity found "other clocks"]
    dict for {index chain} $chains {
        set clock  [dict get $chain clock]
        set length [dict get $chain length]
        set parity [dict get $chain parity]
        if {$length != [llength [dict get $chain flops]]} {
            lappend faults "chain $index is given $length flip-flops and lists [llength [dict get $chain flops]]"
        }
        if {$length > $max_chain_length} { lappend faults "chain $index holds $length flip-flops, over $max_chain_length" }
        if {$clock ni $clocks} {
            lappend faults "chain $index is clocked by $clock, which the simulation did not run"
            continue
        }
        set found {}
        set others {}
        foreach other $clocks {
            if {![dict exists $streams $other $index in] || ![dict exists $streams $other $index out]} {
                lappend faults "chain $index has no streams with $other running"
                continue
            }
            set result [measure [dict get $streams $other $index in] [dict get $streams $other $index out]]
            if {$other eq $clock} {
                set found $result
            } elseif {[llength $result]} {
                lappend others "$other shifts it by [lindex $result 0]"
                lappend faults "chain $index also shifts on $other"
            }
        }
        if {![llength $found]} {
            lappend faults "chain $index does not return its stream on $clock"
            lassign {none -} shifted seen
        } else {
            lassign $found shifted seen
            if {$shifted != $length} { lappend faults "chain $index shifts by $shifted, not its $length flip-flops" }
            if {$seen != $parity} { lappend faults "chain $index returns its stream with parity $seen, not $parity" }
        }
        puts [format "  %5d %-8s %7d %7s %7d %7s  %s" $index $clock $length $shifted $parity $seen \
            [expr {[llength $others] ? [join $others ", "] : "frozen"}]]
    }

    if {[llength $faults]} { fail "[join [lrange $faults 0 9] "; "][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]" }
    puts "scan-shift: PASS"
}

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

# Damaged copies of a good report and chain list must each be refused.
proc self_test {chain_file report_file netlist_file folder} {
    foreach file [list $chain_file $report_file] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    set in [open $report_file]
    set report [read $in]
    close $in
    set in [open $chain_file]
    set list [read $in]
    close $in

    if {![regexp -line {^(chain 0 \w+ )(\d+)( \S+ \S+ )([01])$} $list line head length middle parity]} {
        fail "chain list $chain_file has no chain 0"
    }
    set longer  "$head[expr {$length + 1}]$middle$parity"
    set flipped "$head$length$middle[expr {1 - $parity}]"
    set cases [dict create \
        missing   [list report ""] \
        unparsed  [list report "${report}scan-shift clock clk chain 0 out 01?1\n"] \
        truncated [list report [regsub -line {^scan-shift end\n?} $report ""]] \
        longer    [list chains [string map [list $line $longer] $list]] \
        parity    [list chains [string map [list $line $flipped] $list]] \
    ]

    set script [info script]
    set refused 0
    dict for {name case} $cases {
        lassign $case kind text
        set file $folder/self_test_$name.txt
        file delete $file
        if {$name ne "missing"} {
            set out [open $file w]
            puts -nonewline $out $text
            close $out
        }
        set arguments [expr {$kind eq "report" ? [list $chain_file $file] : [list $file $report_file]}]
        if {[catch {exec tclsh $script {*}$arguments $netlist_file} result]} {
            set reason [lsearch -inline [split $result \n] "scan-shift: FAIL*"]
            puts "self-test $name: refused ([string range $reason 17 end])"
            incr refused
        } else {
            puts "self-test $name: accepted a damaged input"
        }
    }
    if {$refused != [dict size $cases]} { fail "self-test: [expr {[dict size $cases] - $refused}] damaged inputs passed" }
    puts "scan-shift self-test: PASS"
}

# ------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------

# A copy of the netlist in which the seventh flip-flop of chain 0 takes the sixth one's scan input, so the
# chain is one shorter and inverted.
proc plant {chain_file netlist_file planted_file} {
    set flops [dict get [read_chains $chain_file] 0 flops]
    set in [open $netlist_file]
    set text [read $in]
    close $in

    set connections {}
    foreach position {5 6} {
        set name [lindex $flops $position]
        set start [string first "\\$name " $text]
        if {$start < 0} { set start [string first " $name (" $text] }
        if {$start < 0} { fail "plant: $name is not in $netlist_file" }
        if {![regexp -start $start -indices {\.SI\(([^)]*)\)} $text -> range]} { fail "plant: $name has no SI pin" }
        lappend connections $range
    }
    lassign $connections source target
    set net [string range $text {*}$source]
    set text [string replace $text {*}$target $net]

    file mkdir [file dirname $planted_file]
    set out [open $planted_file w]
    puts -nonewline $out $text
    close $out
    puts "scan-shift: [lindex $flops 6] takes the scan input of [lindex $flops 5] in $planted_file"
}

if {[lindex $argv 0] eq "--plant"} {
    lassign $argv -> chain_file netlist_file planted_file
    plant $chain_file $netlist_file $planted_file
} elseif {[lindex $argv 0] eq "--self-test"} {
    lassign $argv -> chain_file report_file netlist_file folder
    self_test $chain_file $report_file $netlist_file $folder
} else {
    lassign $argv chain_file report_file netlist_file
    judge $chain_file $report_file $netlist_file
}
