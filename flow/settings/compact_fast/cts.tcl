# ------------------------------------------------------------------
# cts.tcl  Clock tree settings of the compact derivative at the fast grade
# ------------------------------------------------------------------

# Hold buffers go only where 30 ps of setup slack stays. Release 2.1's repair put the window pins' hold buffers on
# the skid registers' inputs, which the skid's internal paths share, and the repair on global routes then lost 24 ps
# of setup (runs R36 and R44).
set hold_repair_options {-setup_margin 30}
