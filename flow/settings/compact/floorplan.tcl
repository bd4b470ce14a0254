# ------------------------------------------------------------------
# floorplan.tcl  Floorplan settings of the compact derivative
# ------------------------------------------------------------------

# Outline
# The specification's section 14 derives it from 65% starting utilization on release 2.0's netlist at 1.5:1, on
# the same grid of rows, sites and bank pin tracks, with release 2.0's core margins.
set core_width          199.962
set core_height         132.84
set die_width           203.202
set die_height          135.0
set core_margin_x       [expr {($die_width - $core_width) / 2}]
set core_margin_y       [expr {($die_height - $core_height) / 2}]

set target_utilization  0.65
set utilization_bound   minimum

# Bank channels
# The channels held 85 um2 of cells each in release 2.0, so 8 um leaves 4 um of rows inside the keep-outs and gives
# the centre gap 34.2 um.
set bank_channel        8.0

# Pins
# Release 2.0's order on each edge, written by scripts/pin_plan.tcl
set pin_table           flow/settings/compact/pins.txt
set north_pin_max_step  0.48
set south_pin_min_step  0.096
