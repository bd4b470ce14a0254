# ------------------------------------------------------------------
# timing.tcl  Settings of the placed timing report
# ------------------------------------------------------------------

set report_paths      20
set report_endpoints  200
