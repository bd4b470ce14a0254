# ------------------------------------------------------------------
# place.tcl  Placement settings of the compact derivative at the fast grade
# ------------------------------------------------------------------

# The compact derivative's settings, which these lay over
source flow/settings/compact/place.tcl
