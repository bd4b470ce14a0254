# ------------------------------------------------------------------
# func.sdc  Functional mode constraints of balsa_me
# ------------------------------------------------------------------
# Times in ps, loads in fF.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The core period comes from the mode's variable CORE_PERIOD (ps): 889 for the standard grade, 800 for the fast
# one. Both grades read this one file, and a session without the variable stops here.
set core_period $::env(CORE_PERIOD)

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift is off in this mode, so the clock gates' test enables are low.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Both SRAM macros have a typical view only, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# ------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# window stream
set window_in  [get_ports {win_valid win_data win_slot win_col win_row}]
set window_out [get_ports win_ready]
set_input_delay  {*}$core -max 470 $window_in
set_input_delay  {*}$core -min 0   $window_in
set_output_delay {*}$core -max 470 $window_out
set_output_delay {*}$core -min 0   $window_out

# current-block stream
set block_in  [get_ports {cur_valid cur_data cur_desc}]
set block_out [get_ports cur_ready]
set_input_delay  {*}$core -max 330 $block_in
set_input_delay  {*}$core -min 0   $block_in
set_output_delay {*}$core -max 330 $block_out
set_output_delay {*}$core -min 0   $block_out

# result port
set result_in  [get_ports res_ready]
set result_out [get_ports {res_valid res_data}]
set_input_delay  {*}$core -max 400 $result_in
set_input_delay  {*}$core -min 0   $result_in
set_output_delay {*}$core -max 400 $result_out
set_output_delay {*}$core -min 0   $result_out

# ------------------------------------------------------------------
# APB clock interface
# ------------------------------------------------------------------

set bus [at_mean_arrival apb_clk]

set apb_in  [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay  {*}$bus -max 2000 $apb_in
set_input_delay  {*}$bus -min 0    $apb_in
set_output_delay {*}$bus -max 2000 $apb_out
set_output_delay {*}$bus -min 0    $apb_out

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# Chains 0 to 10 shift on clk and chain 11 on apb_clk. In this mode they carry no data, and the outside keeps a
# fifth of the core period on each of them.
set scan_budget [expr {round($core_period / 5.0)}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set bus_scan_in   [get_ports {scan_in[11]}]
set bus_scan_out  [get_ports {scan_out[11]}]
set_input_delay  {*}$core -max $scan_budget $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$bus  -max $scan_budget $bus_scan_in
set_input_delay  {*}$bus  -min 0   $bus_scan_in
set_output_delay {*}$bus  -max $scan_budget $bus_scan_out
set_output_delay {*}$bus  -min 0   $bus_scan_out

# ------------------------------------------------------------------
# Resets and clock crossings
# ------------------------------------------------------------------

# The raw resets are asynchronous and enter only a synchronizer of their own clock. Their arrival is bounded
# to one core period so that the wire stays short, and their hold check is dropped because the synchronizer
# resolves any edge.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$bus  0 [get_ports apb_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# The APB bridge passes requests and acknowledges through two-flop synchronizers and holds its data words
# steady until the other side has taken them. Each crossing is bounded to one core period so that a word
# settles before its synchronized strobe, and its hold check is dropped because the clocks have no phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
