# ------------------------------------------------------------------
# cts.tcl  Settings of the clock tree and the repairs after it
# ------------------------------------------------------------------

set corners           {slow fast}
set sdc_file          constraints/layout.sdc

# Trunk from the clk pin to the centre of the core clock's registers
set trunk_buffer      BUFx16f_ASAP7_75t_SL
set trunk_spacing     50.0
set trunk_layers      M6-M7
set trunk_rule        clock_trunk

# The kit's width table allows no M6 or M7 width between 0.032 and 0.16 um, so the trunk takes 0.16 um, and
# twice the spacing that such a wire needs.
set trunk_width       {M6:M7 0.16}
set trunk_gap         {M6:M7 0.144}

# Tree below the trunk; clock wires are estimated on M5, whose resistance the tree's wires come near.
set clock_wire_layer  M5
set tree_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_max_skew     40
set tree_max_slew     60

# Repair after the tree (ps)
set setup_margin      10
set hold_margin       10

# Further options of the hold repairs after the tree and on global routes
set hold_repair_options {}
