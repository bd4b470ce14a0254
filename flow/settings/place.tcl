# ------------------------------------------------------------------
# place.tcl  Settings of global and detailed placement
# ------------------------------------------------------------------

# Signals route on M2 to M7; M1 holds the cells' pins and rails.
set signal_layers       M2-M7
set clock_layers        M4-M7
set layer_adjustment    0.25

# Half the free area at most, locally. At 0.60 the placer packed the array band into the centre below the bank
# row. 0.50 spreads it over about a third more of the width and gave 49 ps more setup slack at SS, with the same
# IR drop and no overflow (run R16).
set place_density       0.50
set place_seed          1

# Rows at the top of each bank channel kept free of the pair's registers (um)
set channel_top_gap     3.0
