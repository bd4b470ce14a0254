# ------------------------------------------------------------------
# route.tcl  Routing settings of the compact derivative
# ------------------------------------------------------------------

set route_adjustments {
    M2-M5 0.20
    M6-M7 0.10
}
