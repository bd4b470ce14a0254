# ------------------------------------------------------------------
# scan.tcl  Settings of the scan swap and the chains
# ------------------------------------------------------------------

set scan_enable_port scan_en

# Chain index and its clock; the index names the scan_in and scan_out bits.
set chain_clocks {
    0  clk      1  clk      2  clk      3  clk
    4  clk      5  clk      6  clk      7  clk
    8  clk      9  clk      10 clk
    11 apb_clk
}
set max_chain_length 1000

# First stages of the two-flop synchronizers, which no chain may end on
set first_stage_pattern {*first_stage*}

# Height of the bands in which a chain runs west and east in turn (um)
set chain_band_height 2.16
