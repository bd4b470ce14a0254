# ------------------------------------------------------------------
# global_route.tcl  Global route, congestion report and repair on its wires
# ------------------------------------------------------------------

source flow/load.tcl
source_settings place
source_settings cts
source_settings route
source_settings floorplan
source flow/scan_chains.tcl
source flow/stage_report.tcl

set ::clock_tree_built 1
open_stage cts $corners

set block   [ord::get_db_block]
set reports $flow_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ------------------------------------------------------------------
# Network band congestion
# ------------------------------------------------------------------

# The router gives overflow per layer for the whole die, and each overflowing gcell edge with its place and
# direction but no layer. The band's overflow on a layer is at most the die's, so the report gives both and
# the edges that lie in the band.
proc layer_table {text} {
    set table {}
    foreach line [split $text \n] {
        if {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
                -> layer resource demand usage horizontal vertical total]} {
            dict set table $layer [list $resource $demand $usage $total]
        }
    }
    if {![dict size $table]} {
        error "the global route printed no congestion table"
    }
    return $table
}

# The router writes the file of edges only where some overflow.
proc overflow_edges {file} {
    set edges {}
    if {![file exists $file]} {
        return $edges
    }
    set in [open $file]
    set direction ""
    set overflow 0
    while {[gets $in line] >= 0} {
        regexp {violation type: (\S+) congestion} $line -> direction
        regexp {congestion:(\d+)} $line -> overflow
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend edges [list $direction $overflow $x0 $y0 $x1 $y1]
        }
    }
    close $in
    return $edges
}

# A full global route, its congestion in the band written to reports/NAME.rpt. Detailed routing starts only
# from a route without overflow, so any stops the stage.
proc route_and_report {name} {
    global reports network_band_name
    set block [ord::get_db_block]
    file delete $reports/congestion.rpt
    with_output_to_variable route_log {
        global_route -congestion_report_file $reports/congestion.rpt -verbose
    }
    puts $route_log

    set table [layer_table $route_log]
    set edges [overflow_edges $reports/congestion.rpt]
    set band  [lindex [[$block findRegion $network_band_name] getBoundaries] 0]
    lassign [lmap dbu [list [$band xMin] [$band yMin] [$band xMax] [$band yMax]] { ord::dbu_to_microns $dbu }] \
        band_x0 band_y0 band_x1 band_y1
    set in_band {}
    foreach edge $edges {
        lassign $edge direction overflow x0 y0 x1 y1
        if {$x1 > $band_x0 && $x0 < $band_x1 && $y1 > $band_y0 && $y0 < $band_y1} {
            lappend in_band $edge
        }
    }

    set out [open $reports/$name.rpt w]
    puts $out [format "Global-route congestion of %s, (%.2f, %.2f) to (%.2f, %.2f) um" \
        $network_band_name $band_x0 $band_y0 $band_x1 $band_y1]
    puts $out ""
    puts $out [format "%-6s %10s %10s %8s %14s %14s" Layer Resource Demand Usage "Die overflow" "Band overflow"]
    set total 0
    dict for {layer row} $table {
        lassign $row resource demand usage overflow
        if {$layer eq "M1"} continue
        set band_overflow [expr {$overflow ? "at most $overflow" : 0}]
        puts $out [format "%-6s %10d %10d %7.2f%% %14d %14s" $layer $resource $demand $usage $overflow $band_overflow]
        incr total $overflow
    }
    puts $out ""
    puts $out "Overflowing gcell edges over the die: [llength $edges], in the band: [llength $in_band]"
    foreach edge $in_band {
        lassign $edge direction overflow x0 y0 x1 y1
        puts $out [format "  %-10s overflow %d at (%.2f, %.2f) to (%.2f, %.2f)" $direction $overflow $x0 $y0 $x1 $y1]
    }
    close $out

    set in [open $reports/$name.rpt]
    puts [read $in]
    close $in
    if {$total || [llength $edges]} {
        error "global route overflow: $total tracks by layer, [llength $edges] gcell edges, [llength $in_band] in $network_band_name"
    }
}

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

route_and_report network_band_congestion_first

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
report_stage global_route_built $corners

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect
check_supplies $block

# The repaired design is routed afresh, and the detailed router follows this route.
route_and_report network_band_congestion
estimate_parasitics -global_routing
report_stage global_route $corners

save_stage global_route
