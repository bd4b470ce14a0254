# ------------------------------------------------------------------
# balsa_me_grid.toml  Sign-off of the power-grid ECO at the standard grade
# ------------------------------------------------------------------

include = "signoff/balsa_me.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/balsa_me.synth.v"
def   = "build/grid/final/balsa_me.def"
gds   = "build/grid/final/balsa_me.gds"

# ------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------

# The ECO leaves the parent at least 1 point of the 3% drop limit on each rail.
[[goal]]
figure = "ir_drop_pct"
max    = 2.0

# The full-size macro's final layout is the start. Everything that the table names must stay as it was there, layers
# included, so the layers listed are those that the ECO leaves: the new supply straps and vias change M2 to M8 and
# V2 to V7, and the rerouted signal nets M1 to M7 and V1 to V6 (M1 in their pin vias' pads).
[frozen]
start  = "build/flow/final/balsa_me.def"
keep   = ["netlist", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO adds supply straps and vias on M2 to M8 and reroutes the signal nets that they displace"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# The constraints take the core period of the grade from CORE_PERIOD (ps).
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "889" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "889" }

# ------------------------------------------------------------------
# Macros and their behavioural models
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow after synthesis"

# ------------------------------------------------------------------
# Repair tests
# ------------------------------------------------------------------

# The design's bench holds twelve runs, the most that the bench check takes, so the five tests of the window-stream
# and reset repairs run as a second set of the same bench, which coverage and mutants run and must pass.
[[extra_bench]]
top      = "balsa_me_tb"
files    = ["tb/balsa_me_tb.sv"]
plusargs = ["+test=window_gap", "+test=new_slot", "+test=stale_beat", "+test=reset_edge",
            "+test=earlier_block"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Shift-mode port budgets
# ------------------------------------------------------------------

# The specification gives no port budgets for scan shift at 100 MHz. A fifth of the 10 ns period is given to the
# outside on every port, as constraints/shift.sdc sets.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The scan ports carry no data in functional mode, and the outside keeps a fifth of the core period on each, as
# constraints/func.sdc sets.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.178]
output_ns = [0.0, 0.178]

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[63]"]
reason = "bit 63 of the result word is 0 by the interface specification, section 6"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[31]", "apb_pwdata[30]", "apb_pwdata[29]", "apb_pwdata[28]", "apb_pwdata[27]",
          "apb_pwdata[26]", "apb_pwdata[25]", "apb_pwdata[24]", "apb_pwdata[23]", "apb_pwdata[22]",
          "apb_pwdata[21]", "apb_pwdata[20]", "apb_pwdata[19]"]
reason = "no register field lies above bit 18, and bits not listed ignore writes (interface specification, section 7)"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.core_reset"]
reason = "request and acknowledge of the APB handshake, and the registered core reset, each a level held for many cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_write"]
reason = "the APB access is held while the request is high, and the core domain takes it after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "the response is held while the acknowledge is high, and the APB domain takes it after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each raw reset enters only the reset synchronizer of its own domain"
