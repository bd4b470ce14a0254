# ------------------------------------------------------------------
# route.tcl  Routing settings of the compact derivative
# ------------------------------------------------------------------

# M4 keeps 10% of its tracks for the detailed router, as at the fast grade on the same floor (runs R45 and R52).
# With 20%, the first global route overflowed by one horizontal track at (92.3, 44.5) um, under the centre gap
# (run R53).
set route_adjustments {
    M2-M3 0.20
    M4    0.10
    M5    0.20
    M6-M7 0.10
}
