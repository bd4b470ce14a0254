# ------------------------------------------------------------------
# unmatched.sdc  A port delay on a port that balsa_me lacks
# ------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_input_delay -clock clk 100 [get_ports win_strobe]
