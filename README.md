# Balsa-ME

Balsa-ME is the long-term-reference motion search engine of a video-conferencing encoder. It runs a coarse integer
search on 4:1-downsampled 8-bit luma: each 16x16 block is matched against up to four reference slots (the previous
frame and up to three long-term frames) over dx from -32 to 32 and dy from -16 to 16, and the best candidate by SAD
plus lambda times the distance from a predictor leaves on a 64-bit result port. Firmware reports lost frames over APB,
and blocks searched against a lost reference are searched again against acknowledged long-term slots. The block is
one hard macro, `balsa_me`, in ASAP7 at 1.125 GHz, with 16 candidate columns, eight 256x128 window SRAMs and two
64x64 block-queue SRAMs.

![Placed layout, run R3](runs/placed.png)

The picture shows the placed design of run R3: the eight window banks in pairs along the north edge, the two queue
macros in the centre gap, and the network band below the bank row.

## Status

The design is not signed off. The RTL, the testbench, the reference model and the flow through detailed placement
are complete at full size, and the flow from clock tree to GDS is being built. No whole `signoff` run has been made
yet, so every sign-off check other than lock, design and bench is open. The RTL is not frozen.

## Targets and measured results

Each figure names the run that made it. The runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, setup uncertainty 27 ps | WNS +33.1 ps after placement, ideal clocks | R3, commit 3149197 |
| APB clock | 5.0 ns, asynchronous | met after placement, ideal clocks | R3 |
| Hold at SS and FF | uncertainty 8 ps | not measured (no clock tree yet) | open |
| Port budgets (window 470 ps, block 330 ps, result 400 ps, APB 2.0 ns) | from the mean clock arrival | constrained, met after placement with ideal clocks | R3 |
| Clock insertion delay, skew | 350 ps, 80 ps | not measured (no clock tree yet) | open |
| Starting utilization, outline | 46%, rectangle 1.5:1 | 46.02%, core 237.76 x 158.49 um | R3 |
| SLVT share | at most 28% of cells | 2.4% after placement | R3 |
| Routing layers | signals M1 to M7, M8 and M9 power | set in the flow, routing not run yet | open |
| Static IR drop | 3% per rail | not measured | open |
| Network-band congestion | zero overflow on every layer | not measured | open |
| Throughput, 4K30 with four slots | at most 18,382 cycles per block | 10,836 cycles per block (`FIGURE block_cycles`) | R3 bench |
| Size | about 50,000 cells | 33,208 cells at synthesis, 35,292 placed | R3 |
| Testbench | every run passes on the RTL | 11 of 11 runs pass | R3 |
| Equivalence | placed netlist equal to the RTL | equivalent, scan held off | R3 |

Timing after placement rests on the typical-only SRAM views and is an estimate. Flat timing across a hierarchy does not
arise, because the block is one level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design and bench checks,
synthesis and the layout flow through detailed placement (stopping on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the
RTL, the sign-off command's early check on the placed DEF, and the project's floorplan, scan-target and SLVT checks
with their self-tests. It takes about 5 minutes on 8 threads.

Required tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout
and Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | Behavioural models of the two SRAM macros |
| model/ | Bit-exact reference model and its vector generator |
| tb/ | Self-checking top-level testbench and its pending list |
| tests/ | Generated test vectors (tests/cases) and own-check cases |
| constraints/ | SDC of the functional and shift modes |
| flow/ | Layout stages and their settings |
| scripts/ | Own checks of the floorplan, scan and SLVT targets |
| tools/ | Tool commands, synthesis script and tool versions |
| signoff/ | Sign-off configuration, locked limits and pending list |
| doc/ | Specification, interface specification and design review |
| runs/ | Run table, run records and the layout picture |
