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

The first picture shows the routed layout of run R8 (commit a66fcae), which runs R8 and R9 signed off against; the
second the placed design of run R3: the eight window banks in pairs along the north edge, the two queue macros in the
centre gap, and the network band below the bank row.

## Status

The layout built from a clean build folder at commit a66fcae is signed off: the whole sign-off run R9, on that
layout with an empty pending list, ended in SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels,
faults and record not applicable), and its figures are recorded in [runs/signoff.csv](runs/signoff.csv). The run
before it (R8) on the same layout passed every check except the four hold rows left in the pending list from R7,
whose miss did not recur. [signoff/pending](signoff/pending) is empty.

Open and known weaknesses:

- Four mutants survive (numbers 16, 27, 92 and 93 of the sign-off command's draw) with no killing test.
  [runs/mutants.rst](runs/mutants.rst) gives for each why a check of the specified port behaviour cannot fail it;
  they stay listed as open.
- R7's hold miss on `scan_in[1]` at FF (-6.4 ps, where the flow read +5.7 ps) did not recur in R8 (+13.3 ps on that
  port), because the placement and chain order changed with the netlist, not because the flow changed. The cause of
  the 12 ps gap between the flow's and the sign-off command's figure on that path was not found, so the miss can come
  back; the remedy planned is a scripted hold ECO on the routed database.
- Paths, power and IR drop that touch the SRAM macros rest on their typical-only views and are estimates. DRC runs on
  85 of the 425 windows that the sign-off command draws; a second draw of 85 (run R10) found no marker either. The kit has no LVS deck, so LVS traces metal and vias to the
  cells' pins.
- The placer packs the logic into the centre of the core below the bank row (see the routed picture); the bank
  registers stand 3 um below the channel top; the clock trunk ends at 121 ps at SS (the flow's extraction of the R8 layout) against the plan's 100 ps budget; the
  window writer's write path has no clock gate.
- Found by reading the RTL, with no failing test: whether an invalidation hits a block's search is decided at
  internal edges (the search's start and the result's load) that the ports do not show, so the bench cannot aim an
  invalidation exactly at them; a discard leaves `res_ready` out, so a result that names an invalidated slot and
  transfers at the invalidation's edge still restarts the younger block's search, which repeats the same result and
  costs its cycles; and the 3-bit generation count that drops stale candidates wraps after eight discards, which the
  spacing of APB writes keeps far longer than the candidate pipeline.

## RTL freeze

The RTL is frozen from commit a66fcae on; it last changed in commit 640322c (the core reset is registered before the
APB side's synchronizer, for the structure and crossings checks of run R7, as runs/r7_second_signoff.rst records).
A later RTL change needs a reason from a report, a review or a failing test, written in the record of the run that
shows it.

Outline at 46% starting utilization on the frozen netlist (floorplan stage of run R8, 5,638.6 um2 of standard cells
with every flip-flop counted at its scan version, and 11,704.0 um2 of macros): core 238.14 x 158.76 um, die
241.38 x 160.92 um, 45.87% after rounding to rows and sites.

## Targets and measured results

Each figure names the run that made it. The runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, setup uncertainty 27 ps | setup slack +35.4 ps routed and extracted (+33.1 ps placed, R3) | R9 |
| APB clock | 5.0 ns, asynchronous | met, routed and extracted, at SS, TT and FF | R9 |
| Hold at SS, TT and FF, both modes | uncertainty 8 ps | +26.7 ps at SS, +15.5 ps at TT, +9.1 ps at FF | R9 |
| Port budgets (window 470 ps, block 330 ps, result 400 ps, APB 2.0 ns) | from the mean clock arrival | met, routed and extracted | R9 |
| Clock insertion delay, skew | 350 ps, 80 ps | 256 ps latency, 22.9 ps skew, port registers 9.8 ps off the mean | R9 |
| Clock over every sink, SRAM clock pins included (own report, placement wires) | 350 ps, 80 ps | 287.7 ps and 22.2 ps at SS, 190.7 ps and 20.7 ps at FF | R8 |
| Starting utilization, outline | 46%, rectangle 1.5:1 | 45.87%, core 238.14 x 158.76 um | R8 |
| SLVT share | at most 28% of cells | 2.0% at synthesis, 2.5% placed | R8 |
| Routing layers | signals M1 to M7, M8 and M9 power | routed so (no wire on M8 or M9), DRC 0 on the sampled windows, LVS clean | R9 |
| Static IR drop | 3% per rail | 2.63% VDD, 1.80% VSS | R9 |
| Power | none set | 46.85 mW on the workload run at TT | R9 |
| Network-band congestion | zero overflow on every layer | 0 on M2 to M7 | R8, runs/network_band_congestion.rpt |
| Throughput, 4K30 with four slots | at most 18,382 cycles per block | 10,836 cycles per block (`FIGURE block_cycles`) | R9 bench |
| Size | about 50,000 cells | 33,161 cells at synthesis, 38,553 routed | R9 |
| Testbench | every run passes on the RTL | 11 of 11 runs pass; coverage 98.8% lines, 98.4% branches; mutants 93.3%, control 90% | R9 |
| Equivalence | final netlist equal to the RTL | proved, scan held off; gate simulation passes all 11 runs | R9 |

Timing of paths through the SRAM macros rests on their typical-only views and is an estimate. Flat timing across a hierarchy does not
arise, because the block is one level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and mutants
checks,
synthesis and the layout flow through detailed placement (stopping on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the
RTL, the sign-off command's early check on the placed DEF, and the project's floorplan, scan-target, SLVT and four-state
checks with their self-tests. `make signoff` builds a clean clone to the hand-off views and runs the whole sign-off
and the own checks on it; at commit 9a66be6 it gave SIGNOFF PASS and passed every own check in 17 minutes (run R10).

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
