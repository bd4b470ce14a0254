# ------------------------------------------------------------------
# floorplan.tcl  Settings of the floorplan stage
# ------------------------------------------------------------------

# Outline
# Fixed at RTL freeze. The specification's section 8 derives it from 46% starting utilization on the frozen netlist
# at 1.5:1, rounded to whole rows, whole sites and a row count that puts the banks' pins on the M4 tracks.
set core_width          238.14
set core_height         158.76
set die_width           241.38
set die_height          160.92
set core_margin_x       [expr {($die_width - $core_width) / 2}]
set core_margin_y       [expr {($die_height - $core_height) / 2}]

# Starting utilization, nearest to the target on the outline grid
set target_utilization  0.46
set utilization_bound   nearest

# Bank row and centre gap
set bank_channel        15.0
set macro_halo          2.0
set queue_gap           0.1
set bank_pattern        {^(.*?)(\d+)(.*)u_(even|odd)\.}

# Network band below the bank row
set network_band_name   network_band
set network_band_height 24.0

# Taps
set tap_distance        25.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# The platform's M4 tracks, on which the macros' pins lie (um)
set pin_track_offset     0.012
set pin_track_pitch      0.048
# Signal pins of release 1.1
set pin_table            flow/settings/pins.txt
