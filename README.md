# Balsa-ME

Balsa-ME is the long-term-reference motion search engine of a video-conferencing encoder. It runs a coarse integer
search on 4:1-downsampled 8-bit luma: each 16x16 block is matched against up to four reference slots (the previous
frame and up to three long-term frames) over dx from -32 to 32 and dy from -16 to 16, and the best candidate by SAD
plus lambda times the distance from a predictor leaves on a 64-bit result port. Firmware reports lost frames over APB,
and blocks searched against a lost reference are searched again against acknowledged long-term slots. The block is
one hard macro, `balsa_me`, in ASAP7, with 16 candidate columns, eight 256x128 window SRAMs and two 64x64 block-queue
SRAMs. Release 2.0 runs its core clock at 1.25 GHz in the fast grade and at 1.125 GHz in the standard grade, from one
layout. Release 2.1 adds `balsa_me_compact`, the same design at the standard grade in 70.6% of the die area.

![Routed layout of release 2.0](runs/routed.png)

The picture shows the routed layout of release 2.0 (run R28): the eight window banks in pairs along the north edge,
the two queue macros in the centre gap, and the network band below the bank row.

## Release 2.1

Release 2.1 is commit 57e87bc. It adds a compact derivative of the macro beside the full-size macro of release 2.0, which is unchanged. The
derivative has the RTL, the testbench and the netlist of release 2.0, and is laid out at the standard grade (889 ps at
SS) in a die of 203.202 x 135.0 um, 27,432 um2, at 65.23% starting utilization against 45.83%. Both input streams
stay on the north edge and the result and APB ports on the south edge, each edge's pins in release 2.0's order, and
`clk` at the south-west corner. Its plan is the specification's section 14, and its review the design review's
section 4.

| Product | Core clock | Configuration | Locked limits | Build |
|---|---|---|---|---|
| Compact derivative | 889 ps, 1.125 GHz | `signoff/balsa_me_compact.toml` | `signoff/balsa_me_compact.limits.toml` | `make VARIANT=compact handoff`, in `build/compact` |

The derivative is built by the stage scripts of release 2.0 with settings of its own in `flow/settings/compact`, which
the stages lay over release 2.0's: the outline, 8 um bank channels, the pin table (written by `scripts/pin_plan.tcl`
from release 2.0's), placement density 0.55, a global-route adjustment of 0.20 on M2 to M5, and M5 supply straps every
3.6 um. The full-size macro built by the same scripts gives release 2.0's final DEF byte for byte (run R32).

The whole sign-off of `signoff/balsa_me_compact.toml` gave SIGNOFF PASS with 28 checks passed, setup +65.6 ps at SS,
hold +8.6 ps at FF, 46.66 mW on the workload at TT and an IR drop of 1.56% on VDD and 1.14% on VSS, and recorded its
figures in [runs/signoff.csv](runs/signoff.csv) (run R36). Its release run (`--release`) gave SIGNOFF PASS with 29
checks, the lock and the record (17 of 17) among them (run R37). `make signoff` on a clean clone of commit 57e87bc
built both layouts side by side, each final DEF byte for byte the recorded one, gave SIGNOFF PASS on all three
configurations with the record check 17 of 17 for each, and passed every own check on each layout and the ECO
self-test, in 51 min (run R38). Commits after 57e87bc change only run records and documents.

![Routed layout of the compact derivative](runs/routed_compact.png)

The picture shows the derivative's routed layout (run R36): the bank row spans 166 of the core's 200 um, the queue
macros stand in the 34.2 um centre gap, and the logic fills the 48.8 um below the bank row.

The hand-off views are those of release 2.0, written to `build/compact/final/` by `make VARIANT=compact handoff`, with
the standard grade's constraints only. [doc/integration.rst](doc/integration.rst), section 13, gives what the parent
takes.

## Release 2.0

Release 2.0 is commit 202dc3f. It is the function of release 1.1, implemented anew from the RTL and closed with the
core clock at 800 ps (1.25 GHz) at SS, in the outline and with the pins of release 1.1, so that the parent's floorplan
does not change. The same layout is signed off at both grades:

