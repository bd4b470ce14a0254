# ------------------------------------------------------------------
# place.tcl  Settings of global and detailed placement
# ------------------------------------------------------------------

# Signals route on M2 to M7; M1 holds the cells' pins and rails.
set signal_layers       M2-M7
set clock_layers        M4-M7
set layer_adjustment    0.25

set place_density       0.60
set place_seed          1

# Rows at the top of each bank channel kept free of the pair's registers (um)
set channel_top_gap     3.0
