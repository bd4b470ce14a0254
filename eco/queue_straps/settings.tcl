# ------------------------------------------------------------------
# settings.tcl  Settings of the queue strap ECO
# ------------------------------------------------------------------

# Macros whose supply pins the new straps join, and the layers of their pins, the straps and the straps above
set strap_master    fakeregfile_64x64
set supply_nets     {VDD VSS}
set pin_layer       M4
set strap_layer     M5
set grid_layer      M6

# Straps over the stack
# Every point of a macro's supply stripes lies within strap_reach of a strap of its own net. A new strap keeps
# strap_clearance from every other supply shape on its layer, and takes the site that displaces the fewest signal
# wires within strap_window of the place that the reach asks for (um).
set strap_reach     1.2
set strap_clearance 0.3
set strap_window    0.4

# Hot cells
# The cells at the worst VSS nodes of the full-size layout's fast grade away from the stack, and the net whose rails
# get a strap either side of them. Release 2.5 names the window writer's register at the one node over 2.0% (run R56:
# 2.16% without the ECO). Release 2.4's cell, clkbuf_leaf_7_clk_trunk_4, stands at (162.38, 149.99) um on this
# layout, where its hot-row straps found nothing of VSS to land on. Release 2.2 named clkbuf_leaf_2_clk_trunk_4 and
# clkbuf_leaf_0_clk_trunk_4, the worst of release 2.0's layout (run R28, 2.00% and 1.94%).
set hot_cells {
    u_win_writer.place_column\[127\]$_DFFE_PP_   VSS
}

# A hot row's strap takes the site that displaces the fewest wires within hot_window of the midpoint between two
# neighbouring supply straps (um). The rows are dense with pins, and the wider window than the
# stack's finds sites that displace fewer wires (123 nets against 130 in all).
set hot_window      1.0

# Cost of displacing a clock net against a data net when a site is chosen, since a rerouted leaf net moves its
# registers' arrival
set clock_weight    10

# Least room between a new shape and a signal wire (um). The layers report their spacing at a width, but not the
# end-to-end rule of 0.040 um nor the cut-class spacing of 0.034 um on V3 to V6.
set spacing_floor   0.040
