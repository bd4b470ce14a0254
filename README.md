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

The first picture shows the routed layout of run R17 (commit 4f236ba), which that run signed off, and the second the
placed design of run R3: the eight window banks in pairs along the north edge, the two queue macros in the centre gap,
and the network band below the bank row.

## Release 1.0

Release 1.0 of the `balsa_me` hard macro is commit 97f9b6d. Tags set on the build machine do not reach the landed
repository, so each release is named by its commit. `make signoff` on a clean clone of it gave SIGNOFF PASS, with
the record check passing 17 of 17, and every own check passed (run R19). The sign-off command's release run
(`--release`) on its layout gave SIGNOFF PASS with 29 checks passed and no release bar failed (run R20). The layout
is the one that run R17 signed off and recorded, and the record check held both runs to its figures. Commits after it
add only run records and this section's figures, up to the change of release 1.1.

The hand-off views are built into `build/flow/final/` from a clean checkout. The table lists them with their make
targets, and [doc/integration.rst](doc/integration.rst) gives what the parent must provide for the macro.

| View | File | Make target |
|---|---|---|
| Layout | `balsa_me.gds`, merged, with the SRAM cells empty as the kit has them | `make gds` |
| Abstract | `balsa_me.lef` | `make lef` |
| Timing models at SS and FF | `balsa_me_slow.lib`, `balsa_me_fast.lib` | `make liberty` |
| Netlist | `balsa_me.v` | `make netlist` |
| Parasitics of each sign-off corner | `balsa_me.slow.spef`, `balsa_me.typical.spef`, `balsa_me.fast.spef` | `make spef` |
| Constraints of each mode | `balsa_me.func.sdc`, `balsa_me.shift.sdc` | `make sdc` |
| All of the above | | `make handoff` |
| Read-back of the views | | `make check-views` |

## Release 1.1

Release 1.1 is commit 22e4c59. It is a functional ECO on the routed database of release 1.0, and its only change: a
result that transfers at the edge at which its slot is invalidated no longer discards the next block's search, which
release 1.0 repeated (up to 7,997 cycles, run R12). Nothing changed at the ports, the pins, the outline, the clock
tree or the scan chains, and every placed cell of release 1.0 stayed where it was. The change stands as patches in
[eco/repeated_search](eco/repeated_search/README.rst), which also describes the ECO. rtl/, tb/, constraints/ and
flow/ are those of release 1.0, so `make handoff` still builds release 1.0.

The test patch makes `test=edges` fail on the 1.0 RTL and pass on the patched RTL (run R21). The ECO added 81 cells,
removed 56, resized 35 in place and rerouted 278 nets, and its final netlist is proved equal to the patched RTL (run
R22). Its configuration `signoff/balsa_me_eco.toml` gave SIGNOFF PASS with 29 checks passed, the frozen check of the
1.0 layout and the goals of the change included, and its figures are recorded in runs/signoff.csv (run R22). The
release run (`--release`) on it gave SIGNOFF PASS with 30 checks passed and no release bar failed (run R23). `make
signoff` on a clean clone of commit 22e4c59 built both releases, gave SIGNOFF PASS on both configurations with the
record check passing 17 of 17 for each, and every own check passed on both layouts (run R24).

`make release-1.1` builds release 1.0 to its views and then the ECO, whose views are written into
`build/eco/repeated_search/tree/build/flow/final/` under the same file names as those of release 1.0. The LEF and the
SDC of both modes are the same files as release 1.0's. The GDS, the Liberty models, the netlist and the SPEF changed,
and doc/integration.rst, section 11, says what the parent must take again. `make eco-own-checks` runs the own checks
on the ECO's layout and views.

## Status

The layout of commit 4f236ba is signed off on the locked outline. The whole sign-off run R17 on it ended in SIGNOFF
PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable), the die-area goal of
38,843 um2 included, and its figures are recorded in [runs/signoff.csv](runs/signoff.csv). `make signoff` on a clean
clone of commit b9a8081 rebuilt the same layout and passed sign-off, the record check included, and every own check
(run R18).

[signoff/pending](signoff/pending) holds one row, `repeated_search`, a weakness of the release 1.0 RTL that the bench
of release 1.0 measures and no check fails (below). It is a project row, which no sign-off configuration reads, and it
stays because release 1.0 keeps the weakness. Release 1.1 removes it, and its configuration lists nothing pending.

