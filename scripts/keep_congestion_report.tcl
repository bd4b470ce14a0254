# ------------------------------------------------------------------
# keep_congestion_report.tcl  Copy of a layout's network-band congestion report for runs/
# ------------------------------------------------------------------
#
# tclsh scripts/keep_congestion_report.tcl REPORT DEF RECORDED_SHA WRITER ROUTE PRODUCT RUN OUT
#
# Writes OUT as the first line, which names the script that wrote REPORT, the route it reads, the product and its
# final DEF, the run and the commit of this checkout, followed by REPORT unchanged. It refuses a checkout with
# changes to committed files, since the commit would then not describe the layout, a final DEF whose SHA-256 does
# not begin with RECORDED_SHA, and a report that does not open with its title.

proc fail {text} {
    puts "keep-congestion-report: FAIL $text"
    exit 1
}

if {[llength $argv] != 8} {
    fail "give REPORT DEF RECORDED_SHA WRITER ROUTE PRODUCT RUN OUT, not: $argv"
}
lassign $argv report def recorded writer route product run out

if {![regexp {^R\d+$} $run]} { fail "the run is named Rnn, not '$run'" }
if {![regexp {^[0-9a-f]{8,64}$} $recorded]} { fail "the recorded SHA-256 '$recorded' is not a hex prefix" }
foreach file [list $report $def $writer] {
    if {![file isfile $file]} { fail "$file is missing" }
}

if {[catch {exec git status --porcelain --untracked-files=no} changes]} {
    fail "git status could not run: $changes"
}
if {$changes ne ""} { fail "the checkout has uncommitted changes:\n$changes" }
if {[catch {exec git rev-parse --short=7 HEAD} commit]} { fail "git rev-parse could not run: $commit" }

if {[catch {exec sha256sum $def} line] || ![regexp {^([0-9a-f]{64})\s} $line -> sha]} {
    fail "sha256sum could not read $def"
}
if {[string first $recorded $sha] != 0} {
    fail "$def has SHA-256 $sha, not the recorded $recorded…"
}

set in [open $report]
set text [read $in]
close $in
if {![string match "Global-route congestion of *" $text]} {
    fail "$report does not open with its title line"
}

set out_file [open $out w]
puts $out_file [format \
    "Written by %s in run %s (commit %s) for %s's final layout (final DEF SHA-256 %s…), from %s; kept by %s." \
    $writer $run $commit $product [string range $sha 0 19] $route scripts/keep_congestion_report.tcl]
puts -nonewline $out_file $text
close $out_file
puts "keep-congestion-report: wrote $out from $report ($product, $run, commit $commit)"
