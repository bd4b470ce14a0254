# ------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of balsa_me
# ------------------------------------------------------------------

source flow/load.tcl
source flow/settings/place.tcl
source scripts/floorplan_rules.tcl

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

set faults [rule_macros $block]
if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
}

# Buffers from repair and placement get their supply pins here, and none may be left open.
global_connect
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open [$iterm getName]
        }
    }
}
if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
}

save_stage global_place
