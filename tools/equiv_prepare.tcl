# ------------------------------------------------------------------
# equiv_prepare.tcl  Netlist copy and job file of the equivalence check
# ------------------------------------------------------------------

source flow/settings.tcl

# The placed netlist, and the check's folder whose in/ holds the reference and the hints
lassign $argv netlist folder

# ------------------------------------------------------------------
# Netlist without the scan outputs
# ------------------------------------------------------------------

# The reference ties scan_out low and the layout will drive it from the chains, so the port is compared
# nowhere: it becomes an inner wire of the copy.
set in   [open $netlist]
set text [read $in]
close $in

set header_end [string first ");" $text]
set header     [string range $text 0 $header_end]
set body       [string range $text $header_end+1 end]
regsub -all {\s*scan_out,} $header "" header
regsub {,(\s*)scan_out\)$} $header {\1)} header
regsub -line {^(\s*)output(\s+\[\d+:0\])?\s+scan_out;} $body {\1wire\2 scan_out;} body

set out [open $folder/in/net.v w]
puts -nonewline $out $header$body
close $out

# ------------------------------------------------------------------
# Job
# ------------------------------------------------------------------

set libraries [lmap file [concat $slow_libs $macro_libs] { string cat ' $file ' }]

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'apb_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 1800"
puts $job "threads: $::env(THREADS)"
close $job
