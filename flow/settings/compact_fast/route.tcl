# ------------------------------------------------------------------
# route.tcl  Routing settings of the compact derivative at the fast grade
# ------------------------------------------------------------------

# The compact derivative's settings, which these lay over
source flow/settings/compact/route.tcl

# M4 keeps 10% for the detailed router, as M6 and M7 do. At 800 ps the bank read select's east-west wires run along
# the top of the network band, and the first global route overflowed by one M6 track at the queue stack's south-west
# corner, where M2 and M4 end under the macro and M6 alone carries them on. Less reserve on M6 left that edge's
# capacity as it was, and on M2 to M5 together moved the overflow into the band after the repair (run R45).
set route_adjustments {
    M2-M3 0.20
    M4    0.10
    M5    0.20
    M6-M7 0.10
}
