# ------------------------------------------------------------------
# floorplan.tcl  Settings of the floorplan stage
# ------------------------------------------------------------------

# Outline
set utilization         0.46
set aspect_ratio        1.5
set core_margin_y       1.08
set core_margin_x       [expr {$aspect_ratio * $core_margin_y}]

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
set result_pin_span      40.0
set clock_pin_offset     3.0
set apb_pin_span         {0.60 0.95}
set west_pin_span        {0.05 0.40}
