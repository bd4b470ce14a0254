# Balsa-ME

Balsa-ME is the long-term-reference motion search engine of a video-conferencing encoder. It runs a coarse integer
search on 4:1-downsampled 8-bit luma: each 16x16 block is matched against up to four reference slots (the previous
frame and up to three long-term frames) over dx from -32 to 32 and dy from -16 to 16, and the best candidate by SAD
plus lambda times the distance from a predictor leaves on a 64-bit result port. Firmware reports lost frames over APB,
and blocks searched against a lost reference are searched again against acknowledged long-term slots. The block is
one hard macro, `balsa_me`, in ASAP7 at 1.125 GHz, with 16 candidate columns, eight 256x128 window SRAMs and two
64x64 block-queue SRAMs.

![Routed layout](runs/routed.png)

![Placed layout, run R3](runs/placed.png)

The first picture shows the routed layout that run R7 signed off against; the second the placed design of run R3: the eight window banks in pairs along the north edge, the two queue
macros in the centre gap, and the network band below the bank row.

## Status

The design is not signed off. It has been taken from RTL to a routed, filled layout with a merged GDS and hand-off
views (abstract LEF, SS and FF Liberty, SPEF, netlist, the SDC of each mode), and the whole sign-off run has been made
twice (runs R6 and R7). In R7, 24 checks passed, among them DRC, LVS, equivalence, gate simulation, IR drop, clocks,
coverage and mutants. Open, each with a row in [signoff/pending](signoff/pending) where the run failed it:

- slack: `scan_in[1]` misses hold at FF by 6.4 ps (R7).
- sdc: R7 refused the scan ports' zero budget in functional mode. From commit d5430a7 they have a fifth of the period
  outside, and the early run on the placed DEF passes sdc; no whole run has judged it yet.
- structure and crossings: the constant result bit, the unread write-data bits and the crossings are listed, and the
  core reset reaches the APB side's synchronizer through a register, but no whole run has judged these yet.
- record: no recorded sign-off figures yet.
- Four mutants survive (R7, numbers 16, 27, 92 and 93) without a killing test.

The RTL is not frozen.

## Targets and measured results

Each figure names the run that made it. The runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, setup uncertainty 27 ps | setup slack +42.6 ps routed and extracted (+33.1 ps placed, R3) | R7 |
| APB clock | 5.0 ns, asynchronous | met after placement, ideal clocks | R3 |
| Hold at SS and FF | uncertainty 8 ps | +6.8 ps at SS; -6.4 ps at FF on one scan input (open) | R7 |
| Port budgets (window 470 ps, block 330 ps, result 400 ps, APB 2.0 ns) | from the mean clock arrival | constrained, met after placement with ideal clocks | R3 |
| Clock insertion delay, skew | 350 ps, 80 ps | 263 ps latency, 20.5 ps skew, port registers 12.4 ps | R7 |
| Starting utilization, outline | 46%, rectangle 1.5:1 | 46.02%, core 237.76 x 158.49 um | R3 |
| SLVT share | at most 28% of cells | 2.4% after placement | R3 |
| Routing layers | signals M1 to M7, M8 and M9 power | routed so, DRC 0 on the sampled windows, LVS clean | R7 |
| Static IR drop | 3% per rail | 2.59% VDD, 2.03% VSS | R7 |
| Network-band congestion | zero overflow on every layer | 0 on M2 to M7 | R5, runs/network_band_congestion.rpt |
| Throughput, 4K30 with four slots | at most 18,382 cycles per block | 10,836 cycles per block (`FIGURE block_cycles`) | R3 bench |
| Size | about 50,000 cells | 33,208 cells at synthesis, 35,292 placed | R3 |
| Testbench | every run passes on the RTL | 11 of 11 runs pass; coverage 98.8% lines, 98.4% branches; mutants 93.3% | R7 |
| Equivalence | placed netlist equal to the RTL | equivalent, scan held off | R3 |

Timing after placement rests on the typical-only SRAM views and is an estimate. Flat timing across a hierarchy does not
arise, because the block is one level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and mutants
checks,
synthesis and the layout flow through detailed placement (stopping on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the
RTL, the sign-off command's early check on the placed DEF, and the project's floorplan, scan-target, SLVT and four-state
checks with their self-tests. `make signoff` builds a clean clone to the hand-off views and runs the whole sign-off
and the own checks on it.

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
