# ------------------------------------------------------------------
# synth.tcl  Synthesis of balsa_me at the slow corner
# ------------------------------------------------------------------

source flow/settings.tcl

set sources  $::env(RTL_FILES)
set netlist  $::env(SYNTH_DIR)/$top.synth.v
set stages   $::env(SYNTH_DIR)/stages
set reports  $::env(SYNTH_DIR)/reports
file mkdir $stages $reports

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros' views come last.
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
# Synthesis infers no clock gate, so the bar on them, which keeps them out of repair in layout, is left off
# here and the instantiated ones raise no warning.
set_dont_use [lsearch -all -inline -not $dont_use ICG*]
set_tie_cells -high $tie_high -low $tie_low

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

# Registers keep their names and their stored polarity, and none is joined or dropped as constant, so that
# the RTL check of sign-off and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Each clock gate wrapper holds its ICG as u_icg. A gate whose enable is always on would otherwise become a
# wire.
set_dont_touch [get_cells -hierarchical *.u_icg]

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

synthesize -stages $stages

report_results                  > $reports/results.rpt
report_cell_usage               > $reports/cell_usage.rpt
report_checks -path_count 20    > $reports/checks.rpt
report_wns                      > $reports/wns.rpt
report_tns                      > $reports/tns.rpt

write_netlist $netlist
