# ------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of balsa_me
# ------------------------------------------------------------------

source flow/load.tcl
source flow/settings/place.tcl

open_stage pdn

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Each port that switches gets a buffer of its own at the pin.
buffer_ports

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_macros $block

# Buffers from repair and placement get their supply pins here.
global_connect
check_supplies $block

save_stage global_place
