# ------------------------------------------------------------------
# place.tcl  Placement settings of the compact derivative
# ------------------------------------------------------------------

# The cells take about 40% of the free area at the start and 44% once repaired, and the centre gap's registers
# fill about half of theirs, so 0.50 would leave no room to cluster. 0.60 keeps a sixth in hand.
set place_density       0.55
