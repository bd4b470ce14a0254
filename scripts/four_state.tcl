# ------------------------------------------------------------------
# four_state.tcl  Judge of the four-state reset simulation
# ------------------------------------------------------------------

proc fail {text} {
    puts "four-state: FAIL $text"
    exit 1
}

# ------------------------------------------------------------------
# Single-bit outputs of the top
# ------------------------------------------------------------------

proc single_bit_outputs {file} {
    if {![file readable $file]} { fail "top file $file is missing" }
    set in [open $file]
    set text [read $in]
    close $in
    set names {}
    foreach {line range name} [regexp -all -inline -line \
            {^\s*output\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*([A-Za-z_][A-Za-z0-9_]*)} $text] {
        if {$range eq ""} { lappend names $name }
    }
    if {![llength $names]} { fail "no single-bit output found in $file" }
    return $names
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Every line must take one of these forms, or the report is refused.
proc read_report {file} {
    if {![file readable $file]} { fail "report $file is missing" }
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in

    set records {}
    set unknown {}
    set timeouts {}
    set ended 0
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^four-state (control|data) (\w+) (\w+) cycles (\d+) unknown (\d+)$} $line -> kind name clock cycles count]} {
            dict set records $name [list $kind $clock $cycles $count]
        } elseif {[regexp {^four-state unknown (\w+) at ([0-9.]+) ns value (\S+)$} $line -> name time value]} {
            dict lappend unknown $name "$time ns ($value)"
        } elseif {[regexp {^four-state timeout (.+)$} $line -> what]} {
            lappend timeouts $what
        } elseif {[regexp {^four-state (step|note) .+$} $line]} {
        } elseif {$line eq "four-state end"} {
            set ended 1
        } else {
            fail "line $number of $file can't be read: $line"
        }
    }
    if {!$ended} { fail "the simulation did not reach its end" }
    list $records $unknown $timeouts
}

# ------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------

proc judge {report top_file} {
    set outputs [single_bit_outputs $top_file]
    lassign [read_report $report] records unknown timeouts

    set faults {}
    foreach name $outputs {
        if {![dict exists $records $name]} {
            lappend faults "single-bit output $name has no record"
            continue
        }
        lassign [dict get $records $name] kind clock cycles count
        if {$kind ne "control"} { lappend faults "single-bit output $name is recorded as $kind" }
    }
    foreach what $timeouts { lappend faults "stimulus timed out: $what" }

    puts "four-state: control outputs, judged from the third clock edge of each reset on"
    puts [format "  %-12s %-8s %8s %8s  %s" output clock cycles unknown first]
    dict for {name record} $records {
        lassign $record kind clock cycles count
        if {$kind ne "control"} continue
        set first [expr {[dict exists $unknown $name] ? [lindex [dict get $unknown $name] 0] : ""}]
        puts [format "  %-12s %-8s %8d %8d  %s" $name $clock $cycles $count $first]
        if {$cycles == 0} { lappend faults "$name was never sampled" }
        if {$count > 0} { lappend faults "$name unknown in $count of $cycles cycles" }
    }
    puts "four-state: data outputs, reported only"
    dict for {name record} $records {
        lassign $record kind clock cycles count
        if {$kind ne "data"} continue
        puts [format "  %-12s %-8s %8d %8d" $name $clock $cycles $count]
    }

    if {[llength $faults]} { fail [join $faults "; "] }
    puts "four-state: PASS"
}

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

# Damaged copies of a good report must each be refused.
proc self_test {report top_file folder} {
    if {![file readable $report]} { fail "report $report is missing" }
    set in [open $report]
    set good [read $in]
    close $in

    set cases [dict create \
        missing   "" \
        unparsed  "${good}four-state control win_ready clk cycles many unknown 0\n" \
        truncated [regsub -line {^four-state end\n?} $good ""] \
        unknown   [regsub -line {^four-state control win_ready clk cycles (\d+) unknown 0$} $good \
                       {four-state control win_ready clk cycles \1 unknown 1}] \
        dropped   [regsub -line -all {^four-state control res_valid .*\n} $good ""] \
    ]
    set script [info script]
    set refused 0
    dict for {name text} $cases {
        set file $folder/self_test_$name.txt
        file delete $file
        if {$name ne "missing"} {
            set out [open $file w]
            puts -nonewline $out $text
            close $out
        }
        if {[catch {exec tclsh $script $file $top_file} result]} {
            set reason [lsearch -inline [split $result \n] "four-state: FAIL*"]
            puts "self-test $name: refused ([string range $reason 17 end])"
            incr refused
        } else {
            puts "self-test $name: accepted a damaged report"
        }
    }
    if {$refused != [dict size $cases]} { fail "self-test: [expr {[dict size $cases] - $refused}] damaged reports passed" }
    puts "four-state self-test: PASS"
}

if {[lindex $argv 0] eq "--self-test"} {
    lassign $argv -> report top_file folder
    self_test $report $top_file $folder
} else {
    lassign $argv report top_file
    judge $report $top_file
}