| Grade | Core clock | Configuration | Locked limits |
|---|---|---|---|
| Fast | 800 ps, 1.25 GHz | `signoff/balsa_me_fast.toml` | `signoff/balsa_me_fast.limits.toml` |
| Standard | 889 ps, 1.125 GHz | `signoff/balsa_me.toml` | `signoff/balsa_me.limits.toml` |

One functional SDC serves both grades: it takes the core period from the mode's variable `CORE_PERIOD`, which each
configuration sets and the flow exports. The fast grade's plan is the specification's section 13, and its review the
design review's section 3. The logic is built from LVT and SLVT cells, on the power grid of release 1.1. Every signal pin stands where release 1.1 put it, and `make check-lef` holds the abstract to release 1.1's.

The layout signs off at both grades. The whole sign-off of `signoff/balsa_me_fast.toml` gave SIGNOFF PASS with 28
checks passed, setup +38.9 ps at SS and hold +5.5 ps at FF, and recorded its figures in
[runs/signoff.csv](runs/signoff.csv); `signoff/balsa_me.toml` gave SIGNOFF PASS on the same layout with setup
+127.9 ps (run R28). The release runs (`--release`) of both configurations passed (run R29). `make signoff` on a clean clone of commit 202dc3f rebuilt the same layout, gave SIGNOFF PASS on both configurations with the record check passing 17 of 17 for each, and passed every own check and the ECO self-test (run R31). Commits after it change only run records and documents.

`make handoff` builds the views of release 2.0 into `build/flow/final/`. The table lists them.

| View | File | Make target |
|---|---|---|
| Layout | `balsa_me.gds`, merged, with the SRAM cells empty as the kit has them | `make gds` |
| Abstract, the same pins and size as release 1.1 | `balsa_me.lef` | `make lef` |
| Timing models at SS and FF, each written in a session of its own | `balsa_me_slow.lib`, `balsa_me_fast.lib` | `make liberty` |
| Netlist | `balsa_me.v` | `make netlist` |
| Parasitics of each sign-off corner | `balsa_me.slow.spef`, `balsa_me.typical.spef`, `balsa_me.fast.spef` | `make spef` |
| Constraints of each mode, standard grade | `balsa_me.func.sdc`, `balsa_me.shift.sdc` | `make sdc` |
| Constraints of each mode, fast grade | `balsa_me_fast.func.sdc`, `balsa_me_fast.shift.sdc` | `make sdc` |
| All of the above | | `make handoff` |
| Read-back of the views | | `make check-views` |

[doc/integration.rst](doc/integration.rst) gives what the parent takes for each grade, section 12 in particular.

## Release 1.1

Release 1.1 is commit 22e4c59. It is a functional ECO on the routed database of release 1.0, and its only change: a
result that transfers at the edge at which its slot is invalidated no longer discards the next block's search, which
release 1.0 repeated (up to 7,997 cycles, run R12). Its patches and the record of the ECO stand in
[eco/repeated_search](eco/repeated_search/README.rst). Both patches are applied to rtl/ and tb/ from release 2.0 on.

`make release-1.1-signoff` rebuilds it from the repository's history: it clones this repository into
`build/releases/1.1`, checks out commit 22e4c59 on a branch of its own and runs that commit's own `make signoff`,
which builds release 1.0 to its views, then the ECO of release 1.1, and signs off both. Run R30 did so: both configurations gave SIGNOFF PASS, the record check held each to its recorded figures, and every own check and the ECO self-test passed.

## Release 1.0

Release 1.0 is commit 97f9b6d. `make signoff` on a clean clone of it gave SIGNOFF PASS and every own check passed
(run R19), and the release run on its layout passed (run R20). It is rebuilt by checking out commit 97f9b6d and running
`make handoff` (the views) or `make signoff` (the views and the whole sign-off). `make release-1.1-signoff` builds it
too, as the first step of release 1.1.

## Status

