# ------------------------------------------------------------------
# balsa_me.toml  Sign-off configuration of the Balsa-ME macro
# ------------------------------------------------------------------

include = "signoff/balsa_me.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/balsa_me.synth.v"
def   = "build/flow/final/balsa_me.def"
gds   = "build/flow/final/balsa_me.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

# The scan ports carry no data in functional mode, so the outside keeps no part of the period there, as
# constraints/func.sdc sets.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
