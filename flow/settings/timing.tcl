# ------------------------------------------------------------------
# timing.tcl  Settings of the placed and routed timing reports
# ------------------------------------------------------------------

set report_paths      20
set report_endpoints  200

# Routed views, in the modes and at the corners that sign-off times
set signoff_modes     {func shift}
set signoff_corners   {slow fast}

# Grades of the hand-off constraints: core period (ps) and file name
set grade_periods {standard 889 fast 800}
set grade_names   {standard balsa_me fast balsa_me_fast}
