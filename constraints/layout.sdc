# ------------------------------------------------------------------
# layout.sdc  Functional constraints with the scan paths timed too
# ------------------------------------------------------------------
# Times in ps. Read by the layout stages from the clock tree on; sign-off reads func.sdc and shift.sdc.

source constraints/func.sdc

# ------------------------------------------------------------------
# Scan paths
# ------------------------------------------------------------------

# scan_en is left free so that the chains' shift paths are timed beside the functional ones and get their hold
# repaired. It is static in both signed-off modes, which hold it by case analysis, so its own paths are only
# bounded, like the other scan ports, to a fifth of the shift period, and have no hold check.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core 0 [get_ports scan_en]
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
