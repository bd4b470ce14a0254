# ------------------------------------------------------------------
# check_congestion.tcl  Judge of the network-band congestion report
# ------------------------------------------------------------------

set required_layers {M2 M3 M4 M5 M6 M7}

proc fail {text} {
    puts "congestion: FAIL $text"
    exit 1
}

proc read_file {file} {
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}

proc write_file {file text} {
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Lines ahead of the title are free text (a committed copy opens with its provenance) and are skipped, but one
# that looks like a part of the report is refused, since the title would then not open the report.
proc read_report {file} {
    if {![file exists $file]} { error "report $file is missing" }
    set lines [split [string trimright [read_file $file] \n] \n]

    set title [lsearch -regexp $lines {^Global-route congestion of }]
    if {$title < 0} { error "the report has no title line" }
    set skipped 0
    foreach line [lrange $lines 0 $title-1] {
        if {[regexp {^(Layer\s|M\d+\s|Overflowing gcell edges)} $line]} {
            error "'$line' stands ahead of the title"
        }
        if {[string trim $line] ne ""} { incr skipped }
    }

    set title_form {^Global-route congestion of (\S+), \(([-\d.]+), ([-\d.]+)\) to \(([-\d.]+), ([-\d.]+)\) um$}
    set report [dict create skipped $skipped rows {} edges {}]
    set state title
    set number $title
    foreach line [lrange $lines $title end] {
        incr number
        switch -- $state {
            title {
                if {![regexp $title_form $line -> band x0 y0 x1 y1] || $x1 <= $x0 || $y1 <= $y0} {
                    error "line $number, the title, can't be read: $line"
                }
                dict set report band $band
                dict set report box [list $x0 $y0 $x1 $y1]
                set state header
            }
            header {
                if {$line eq ""} continue
                if {![regexp {^Layer\s+Resource\s+Demand\s+Usage\s+Die overflow\s+Band overflow$} $line]} {
                    error "line $number, where the table header belongs, can't be read: $line"
                }
                set state rows
            }
            rows {
                if {$line eq ""} {
                    set state count
                } elseif {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)%\s+(\d+)\s+(0|at most \d+)$} $line \
                        -> layer resource demand usage die band]} {
                    if {[dict exists $report rows $layer]} { error "line $number gives $layer a second row" }
                    dict set report rows $layer [list $resource $demand $usage $die $band]
                } else {
                    error "line $number of the layer table can't be read: $line"
                }
            }
            count {
                if {$line eq ""} continue
                if {![regexp {^Overflowing gcell edges over the die: (\d+), in the band: (\d+)$} $line \
                        -> die_edges band_edges]} {
                    error "line $number, where the count of overflowing gcell edges belongs, can't be read: $line"
                }
                dict set report die_edges $die_edges
                dict set report band_edges $band_edges
                set state edges
            }
            edges {
                if {[regexp {^\s+(\S+)\s+overflow (\d+) at \(([-\d.]+), ([-\d.]+)\) to \(([-\d.]+), ([-\d.]+)\)$} \
                        $line -> direction overflow x0 y0 x1 y1]} {
                    dict lappend report edges "$direction overflow $overflow at ($x0, $y0)"
                } else {
                    error "line $number, after the count of overflowing gcell edges, can't be read: $line"
                }
            }
        }
    }

    switch -- $state {
        title - header { error "the report ends before the layer table" }
        rows           { error "the report ends inside the layer table" }
        count          { error "the report ends before the count of overflowing gcell edges" }
    }
    return $report
}

# ------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------