Open items and known weaknesses:

- Four mutants survive (numbers 11, 15, 28 and 93 of the sign-off command's draw on the clock-gated RTL) with no
  killing test. [runs/mutants.rst](runs/mutants.rst) gives for each why no check of the specified port behaviour can
  fail it. The bound assertions of `tb/balsa_me_assertions.sv` state the rules that two of them touch and catch one on
  an RTL copy, but the sign-off mutants check simulates a flattened netlist that they cannot reach.
- In release 1.0, a result that transfers at the edge at which its slot is invalidated still discards the next
  block's search, which is then repeated with the same result: 7,997 cycles in the largest case measured
  (`test=edges`, run R12). The discard leaves `res_ready` out. It is listed in signoff/pending, and release 1.1 removes
  it (runs R21 and R22).
- The ECO's comparison takes a net of the database for a net of the new netlist only where a SAT check proves them
  equal, and a point as unchanged only where it is proved. A point that the check cannot decide within its conflict
  limit is rebuilt, which is safe but may add cells. In run R22 the 27 points that were not proved unchanged are the
  27 inputs that the design review finds reached by the new discard.
- Paths, power and IR drop that touch the SRAM macros rest on their typical-only views and are estimates. DRC runs on
  85 of the 425 windows that the sign-off command draws (a second draw on the R8 layout also found no marker, run
  R10). The kit has no LVS deck, so LVS traces metal and vias to the cells' pins.
- The hand-off timing models carry the block's derates in their setup and hold arcs but not in their clock-to-output
  arcs, so the parent must time the block with the 5% OCV derates on (run R15, doc/integration.rst).
- Not gated, because the gating report cannot prove one load enable for registers whose load condition reads the
  register itself: the error counters (48 bits) and the window writer's row counters and place states (104 bits).
- The bank registers stand 3 um below the channel top, and the clock trunk ended at 121 ps at SS in the R8 layout
  against the plan's 100 ps (not measured again since).

Closed since the RTL freeze: the flow's routed timing now reads what sign-off reads, within 0.5 ps in every mode and
corner, and R7's 12 ps hold gap is explained (run R13); a scripted ECO stage repairs the routed database (run R14);
every register group of eight bits or more that shares a load enable is clock gated, which the gating report checks
(run R11); a lost-frame report is moved one cycle at a time across the search start and the result load, and the
generation count is tested with APB writes back to back, at the highest rate that the bridge accepts (run R12); the logic is spread at a placement density of
0.50 (run R16).

## RTL freeze

The RTL is frozen from commit a66fcae on. It changed once since, in commit ba70dd4, which put 16 more register groups
behind clock gates because the gating report failed them (run R11 gives the report and the reason). A later RTL
change needs a reason from a report, a review or a failing test, written in the record of the run that shows it.

The outline is locked: core 238.14 x 158.76 um, die 241.38 x 160.92 um, fixed in the floorplan settings and derived
in the specification's section 8. On the clock-gated netlist the starting utilization is 45.83%, and the floorplan
check passes it because neither neighbouring outline on the row, site and pin-track grid comes nearer 46%.

## Targets and measured results

Each figure names the run that made it. The runs are recorded in [runs/runs.rst](runs/runs.rst).

The table gives each figure of release 1.0 and of release 1.1 with the run that made it. A figure of release 1.1
that no run measured again is marked as release 1.0's.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, setup uncertainty 27 ps | setup slack +41.9 ps routed and extracted (R17) | +47.4 ps (R22) |
| APB clock | 5.0 ns, asynchronous | met, routed and extracted, at SS, TT and FF (R17) | met (R22) |
| Hold at SS, TT and FF, both modes | uncertainty 8 ps | +24.0 ps at SS, +13.1 ps at TT, +6.4 ps at FF (R17) | +24.1 ps, +12.9 ps, +6.4 ps (R22) |
| Port budgets (window 470 ps, block 330 ps, result 400 ps, APB 2.0 ns) | from the mean clock arrival | met, routed and extracted (R17) | met (R22) |
| Clock insertion delay, skew | 350 ps, 80 ps | 261.6 ps latency, 22.2 ps skew, port registers 13.4 ps off the mean (R17) | the same (R22), clock tree frozen |
| Clock over every sink, SRAM clock pins included (own report, placement wires) | 350 ps, 80 ps | 290.7 ps and 22.2 ps at SS, 191.4 ps and 17.4 ps at FF (R18) | 290.6 ps and 22.2 ps at SS, 191.4 ps and 17.4 ps at FF (R22) |
| Starting utilization, outline | 46%, rectangle 1.5:1, die at most 38,843 um2 | 45.83%, core 238.14 x 158.76 um, die 38,842.9 um2 (R17) | outline frozen (R22) |
| SLVT share | at most 28% of cells | 2.0% at synthesis, 2.7% placed (R18) | 2.1% at synthesis, 4.2% in the final netlist (R22) |
| Clock gating | every register group with an enable | 38 clock gates, no ungated group of 8 bits or more shares an enable (R11) | the same (R22) |
| Routing layers | signals M1 to M7, M8 and M9 power | routed so (no wire on M8 or M9), DRC 0 on the sampled windows, LVS clean (R17) | the same (R22) |
| Static IR drop | 3% per rail | 2.57% VDD, 1.96% VSS (R17) | 2.57% VDD, 1.96% VSS (R22) |
| Power | none set | 46.10 mW on the workload run at TT (R17) | 46.10 mW (R22) |
| Network-band congestion | zero overflow on every layer | 0 on M2 to M7 (R17, runs/network_band_congestion.rpt) | as release 1.0, 199 nets rerouted (R22) |
| Throughput, 4K30 with four slots | at most 18,382 cycles per block | 10,836 cycles per block, `FIGURE block_cycles` (R17 bench) | 10,836 (R22 bench) |
| Repeated search at the invalidation edge | at most 1 cycle (release 1.1's goal) | 7,997 cycles, `FIGURE repeated_search_cycles` (R12) | 0 cycles (R22 bench) |
| Size | about 33,000 cells, the specification's planned size, corrected from the plan's 50,000 because 16 candidate columns are the top of the accepted range of 8 to 16 | 32,697 cells at synthesis, 38,359 routed (R17) | 33,320 at synthesis, 38,384 routed (R22) |
| Testbench | every run passes on the RTL | 12 of 12 runs pass; coverage 99.5% lines, 99.4% branches; mutants 90%, control 95% (R17) | 12 of 12 with the test change; 99.5% lines, 99.4% branches; mutants 90%, control 95% (R22) |
| Equivalence | final netlist equal to the RTL | proved, scan held off; gate simulation passes all 12 runs (R17) | proved against the patched RTL, scan held off; gate simulation passes all 12 runs (R22) |

Timing of paths through the SRAM macros rests on their typical-only views and is an estimate. Flat timing across a
hierarchy does not arise, because the block is one level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and
mutants checks, synthesis and the layout flow through detailed placement (stopping on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed
netlist against the RTL, the sign-off command's early check on the placed DEF, and the project's floorplan,
scan-target, SLVT, four-state, clock-gating and bound-assertion checks with their self-tests. Last it makes the patched
copy of release 1.1 (`make eco-tree`) and runs the sign-off command's lock, design, bench, coverage and mutants checks
of `signoff/balsa_me_eco.toml` on it (`make eco-bench`).

`make handoff` builds the layout to the hand-off views (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF of each
corner, SDC of each mode), with the ECO stage between detailed routing and the final database; doc/integration.rst
lists the views and their make targets. `make release-1.1` adds the ECO of release 1.1 (eco/repeated_search). `make
signoff` builds a clean clone to the hand-off views of release 1.0 and then to the ECO's, and runs the whole sign-off
of both configurations and the own checks on both layouts (`make own-checks` and `make eco-own-checks`: floorplan,
SLVT, four-state, scan shift, clock report, view read-back, clock gating and bound assertions), with the ECO's
self-test (`make eco-self-test`).

Required tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Yosys and Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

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
| eco/ | Functional ECO scripts and make targets, and the patches of release 1.1 (eco/repeated_search) |
| scripts/ | Own checks of the floorplan, scan and SLVT targets |
| tools/ | Tool commands, synthesis script and tool versions |
| signoff/ | Sign-off configurations of releases 1.0 and 1.1, locked limits and pending list |
| doc/ | Specification, interface specification and design review |
| runs/ | Run table, run records and the layout picture |