Release 2.1's compact derivative is signed off (runs R36, R37 and R38) at 65.23% starting utilization, so the area goal is met in
the first outline, and no item of `balsa_me_compact` is open in [signoff/pending](signoff/pending). Its closure took
five global routes to clear a one-track overflow under the centre gap (run R33) and a denser M5 grid to bring the
queue macros' drop under the limit (runs R34 and R35). The specification's section 14 was written after the first
placement runs and the first routed layout, and its review after run R35, not before the first layout. Release 2.0
stays as it was: its layout built at the head equals the one built at 202dc3f (run R32).

Release 2.0 is signed off at both grades (runs R28, R29 and R31), on the locked outline and the pins of release 1.1.
[signoff/pending](signoff/pending) is empty: no check of either configuration is open. The speed grade was closed in
three layouts, each recorded: the first (run R25) met 800 ps but its pin placer had moved 376 pins, the second (runs
R26 and R27) kept the pins of release 1.1 but the queue macros' own power grid raised the IR drop over the limit, and
the third (run R28), with the grid of release 1.1, passed. No RTL change was needed, so the architecture and its
8-cycle bound are as in release 1.1.

Open items and known weaknesses:

- The compact derivative's zero overflow in the network band rests on a global-route adjustment of 0.20 on M2 to M5,
  against 0.25 in release 2.0. The detailed router finished without violations, but the band under the centre gap
  has less routing margin than release 2.0's.
- The derivative's hold at FF is +8.6 ps. A parent that times it flat can read hold a few picoseconds worse.
- The derivative and release 2.0 both name their module and macro `balsa_me`, so one chip takes one of them.

