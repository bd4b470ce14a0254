# ------------------------------------------------------------------
# balsa_me_fast.limits.toml  Balsa-ME 1.25 GHz speed grade limits
# ------------------------------------------------------------------

# The speed grade keeps every limit of balsa_me.limits.toml except the core
# period. Port delays, uncertainty and the APB and shift clocks stay absolute,
# and the SRAM power for the IR-drop analysis scales with the access rate.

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
# Outline of the 1.125 GHz grade, so the macro stays a drop-in
# ------------------------------------------------------------------

# Die 241.38 x 160.92 um (core 238.14 x 158.76 um).
[[goal]]
figure = "die_area_um2"
max    = 38843
