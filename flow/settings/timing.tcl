# ------------------------------------------------------------------
# timing.tcl  Settings of the placed and routed timing reports
# ------------------------------------------------------------------

set report_paths      20
set report_endpoints  200

# Routed views, in the modes and at the corners that sign-off times
set signoff_modes     {func shift}
set signoff_corners   {slow fast}
