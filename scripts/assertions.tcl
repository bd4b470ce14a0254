# ------------------------------------------------------------------
# assertions.tcl  Verdict of the bench runs with bound assertions
# ------------------------------------------------------------------

# Usage: tclsh scripts/assertions.tcl FOLDER RUN...
#        tclsh scripts/assertions.tcl --plant SAD_GROUP_FILE OUT_FILE
# Each run must exit 0, print the bench's pass line and the generation check's summary, and report no error.

# The planted fault gives the column groups' clock enable a reset value of 1, which the clock gate rule forbids.
if {[lindex $argv 0] eq "--plant"} {
    lassign [lrange $argv 1 end] source target
    set in [open $source]
    set text [read $in]
    close $in
    set count [regsub -all {clock_enable <= 1'b0;} $text {clock_enable <= 1'b1;} planted]
    if {$count != 1} {
        puts "assertions: FAIL the planted fault found $count reset assignments of clock_enable in $source, not 1"
        exit 1
    }
    file mkdir [file dirname $target]
    set out [open $target w]
    puts -nonewline $out $planted
    close $out
    exit 0
}

set folder [lindex $argv 0]
set runs   [lrange $argv 1 end]
if {![llength $runs]} {
    puts "assertions: FAIL no run is listed"
    exit 1
}

set failed 0
foreach run $runs {
    set log    $folder/$run.log
    set status $folder/$run.status
    if {![file readable $log] || ![file readable $status]} {
        puts "assertions: FAIL $run: no log or status"
        incr failed
        continue
    }
    set in [open $log]
    set text [read $in]
    close $in
    set in [open $status]
    set code [string trim [read $in]]
    close $in

    set rules [regexp -all -inline -line {(?:generation check|generation rule|clock gate rule|query centre rule):[^\n]*} $text]
    set errors [lsearch -all -inline -regexp $rules {rule:|lost step}]
    if {[llength $errors]} {
        puts "assertions: FAIL $run: [lindex $errors 0]"
        incr failed
    } elseif {$code ne "0"} {
        puts "assertions: FAIL $run: the simulator ended with status $code"
        incr failed
    } elseif {![regexp -line {^BENCH PASS$} $text]} {
        puts "assertions: FAIL $run: the bench printed no pass line"
        incr failed
    } elseif {![regexp -line {^generation check: \d+ discards[^\n]*} $text summary]} {
        puts "assertions: FAIL $run: the generation check printed no summary"
        incr failed
    } else {
        puts "assertions: $run: $summary"
    }
}

if {$failed} {
    puts "assertions: FAIL $failed of [llength $runs] runs"
    exit 1
}
puts "assertions: PASS [llength $runs] runs, no bound assertion failed"
