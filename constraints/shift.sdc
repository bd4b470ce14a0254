# ------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of balsa_me
# ------------------------------------------------------------------
# Times in ps, loads in fF.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Every scan flip-flop takes its chain input and every clock gate is held open in this mode.
set_case_analysis 1 [get_ports scan_en]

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
# Scan ports
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus  [at_mean_arrival apb_clk]

# Chains 0 to 10 shift on clk and chain 11 on apb_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core -max 2000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$bus  -max 2000 [get_ports {scan_in[11]}]
set_input_delay  {*}$bus  -min 0    [get_ports {scan_in[11]}]
set_output_delay {*}$bus  -max 2000 [get_ports {scan_out[11]}]
set_output_delay {*}$bus  -min 0    [get_ports {scan_out[11]}]

# ------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------

# The outputs follow their registers while the chains shift, so they keep a budget of a fifth of the period.
set core_in  [get_ports {win_valid win_data win_slot win_col win_row cur_valid cur_data cur_desc res_ready}]
set core_out [get_ports {win_ready cur_ready res_valid res_data}]
set_input_delay  {*}$core -max 2000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0    $core_out

set apb_in  [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay  {*}$bus -max 2000 $apb_in
set_input_delay  {*}$bus -min 0    $apb_in
set_output_delay {*}$bus -max 2000 $apb_out
set_output_delay {*}$bus -min 0    $apb_out

# ------------------------------------------------------------------
# Resets and clock crossings
# ------------------------------------------------------------------

# The raw resets are asynchronous and enter only a synchronizer of their own clock. Their arrival is bounded
# to one core period of the functional mode so that the wire stays short, and their hold check is dropped
# because the synchronizer resolves any edge.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$bus  0 [get_ports apb_rst_n]
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# No chain crosses between the clocks. The functional crossings of the APB bridge keep the bound of one
# shift period, and their hold check is dropped because the clocks have no phase.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