- Four mutants survive (numbers 11, 15, 28 and 93 of the sign-off command's draw on the clock-gated RTL) with no
  killing test, as in releases 1.0 and 1.1. [runs/mutants.rst](runs/mutants.rst) gives for each why no check of the
  specified port behaviour can fail it.
- The VDD drop of the fast grade, 2.86%, leaves 0.14 points of the 3% limit, and the parent 1.0 mV on VDD at that
  grade (doc/integration.rst, section 7). The worst node is a queue macro's supply pin. A grid of the queue macros'
  own raised the drop (run R27), and denser core straps were not tried.
- Hold at FF is +5.5 ps in sign-off. A parent that times the block flat can read hold inside it a few picoseconds
  worse than the block alone, so the parent's flat timing must be checked at FF.
- The bench runs at the standard grade's period (`design.json`) in every check but the fast grade's power run. The
  bench counts cycles, and the gate simulation has no cell delays, so the period changes neither, but no bench run of
  the fast configuration toggles the clock at 0.8 ns except the power workload.
- Weaknesses of the repeated-search test, listed in run R21: the one-edge allowance is checked only where the next
  block's slot set leaves out the invalidated slot; only SLOT writes re-queue a block twice; the APB write just before
  a core reset is accepted with or without `apb_pslverr`; outside `test=edges` the named-slot check is exact only
  within a latency bound.
- The ECO comparison rebuilds a point that its SAT check cannot decide within its conflict limit, which is safe but
  may add cells.
- The lock check is not applicable in clones (runs R30 and R31), since no locked copy sits beside them.
- Paths, power and IR drop that touch the SRAM macros rest on their typical-only views and are estimates. DRC runs on
  85 of the 425 windows that the sign-off command draws. The kit has no LVS deck, so LVS traces metal and vias to the
  cells' pins.
- The hand-off timing models carry the block's derates in their setup and hold arcs but not in their clock-to-output
  arcs, so the parent must time the block with the 5% OCV derates on (run R15, doc/integration.rst).
- Not gated, because the gating report cannot prove one load enable for registers whose load condition reads the
  register itself: the error counters (48 bits) and the window writer's row counters and place states (104 bits).

## Targets and measured results

Each figure names the run that made it, and the runs are recorded in [runs/runs.rst](runs/runs.rst). Every row gives
the figure of each release at the same stage. Release 1.1's layout is release 1.0's with the ECO, so a figure that the
ECO did not change is release 1.0's. Release 2.0's two columns are one layout timed at each grade, and release 2.1's
column is the compact derivative's own layout.

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0, fast grade | Release 2.0, standard grade | Release 2.1, compact, standard grade |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock at SS, 5% OCV, setup slack routed and extracted | 889 ps (800 ps fast grade), setup uncertainty 27 ps | +41.9 ps at 889 ps (R17) | +47.4 ps at 889 ps (R22) | +38.9 ps at 800 ps (R28) | +127.9 ps at 889 ps (R28) | +65.6 ps at 889 ps (R36) |
| APB clock | 5.0 ns, asynchronous | met at SS, TT and FF (R17) | met (R22) | met (R28) | met (R28) | met (R36) |
| Hold at SS, TT and FF, both modes | uncertainty 8 ps | +24.0, +13.1, +6.4 ps (R17) | +24.1, +12.9, +6.4 ps (R22) | +20.7, +12.1, +5.5 ps (R28) | +20.7, +12.1, +5.5 ps (R28) | +17.1, +11.2, +8.6 ps (R36) |
| Port budgets (window 470 ps, block 330 ps, result 400 ps, APB 2.0 ns) | from the mean clock arrival | met (R17) | met (R22) | met (R28) | met (R28) | met (R36) |
| Clock latency and skew at SS, sign-off | 350 ps, 80 ps | 261.6 ps, 22.2 ps, port registers 13.4 ps off the mean (R17) | the same, clock tree frozen (R22) | 261.9 ps, 28.0 ps, port registers 14.7 ps off (R28) | the same layout (R28) | 248.0 ps, 24.1 ps, port registers 9.1 ps off (R36) |
| Clock over every sink, SRAM clock pins included (own report) | 350 ps, 80 ps | 290.7 and 22.2 ps at SS, 191.4 and 17.4 ps at FF (R18) | 290.6 and 22.2 ps at SS, 191.4 and 17.4 ps at FF (R22) | 290.4 and 25.4 ps at SS, 192.0 and 19.0 ps at FF (R28) | the same layout (R28) | 277.4 and 29.9 ps at SS, 178.0 and 21.8 ps at FF (R36) |
| Starting utilization, outline | 46%, rectangle 1.5:1, die at most 38,843 um2; compact: at least 65%, die at most 27,530 um2 | 45.83%, die 38,842.9 um2 (R17) | outline frozen (R22) | 45.83%, the same outline (R28) | the same layout (R28) | 65.23%, die 27,432.3 um2 against 65% and at most 27,530 um2 (R36) |
| Pins (own LEF and pin-order comparisons) | those of release 1.1; compact: release 2.0's edge and order | - | release 1.0's LEF (R22) | equal to release 1.1's (R28) | the same layout (R28) | release 2.0's edges and order on each edge, own pin-order check (R36) |
| SLVT share of the final netlist | at most 28% of cells | 4.1%, 1,562 of 38,359 (R17) | 4.2%, 1,612 of 38,384 (R22) | 2.1%, 808 of 38,714 (R28) | the same layout (R28) | 1.1%, 436 of 39,014 (R36) |
| Clock gating | every register group with an enable | 38 clock gates (R11) | the same (R22) | 38 clock gates, gating report passes (R28) | the same layout (R28) | 38 clock gates, gating report passes (R36) |
| Routing layers | signals M1 to M7, M8 and M9 power | routed so, DRC 0 on the sampled windows, LVS clean (R17) | the same (R22) | the same (R28) | the same layout (R28) | the same (R36) |
| Static IR drop, VDD and VSS | 3% per rail | 2.57%, 1.96% (R17) | 2.57%, 1.96% (R22) | 2.86%, 2.00% (R28) | 2.58%, 1.80% (R28) | 1.56%, 1.14% (R36) |
| Power on the workload at TT | none set | 46.10 mW at 1.125 GHz (R17) | 46.10 mW (R22) | 51.82 mW at 1.25 GHz (R28) | 46.75 mW at 1.125 GHz (R28) | 46.66 mW at 1.125 GHz (R36) |
| Network-band congestion | zero overflow on every layer | 0 on M2 to M7 (R17) | as release 1.0, 199 nets rerouted (R22) | 0 on M2 to M7 (R28) | the same layout (R28) | 0 on M2 to M7 (R36) |
| Throughput, 4K30 with four slots | at most 18,382 cycles per block | 10,836 cycles (R17) | 10,836 (R22) | 10,836 (R28) | 10,836 (R28) | 10,836 (R36) |
| Repeated search at the invalidation edge | at most 1 cycle, release 1.1's goal | 7,997 cycles (R12) | 0 cycles (R22) | 0 cycles (R28) | 0 cycles (R28) | 0 cycles (R36) |
| Size | about 33,000 cells, the specification's planned size | 32,697 at synthesis, 38,359 routed (R17) | 33,320 at synthesis, 38,384 routed (R22) | 32,914 at synthesis, 38,714 routed (R28) | the same layout (R28) | 32,914 at synthesis, release 2.0's netlist, 39,014 routed (R36) |
| Testbench | every run passes on the RTL | 12 of 12 runs; coverage 99.5% lines, 99.4% branches; mutants 90%, control 95% (R17) | 12 of 12 with the test change; 99.5%, 99.4%; 90%, 95% (R22) | 12 of 12; 99.5%, 99.4%; 90%, 95% (R28) | the same RTL and bench (R28) | 12 of 12; 99.5%, 99.4%; 90%, 95% (R36) |
| Equivalence | final netlist equal to the RTL | proved, scan held off; gate simulation passes (R17) | proved against the patched RTL (R22) | proved, scan held off; gate simulation passes (R28) | the same layout (R28) | proved, scan held off; gate simulation passes (R36) |

Timing of paths through the SRAM macros, the power and the IR drop rest on the SRAMs' typical-only views and are
estimates. Flat timing across a hierarchy does not arise, because the block is one level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and
mutants checks of the fast grade's configuration, and the lock and design checks of the standard grade's (the RTL and
the bench are the same, and the bench runs at the period of `design.json`). It then runs synthesis and the layout flow
at 800 ps through detailed placement, stopping on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply. The equivalence check of the placed netlist against the RTL follows, then the
sign-off command's early check of both configurations on the placed DEF, and the project's floorplan, scan-target,
SLVT, four-state, clock-gating and bound-assertion checks with their self-tests, and the self-tests of the drop-in and
congestion checks, and of the compact derivative's pin-order check. It then builds the compact derivative at 889 ps
through detailed placement (`make ci-compact`), proves its placed netlist equivalent to the RTL, runs its early check
on the placed DEF, and its floorplan, scan-target and SLVT checks.

`make handoff` builds the layout to the hand-off views, with the ECO stage between detailed routing and the final
database. `make VARIANT=compact` runs the same targets for the compact derivative, in `build/compact`. `make signoff` builds
a clean clone to the views, release 2.0 and the derivative side by side (8 and 6 threads), runs the whole sign-off of
all three configurations, and then on each layout every own check (`make own-checks`: floorplan, SLVT, four-state, scan shift, clock report over every sink at SS and
FF, view read-back, clock gating, bound assertions, the drop-in LEF comparison of release 2.0, the pin-order comparison of the derivative and the network-band congestion
report) and the ECO scripts' self-test on the layout's own database (`make eco-self-test`). The ECO scripts of eco/ take a
change as `make eco-layout CHANGE=NAME`, with the change's patches in eco/NAME, on the routed database of the head.

Required tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Yosys and Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | Behavioural models of the two SRAM macros |
| model/ | Bit-exact reference model and its vector generator |
| tb/ | Self-checking top-level testbench and its bound assertions, as locked |
| tests/ | Generated test vectors and own-check cases (tests/cases), with the abstracts of releases 1.1 and 2.0 |
| constraints/ | SDC of the functional and shift modes, for both grades |
| flow/ | Layout stages and their settings, with the pin table of release 1.1, and the compact derivative's settings in flow/settings/compact |
| eco/ | Functional ECO scripts and make targets, and the record of release 1.1 (eco/repeated_search) |
| scripts/ | Own checks |
| tools/ | Tool commands, synthesis script and tool versions |
| signoff/ | Sign-off configurations of both grades and of the compact derivative, locked limits and pending list |
| doc/ | Specification, interface specification, design review and integration notes |
| runs/ | Run table, run records and the layout picture |
