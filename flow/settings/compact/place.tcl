# ------------------------------------------------------------------
# place.tcl  Placement settings of the compact derivative
# ------------------------------------------------------------------

# The cells take about 40% of the free area at the start and 44% once repaired, and the centre gap's registers fill
# about half of theirs. At 0.60 and at 0.55 the band overflowed by a track under the centre gap, and at 0.50 at four
# places with 44 ps less setup slack after the tree (run R33).
set place_density       0.55
