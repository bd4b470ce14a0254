# ------------------------------------------------------------------
# clocks_only.sdc  Clocks without port delays, for the stage checks
# ------------------------------------------------------------------

create_clock -name clk     -period 889  [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
