# ------------------------------------------------------------------
# detail_place.tcl  Legal placement and hand-off of the placed design
# ------------------------------------------------------------------

source flow/load.tcl
source_settings place

open_stage stitch

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring

# Legalizing moves cells, so slew and load limits are repaired once more on the legal placement.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

check_macros $block

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

save_stage placed
write_def     $flow_dir/placed.def
write_verilog -remove_cells [list $tap_cell] $flow_dir/placed.v
