# ------------------------------------------------------------------
# balsa_me_eco.toml  Sign-off configuration of release 1.1, the ECO
# ------------------------------------------------------------------

# The patched copy of the tree that the ECO builds in build/eco/repeated_search/tree, whose design description
# leads every path with that folder, and whose constraints and macro models are read here. Modes, macros, scan,
# power, port budgets, structure and crossings are those of balsa_me.toml, since the change leaves the ports and the
# clocks as they are.
include = "signoff/balsa_me.limits.toml"
design  = "build/eco/repeated_search/design.json"
name    = "balsa_me_eco"

[files]
synth = "build/eco/repeated_search/tree/build/flow/synth/balsa_me.synth.v"
def   = "build/eco/repeated_search/tree/build/flow/final/balsa_me.def"
gds   = "build/eco/repeated_search/tree/build/flow/final/balsa_me.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/repeated_search/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/repeated_search/tree/constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros and their behavioural models
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/repeated_search/tree/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/repeated_search/tree/models/fakeregfile_64x64.v"]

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

# ------------------------------------------------------------------
# Frozen layout of release 1.0
# ------------------------------------------------------------------

# The ECO starts from the final layout of release 1.0, whose pins, outline, clock tree and placed cells stay. The cells
# under except are the 56 that the change list removes, because after the change they drive nothing: the old
# discard logic and the cells that fed only it.
[frozen]
start  = "build/flow/final/balsa_me.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "rebuffer2353", "remap4423", "_38663_", "_38704_", "_38706_", "_39555_", "_39832_", "_39833_",
    "_39834_", "_39835_", "_39836_", "_39837_", "_39838_", "_42459_", "_44859_", "_44861_", "_58220_",
    "_58222_", "_58224_", "_61512_", "_61513_", "_61514_", "_61515_", "_61516_", "_61517_", "_61518_",
    "_61519_", "_61520_", "_61521_", "_61522_", "_61523_", "_61524_", "_61525_", "_61526_", "_61527_",
    "_61528_", "_62050_", "_62051_", "_62056_", "_62057_", "_62058_", "_62059_", "_62060_", "_62063_",
    "_62066_", "_62067_", "_62068_", "_62070_", "_62073_", "_62076_", "_62111_", "_62115_", "_62116_",
    "_62117_", "_62194_", "_62196_"
]
reason = "the cells under except drove only the old discard logic, and the change list removes them as dead"

# ------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------

# The new fan-in cones of the synthesized netlist hold 57 cells. The bound allows one repair buffer or resized copy
# for each of them, 2 x 57 = 114, rounded up to 120.
[[goal]]
figure = "cells_added"
max    = 120

# Only cells that fed the old discard logic and nothing else can go. The old cones of the 27 changed inputs held 56
# such cells, and the bound is that count rounded up to 60.
[[goal]]
figure = "cells_removed"
max    = 60

# Each added or removed cell touches about three nets, and the router reroutes as many again where it moves the wires
# of neighbours: 137 changed cells x 3 = 411, rounded down to 400 to keep the change local.
[[goal]]
figure = "nets_rerouted"
max    = 400

# A design that never repeats the search gives the next block's result at most one edge later when the result ahead
# of it transfers at the invalidation edge than when it transfers one edge earlier, since a result can load at the
# transfer edge of the one before it (interface specification, sections 2 and 9.4). The bench fails beyond that.
[[goal]]
figure = "bench_repeated_search_cycles"
max    = 1