proc judge {file} {
    global required_layers
    if {[catch { read_report $file } report]} { fail $report }

    set faults {}
    set rows [dict get $report rows]
    foreach layer $required_layers {
        if {![dict exists $rows $layer]} { lappend faults "no row for $layer" }
    }
    set usage {}
    dict for {layer row} $rows {
        lassign $row resource demand percent die band
        if {$die != 0} { lappend faults "die overflow $die on $layer" }
        if {$band ne "0"} { lappend faults "band overflow $band on $layer" }
        lappend usage "$layer $percent%"
    }
    set die_edges  [dict get $report die_edges]
    set band_edges [dict get $report band_edges]
    if {$die_edges != 0 || $band_edges != 0} {
        lappend faults "$die_edges overflowing gcell edges over the die, $band_edges in the band"
    }
    set listed [llength [dict get $report edges]]
    if {$listed != $band_edges} {
        lappend faults "$listed gcell edges listed in the band against a count of $band_edges"
    }
    if {[llength $faults]} { fail [join $faults "; "] }

    set skipped [dict get $report skipped]
    set note ""
    if {$skipped == 1} {
        set note "; 1 line of free text before the title skipped"
    } elseif {$skipped > 1} {
        set note "; $skipped lines of free text before the title skipped"
    }
    puts "congestion: PASS [dict get $report band], overflow 0 in the die and the band on\
        [join [dict keys $rows] " "], no overflowing gcell edge; usage [join $usage ", "]$note"
}

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

# Planted copies of a good report, each with the reason that it must be refused for
proc plant_cases {text} {
    set cases {}
    set plants {
        overflow {^(M4\s.*\s)0(\s+0)$}                               {\15\2}
                 "die overflow 5 on M4"
        band     {^(M6\s.*\s)0$}                                      {\1at most 3}
                 "band overflow at most 3 on M6"
        missing  {^M5\s.*\n}                                          {}
                 "no row for M5"
        edges    {^(Overflowing gcell edges over the die: )0(, .*)$}   {\12\2}
                 "2 overflowing gcell edges over the die"
        unparsed {^(M3\s.*)$}                                          "\\1\nM3.5 layer table note"
                 {line \d+ of the layer table can't be read: M3.5}
    }
    foreach {name pattern replacement reason} $plants {
        if {![regsub -line $pattern $text $replacement planted]} {
            fail "self-test: the $name fault can't be planted in the report"
        }
        lappend cases $name $planted $reason
    }

    set header [string first "\nLayer " $text]
    if {$header < 0} { fail "self-test: the report has no table header" }
    set cut [string first \n $text [string first "\nM3 " $text $header]+1]
    lappend cases truncated [string range $text 0 $cut] "ends inside the layer table"

    lappend cases untitled [string map {"Global-route congestion" "Detail-route congestion"} $text] "no title line"
    lappend cases missing_file "" "report .* is missing"
    lappend cases unchanged $text ""
    return $cases
}

proc self_test {report folder} {
    if {![file exists $report]} { fail "self-test: report $report is missing" }
    file mkdir $folder
    set script [file normalize [info script]]
    set good 0
    set cases [plant_cases [read_file $report]]
    foreach {name text reason} $cases {
        set file [file join $folder $name.rpt]
        file delete $file
        if {$name ne "missing_file"} { write_file $file $text }
        set failed [catch {exec [info nameofexecutable] $script $file 2>@1} output]
        set verdict [lsearch -inline [split $output \n] "congestion: *"]
        if {$reason eq ""} {
            if {$failed} {
                puts "self-test $name: refused ($verdict)"
            } else {
                puts "self-test $name: passes as it must"
                incr good
            }
        } elseif {!$failed} {
            puts "self-test $name: passed a planted fault"
        } elseif {![regexp -- $reason $verdict]} {
            puts "self-test $name: failed for another reason ($verdict)"
        } else {
            puts "self-test $name: refused ([string range $verdict 17 end])"
            incr good
        }
    }
    set count [expr {[llength $cases] / 3}]
    if {$good != $count} { fail "self-test: [expr {$count - $good}] of $count cases misjudged" }
    puts "congestion self-test: PASS"
}

if {[catch {
    if {[lindex $argv 0] eq "--self-test"} {
        if {[llength $argv] != 3} { fail "usage: check_congestion.tcl --self-test REPORT WORKDIR" }
        self_test [lindex $argv 1] [lindex $argv 2]
    } else {
        if {[llength $argv] != 1} { fail "usage: check_congestion.tcl REPORT" }
        judge [lindex $argv 0]
    }
} message]} {
    fail "the check stopped: $message"
}
