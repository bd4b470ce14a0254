# ------------------------------------------------------------------
# balsa_me_compact_fast.limits.toml  Compact derivative, 1.25 GHz grade
# ------------------------------------------------------------------

# The compact derivative at the 1.25 GHz grade keeps every limit of
# balsa_me_fast.limits.toml except the outline, which is that of
# balsa_me_compact.limits.toml.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name      = "clk"
modes     = ["func"]
period_ns = 0.800

[[timing.clock]]
name      = "apb_clk"
modes     = ["func"]
period_ns = 5.0

[[timing.clock]]
name      = "clk"
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name      = "apb_clk"
modes     = ["shift"]
period_ns = 10.0

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# window stream, far DMA
[[timing.port]]
name      = "win_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# current-block stream
[[timing.port]]
name      = "cur_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# result port
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# APB3 bus
[[timing.port]]
name      = "apb_p*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------

# 2.5 and 1.0 mW at 1.125 GHz, times 1.25 / 1.125, rounded up
[power]
macro_mw = { fakeram_256x128 = 2.78, fakeregfile_64x64 = 1.12 }

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Throughput, 4K30 with four slots, in cycles
# ------------------------------------------------------------------

[[goal]]
figure = "bench_block_cycles"
max    = 18382

# ------------------------------------------------------------------
# Outline, 65% starting utilization, 1.5:1
# ------------------------------------------------------------------

# 17,328 um2 of cells and macros at release 2.0's floorplan stage over 0.65
# gives a core of 26,659 um2, 199.97 x 133.31 um at 1.5:1, and with release
# 2.0's core margins (1.62 and 1.08 um) a die of 203.21 x 135.47 um.
[[goal]]
figure = "die_area_um2"
max    = 27530
