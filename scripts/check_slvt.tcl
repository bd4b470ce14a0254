# ------------------------------------------------------------------
# check_slvt.tcl  SLVT share of the standard cells in netlists
# ------------------------------------------------------------------

set slvt_limit 0.28

# Cells of each threshold flavour, by the suffix of the ASAP7 cell name.
proc count_flavours {file} {
    set counts [dict create L 0 R 0 SL 0]
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)\s} $line -> flavour]} {
            dict incr counts $flavour
        }
    }
    close $in
    return $counts
}

# 1 if the netlist keeps to the limit, 0 if not; the figures are printed either way.
proc check {file} {
    global slvt_limit
    set counts [count_flavours $file]
    set total  [tcl::mathop::+ {*}[dict values $counts]]
    if {!$total} {
        puts "$file: no ASAP7 cell found"
        return 0
    }
    set share [expr {double([dict get $counts SL]) / $total}]
    set ok    [expr {$share <= $slvt_limit}]
    puts [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%) %s" $file $total \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] \
        [expr {100 * $slvt_limit}] [expr {$ok ? "pass" : "FAIL"}]]
    return $ok
}

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

if {[lindex $argv 0] eq "--self-test"} {
    set cases [file join [file dirname [info script]] .. tests cases slvt]
    set expected {at_limit.v 1 over_limit.v 0}
    foreach {name want} $expected {
        if {[check [file join $cases $name]] != $want} {
            puts "self-test: $name gave the wrong verdict"
            exit 1
        }
    }
    puts "self-test: both cases judged as expected"
    exit 0
}

set ok 1
foreach file $argv {
    set ok [expr {[check $file] && $ok}]
}
exit [expr {!$ok}]
