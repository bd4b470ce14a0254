# ------------------------------------------------------------------
# balsa_me_fast.toml  Sign-off of the macro at the fast grade
# ------------------------------------------------------------------

include = "signoff/balsa_me_fast.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/balsa_me.synth.v"
def   = "build/flow/final/balsa_me.def"
gds   = "build/flow/final/balsa_me.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# The constraints take the core period of the grade from CORE_PERIOD (ps).
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "800" }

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
workload = "test=workload +period_ns=0.8"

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
input_ns  = [0.0, 0.160]
output_ns = [0.0, 0.160]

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
