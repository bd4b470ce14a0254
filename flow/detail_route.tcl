# ------------------------------------------------------------------
# detail_route.tcl  Detailed route and antenna check of balsa_me
# ------------------------------------------------------------------

source flow/load.tcl
source_settings place
source_settings cts
source_settings route

set ::clock_tree_built 1
open_stage global_route $corners

set reports $flow_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

proc router_violations {file} {
    if {![file exists $file]} {
        error "the router wrote no report of violations"
    }
    set in [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $count
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The router cures antenna faults at the end of its route. What is left is bridged on the upper layers and
# routed again, once.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} {
    detailed_route -bridge_antennas -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations
    set antennas [check_antennas -report_file $reports/antenna.rpt]
}

set violations [router_violations $reports/route_drc.rpt]
set out [open $reports/route.txt w]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
close $out
puts "Route: $violations router violations, $antennas antenna violations"

save_stage routed
