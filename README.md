# Balsa-ME

Balsa-ME is the long-term-reference motion search engine of a video-conferencing encoder. It runs a coarse integer
search on 4:1-downsampled 8-bit luma. Each 16x16 block is matched against up to four reference slots (the previous frame
and up to three long-term frames) over dx from -32 to 32 and dy from -16 to 16, and the best candidate by SAD plus
lambda times the distance from a predictor leaves on a 64-bit result port. Firmware reports lost frames over APB, and
blocks searched against a lost reference are searched again against acknowledged long-term slots. The block is one hard
macro, `balsa_me`, in ASAP7, with 16 candidate columns, eight 256x128 window SRAMs and two 64x64 block-queue SRAMs.
Release 2.0 runs its core clock at 1.25 GHz in the fast grade and at 1.125 GHz in the standard grade, from one layout.
Release 2.1 adds `balsa_me_compact`, the same design at the standard grade in 70.6% of the die area. Release 2.2 is
release 2.0 with more supply metal over the queue macros, added as a metal-only ECO, so that the block's own IR drop
leaves the parent more than a point of the 3% limit on each rail. Release 2.3 adds `balsa_me_compact_fast`, the compact
derivative closed at the fast grade with release 2.1's outline and pins, so that a parent floorplanned for release 2.1
takes it in the same place. Release 2.4 lays out all four products again, with their outlines, pins and abstracts, from
RTL that repairs four faults of every earlier release: the window stream could hang on gaps, lost columns and newly
valid slots, an old frame's beat could be written into a new frame, and a transfer could be taken at an edge at which a
domain was in reset. Release 2.5 lays out all four products again from RTL that mends release 2.4's supply rule, so that
a search no longer leaves out a valid slot whose beats wait only for a place that an earlier block's result holds.

<img src="runs/routed.png" alt="Routed layout of release 2.0" width="480">

The routed layout of release 2.0 (run R28) has the eight window banks in pairs along the north edge, the two queue
macros in the centre gap and the network band below the bank row.

## Targets and measured results

The table gives each target of the specification against the figures measured on the products of release 2.5, one
column for each product, with the run that made each figure. The runs are recorded in [runs/runs.rst](runs/runs.rst).
The two columns of the power-grid ECO are one layout timed at each grade, and the compact derivatives have layouts of
their own. The full-size macro without the ECO (`balsa_me`, `balsa_me_fast`) is in the release history below, with
the figures of releases 2.0 to 2.4.

| Target | Limit | Compact, fast grade (`balsa_me_compact_fast`) | Power-grid ECO, fast grade (`balsa_me_fast_grid`) | Power-grid ECO, standard grade (`balsa_me_grid`) | Compact, standard grade (`balsa_me_compact`) |
| --- | --- | --- | --- | --- | --- |
| Static IR drop, VDD and VSS | 3% per rail; goal 2.0% for the ECO and the fast compact derivative | 1.73%, 1.28% (R56) | 1.71%, 1.74% (R56) | 1.55%, 1.57% (R56) | 1.56%, 1.15% (R56) |
| Core clock at SS, 5% OCV, setup slack routed and extracted | 889 ps (800 ps fast grade), setup uncertainty 27 ps | +39.6 ps at 800 ps (R56) | +34.8 ps at 800 ps (R56) | +123.8 ps at 889 ps (R56) | +83.9 ps at 889 ps (R56) |
| APB clock | 5.0 ns, asynchronous | met (R56) | met (R56) | met (R56) | met (R56) |
| Hold at SS, TT and FF, both modes | uncertainty 8 ps; goal 6 ps for the fast compact derivative | +19.3, +13.2, +8.0 ps (R56) | +19.2, +12.5, +7.8 ps (R56) | +19.2, +12.5, +7.8 ps (R56) | +13.1, +11.4, +8.7 ps (R56) |
| Port budgets (window 470 ps, block 330 ps, result 400 ps, APB 2.0 ns) | from the mean clock arrival | met (R56) | met (R56) | met (R56) | met (R56) |
| Clock latency and skew at SS, sign-off | 350 ps, 80 ps | 240.3 ps, 27.5 ps, port registers 15.3 ps off (R56) | 265.9 ps, 22.3 ps, port registers 8.0 ps off (R56) | the same layout (R56) | 248.8 ps, 17.9 ps, port registers 6.7 ps off (R56) |
| Clock over every sink, SRAM clock pins included (own report) | 350 ps, 80 ps | 280.2 and 28.5 ps at SS, 181.0 and 18.3 ps at FF (R56) | 296.7 and 24.5 ps at SS, 193.9 and 19.4 ps at FF (R56) | the same layout | 277.3 and 20.5 ps at SS, 182.3 and 16.5 ps at FF (R56) |
| Metal-only change (frozen check against the full-size layout) | cells, places, fill, netlist, clock tree, pins, outline, V8 and M9 unchanged | not an ECO | 0 cells added, removed, resized or moved; 69 nets rerouted (R56) | the same layout (R56) | not an ECO |
| Starting utilization, outline | 46%, rectangle 1.5:1, die at most 38,843 um2; compact: at least 65%, die at most 27,530 um2 | 65.38%, release 2.1's outline, die 27,432.3 um2 (R56) | 45.94%, release 1.1's outline (R56) | the same layout (R56) | 65.38%, die 27,432.3 um2 (R56) |
| Pins (own LEF and pin-order comparisons) | those of release 1.1; compact: release 2.0's edge and order; fast compact: those of release 2.1 | equal to release 2.1's, LEF byte for byte release 2.1's (R56) | equal to release 1.1's, LEF byte for byte release 2.0's (R56) | the same layout | release 2.0's edges and order on each edge, LEF byte for byte release 2.1's (R56) |
| SLVT share of the final netlist | at most 28% of cells | 1.6%, 612 of 39,240 (R56) | 4.6%, 1,839 of 39,700 (R56) | the same layout (R56) | 1.7%, 674 of 39,489 (R56) |
| Clock gating | every register group with an enable | 38 clock gates, gating report passes (R56) | 38 clock gates, gating report passes (R56) | the same layout | 38 clock gates, gating report passes (R56) |
| Routing layers | signals M1 to M7, M8 and M9 power | routed so, DRC 0 on the sampled windows, LVS clean (R56) | routed so, DRC 0 on the sampled windows, LVS clean (R56) | the same layout (R56) | routed so, DRC 0 on the sampled windows, LVS clean (R56) |
| Power on the workload at TT | none set | 51.91 mW at 1.25 GHz (R56) | 51.93 mW at 1.25 GHz (R56) | 46.84 mW at 1.125 GHz (R56) | 46.96 mW at 1.125 GHz (R56) |
| Network-band congestion | zero overflow on every layer | 0 on M2 to M7 (R56), [report](runs/network_band_congestion_release_2.5_compact_fast.rpt) (R57) | 0 on M2 to M7 (R56), [report](runs/network_band_congestion_release_2.5_grid.rpt) (R57) | the same layout (R56) | 0 on M2 to M7 (R56), [report](runs/network_band_congestion_release_2.5_compact.rpt) (R57) |
| Throughput, 4K30 with four slots | at most 18,382 cycles per block | 10,836 (R56) | 10,836 (R56) | 10,836 (R56) | 10,836 (R56) |
| Repeated search at the invalidation edge | at most 1 cycle, release 1.1's goal | 0 cycles (R56) | 0 cycles (R56) | 0 cycles (R56) | 0 cycles (R56) |
| Size | about 33,000 cells, the specification's planned size | 33,052 at synthesis, 39,240 routed (R56) | 33,052 at synthesis, 39,700 routed (R56) | the same layout (R56) | 33,052 at synthesis, 39,489 routed (R56) |
| Testbench | every run passes on the RTL | 12 of 12 and the 5 repair tests; 99.5%, 99.4%; 90%, 95% (R56) | 12 of 12 runs and the 5 repair tests; coverage 99.5% lines, 99.4% branches; mutants 90%, control 95% (R56) | the same RTL and bench (R56) | 12 of 12 and the 5 repair tests; 99.5%, 99.4%; 90%, 95% (R56) |
| Equivalence | final netlist equal to the RTL | proved, scan held off; gate simulation passes (R56) | proved, scan held off; gate simulation passes (R56) | the same layout (R56) | proved, scan held off; gate simulation passes (R56) |

Timing of paths through the SRAM macros, the power and the IR drop rest on the SRAMs' typical-only views and are
estimates. Flat timing across a hierarchy does not arise, because the block is one level.

The network band's congestion report of each released layout is committed as the flow wrote it, for the layout whose
final DEF is the recorded one (run R49): release 2.0's in
[runs/network_band_congestion_release_2.0.rpt](runs/network_band_congestion_release_2.0.rpt), release 2.1's in
[runs/network_band_congestion_release_2.1.rpt](runs/network_band_congestion_release_2.1.rpt), release 2.2's, from its
own congestion check, in [runs/network_band_congestion_release_2.2.rpt](runs/network_band_congestion_release_2.2.rpt),
and release 2.3's in [runs/network_band_congestion_release_2.3.rpt](runs/network_band_congestion_release_2.3.rpt).
Release 1.0's (run R17) is [runs/network_band_congestion_release_1.0.rpt](runs/network_band_congestion_release_1.0.rpt).
Release 2.4's reports were kept from the clean clone of run R54, whose final DEFs are the recorded ones:
[runs/network_band_congestion_release_2.4_full.rpt](runs/network_band_congestion_release_2.4_full.rpt) for the full-size
macro, [runs/network_band_congestion_release_2.4_compact.rpt](runs/network_band_congestion_release_2.4_compact.rpt),
[runs/network_band_congestion_release_2.4_grid.rpt](runs/network_band_congestion_release_2.4_grid.rpt) from the ECO's
own congestion check, and
[runs/network_band_congestion_release_2.4_compact_fast.rpt](runs/network_band_congestion_release_2.4_compact_fast.rpt).
Release 2.5's were kept from the clean clone of run R57, whose final DEFs are those of run R56:
[runs/network_band_congestion_release_2.5_full.rpt](runs/network_band_congestion_release_2.5_full.rpt),
[runs/network_band_congestion_release_2.5_compact.rpt](runs/network_band_congestion_release_2.5_compact.rpt),
[runs/network_band_congestion_release_2.5_grid.rpt](runs/network_band_congestion_release_2.5_grid.rpt) and
[runs/network_band_congestion_release_2.5_compact_fast.rpt](runs/network_band_congestion_release_2.5_compact_fast.rpt).

## Status and open items

Release 2.5 is signed off at commit 7f9ebc8: the recorded sign-off of all six configurations passed, and every own check
passed on its four layouts (run R56), and `make signoff` on a clean clone of that commit rebuilt the four layouts byte
for byte and passed all six configurations with every own check and both ECO self-tests (run R57). Its RTL is that of
run R55 (commit 9e46c68), whose new test fails on the RTL of release 2.4 and passes on the mend, with every earlier test
passing unchanged. Releases 2.0 to 2.4 are signed off at their own commits (runs R28 to R31, R36 to R38, R41 and R42,
R46 to R48, R53 and R54), and each is rebuilt by checking out its commit. Releases 2.0 to 2.3 carry the four faults
that release 2.4 repairs, and release 2.4 the supply rule that release 2.5 mends.
[signoff/pending](signoff/pending) is empty.

Open items and known weaknesses:

- No release run (`signoff run --release`) was made for releases 2.4 and 2.5. Release 2.4's `make signoff` (run R54) ran
  its two phases in two clean clones of the same commit.
- The power-grid ECO's hot row is named by a cell instance, so each new layout needs the setting read again from the
  sign-off drop check. Its script now stops on a strap that takes no via, but that check was seen to fail only on the
  layout of run R56 with release 2.4's setting, not on a planted fault of the ECO's self-test.
- No mutant of the sign-off command's draw falls in release 2.5's second replacement permission, so the mend rests on
  `earlier_block` and the bound assertions (runs R55 and R56).
- The flow holds every data input's port net through the repairs after the clock tree (run R53), so that the buffer
  at each input pin stays there and no port wire lies outside the timing models. The repairs therefore cannot buffer
  or resize on those nets, and a slew or load miss between a pin and its buffer would stay for sign-off to find.
- The design's bench holds twelve runs, the most that the sign-off command's bench check takes, so the five repair tests
  run as its extra bench. The coverage and mutants checks run them and fail if one fails, and `make assertions` runs
  them, but the bench check does not, and a release run counts only the twelve.
- The repair tests drive the gaps, the new slot, the stale beats and a beat that waits only for an earlier block's
  place at a few inputs each (runs R51 and R55). They do not drive a block that needs both slots of the stalled beat,
  a stall behind a late descriptor or a re-queue, or the three-cycle filter at its boundary.
- Both compact derivatives' zero overflow in the network band rests on global-route adjustments of 0.20 on M2, M3 and M5
  and 0.10 on M4, against 0.25 in release 2.0, and the standard grade's also on a second legalization of the 1,447 cells
  under the centre gap west of the queue stack with a site of padding on each side (run R53). Without them one gcell
  edge at y = 44.5 um, which 16 or 17 bank read-select lanes cross with the window writer's local nets, overflowed by a
  track. The detailed router finished without violations, but the band under the centre gap has less routing margin than
  release 2.0's, and the margin is less than a track at that edge.
- Both compact derivatives hold back only 10% of M4 for the detailed router, against 20% in release 2.1 and 25% in
  release 2.0. At 20%, release 2.3's first global route overflowed by a track on one M6 edge at queue macro 1's
  south-west corner, on the bank read select's wires (run R45), and release 2.4's standard grade at the edge above (run
  R53). Their zero band overflow is measured at that setting, with an M4 resource of 450,626 against 403,290 in release
  2.1's report, so the global route's margin does not show that M4 has room there. The evidence is the detailed router's
  result (0 violations, runs R45 and R53) and sign-off (runs R46, R47 and R53), whose sampled DRC windows in run R47
  miss the corner; one of three further DRC draws on release 2.3 covers it, with no violation (run R49). The band's
  third planned attempt (density from the hot edges) was not tried (specification, sections 16.4, 16.5 and 16.8).
- Hold at FF is +7.5 to +8.7 ps in release 2.5's six configurations (run R56), against +7.2 to +7.7 ps in release 2.4,
  +5.5 ps in release 2.0, +6.2 ps in release 2.2, +8.6 ps in release 2.1 and +8.2 ps in release 2.3. A parent that times
  the block flat can read hold inside it a few picoseconds worse than the block alone, so the parent's flat timing must
  be checked at FF. Only the fast compact derivative's configuration holds hold to 6 ps by a goal.
- The fast compact derivative closed on its first placement at 800 ps in releases 2.3, 2.4 and 2.5, so the second and
  third attempts planned in the specification's section 16.8 (later skid clocks, gate placement, more hold margin) were
  not tried. The skid registers' paths keep some hold buffers on their internal side (14.5 and 21.6 ps on average on
  their worst paths, run R45), which their slack of +38 ps and more absorbs.
- The power-grid ECO's drops, 1.71% on VDD and 1.74% on VSS at the fast grade (run R56), arise among cells that the ECO
  does not touch, so a lower figure would need straps over the logic as well. In release 2.2 the ECO rerouted two clock
  leaf nets that its hot-row straps displace, and the router changed three nets besides those displaced, one of them a
  clock leaf net (run R40). The ECO's short check tests overlap only; spacing between the supplies rests on the router's
  report and sign-off DRC.
- The frozen check's `layers` key names the layers held unchanged, so the ECO's configurations list the layers that it
  leaves (V0, V8, M9, V9 and Pad) and give those it changes in their comment.
- Every product names its module and macro `balsa_me`, so one chip takes one of them.
- Four mutants survive (numbers 11, 15, 28 and 93 of the sign-off command's draw on the clock-gated RTL, and 11, 15, 30
  and 93 on the RTL of releases 2.4 and 2.5, where 30 makes 28's change, runs R52, R53 and R56) with no killing test, as
  in releases 1.0 and 1.1. [runs/mutants.rst](runs/mutants.rst) gives for each why no check of the specified port
  behaviour can fail it.
- The full-size macro's VDD drop at the fast grade, 2.86% in releases 2.0, 2.4 and 2.5 (runs R28, R53 and R56), still
  leaves the parent 0.14 points of the 3% limit (integration notes, section 7). The power-grid ECO is its cure, and a
  chip that keeps the full-size macro without it keeps that margin.
- The bench runs at the standard grade's period (`design.json`) in every check but the fast grade's power run. The bench
  counts cycles and the gate simulation has no cell delays, so the period changes neither, but only the power workload
  toggles the clock at 0.8 ns in the fast configuration.
- Weaknesses of the repeated-search test (run R21): the one-edge allowance is checked only where the next block's slot
  set leaves out the invalidated slot, only SLOT writes re-queue a block twice, the APB write just before a core reset
  is accepted with or without `apb_pslverr`, and outside `test=edges` the named-slot check is exact only within a
  latency bound.
- The ECO comparison rebuilds a point that its SAT check cannot decide within its conflict limit, which is safe but may
  add cells.
- The lock check is not applicable in clones (runs R30 and R31), since no locked copy sits beside them.
- DRC runs on 85 of the 425 windows that the sign-off command draws. The kit has no LVS deck, so LVS traces metal and
  vias to the cells' pins.
- The hand-off timing models carry the block's derates in their setup and hold arcs but not in their clock-to-output
  arcs, so the parent must time the block with the 5% OCV derates on (run R15, integration notes).
- The document check parses the reStructuredText files only, not README.md, and finds only "* " and "- " bullet lines
  joined to a paragraph, not numbered ones (run R50).
- The error counters (48 bits) and the window writer's row counters and place states (104 bits) are not gated, because
  the gating report cannot prove one load enable for registers whose load condition reads the register itself.

## Building and testing

Each product is signed off by a configuration of its own and held to its own locked limits.

| Product | Core clock | Configuration | Locked limits | Build folder |
|---|---|---|---|---|
| Full-size macro, fast grade (releases 2.0, 2.4 and 2.5) | 800 ps, 1.25 GHz | `signoff/balsa_me_fast.toml` | `signoff/balsa_me_fast.limits.toml` | `build/flow` |
| Full-size macro, standard grade (releases 2.0, 2.4 and 2.5) | 889 ps, 1.125 GHz | `signoff/balsa_me.toml` | `signoff/balsa_me.limits.toml` | `build/flow`, the same layout |
| Compact derivative (releases 2.1, 2.4 and 2.5) | 889 ps, 1.125 GHz | `signoff/balsa_me_compact.toml` | `signoff/balsa_me_compact.limits.toml` | `build/compact` |
| Compact derivative, fast grade (releases 2.3 to 2.5) | 800 ps, 1.25 GHz | `signoff/balsa_me_compact_fast.toml` | `signoff/balsa_me_compact_fast.limits.toml` | `build/compact_fast` |
| Power-grid ECO, fast grade (releases 2.2, 2.4 and 2.5) | 800 ps, 1.25 GHz | `signoff/balsa_me_fast_grid.toml` | `signoff/balsa_me_fast.limits.toml` | `build/grid` |
| Power-grid ECO, standard grade (releases 2.2, 2.4 and 2.5) | 889 ps, 1.125 GHz | `signoff/balsa_me_grid.toml` | `signoff/balsa_me.limits.toml` | `build/grid`, the same layout |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and
mutants checks of the fast grade and the lock and design checks of the standard grade, of both grades of the power-grid
ECO and of both compact derivatives, whose RTL and bench are the same. The bench's twelve runs are those of
`design.json`, and each configuration adds the five repair tests as an extra bench, which the coverage and mutants
checks run. Synthesis and the layout flow then run at 800 ps through detailed placement and stop on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. The placed netlist is proved
equivalent to the RTL, the sign-off command's early check of both configurations runs on the placed DEF, and the
project's floorplan, scan-target, SLVT, four-state, clock-gating and bound-assertion checks run with their self-tests,
as do the self-tests of the drop-in, congestion and pin-order checks. The document check (`make check-docs`) parses
every committed reStructuredText file with the distribution's docutils and fails on a message at warning level or above
or on a bullet line joined to the paragraph above it; its self-test (`make check-docs-self-test`) plants four faults
into copies of the specification (run R50). Last, `make ci-compact` builds the compact derivative at 889 ps through
detailed placement and runs its equivalence, early, floorplan, scan-target and SLVT checks, and `make ci-compact-fast`
does the same for the fast compact derivative at 800 ps. Both fit CI's time, since each placement takes a few minutes.

`make handoff` builds the layout to the hand-off views in `build/flow/final/`, with the ECO stage between detailed
routing and the final database. Each view has a target of its own (`make gds`, `lef`, `liberty`, `netlist`, `spef` and
`sdc`), `make check-views` reads them back, and the integration notes list the files in section 10. `make
VARIANT=compact` runs the same targets for the compact derivative, in `build/compact`, with the standard grade's
constraints only. Its settings in `flow/settings/compact` are laid over the full-size macro's, and its pin table is
written from the full-size macro's by `make pin-plan`. The integration notes give its views in section 13. `make
VARIANT=grid handoff` builds the full-size macro's final database and runs the power-grid ECO of eco/queue_straps on a
copy of it in `build/grid` (`make VARIANT=grid queue-straps-plan` prints its straps, vias and displaced nets without
building), and the integration notes give its views in section 14. `make VARIANT=compact_fast` builds the compact
derivative at 800 ps in `build/compact_fast`, with the fast grade's constraints only. Its settings in
`flow/settings/compact_fast` are laid over the derivative's, its abstract and pin order are held to release 2.1's
(`tests/cases/release_2.1`), and the integration notes give its views in section 15. `make VARIANT=NAME reading` times a
layout at another core period (`READ_PERIOD`, ps) and lists its endpoints by register and band, at the final stage or
another (`READ_STAGE`) and for setup or hold (`READ_VIEW`).

`make signoff` builds a clean clone to the views, the full-size macro and the compact derivative side by side (8 and 6
threads), then the fast compact derivative beside the power-grid ECO (6 and 8 threads), runs the whole sign-off of all
six configurations, two layouts at a time with a layout's two grades side by side (4 jobs each, 6 for a compact
derivative), and then on each layout every own check (`make own-checks`), the functional ECO scripts' self-test on the
full-size macro's database (`make eco-self-test`) and the power-grid ECO's self-test with a planted short (`make
queue-straps-self-test`). The own checks are the floorplan, SLVT, four-state, scan shift, the clock report over every
sink at SS and FF, view read-back, clock gating, bound assertions, the drop-in LEF comparison of the full-size macro and
its ECO against release 1.1 and of the fast compact derivative against release 2.1 (`make check-lef`), the pin-order
comparison of both derivatives and the network-band congestion report. The ECO scripts of eco/ take a change as `make
eco-layout CHANGE=NAME`, with the change's patches in eco/NAME, on the routed database of the head.

`make VARIANT=NAME keep-congestion-report RUN=Rnn` copies a product's network-band congestion report to
`runs/network_band_congestion_release_2.5_VARIANT.rpt`, headed by a line that names the script that wrote it, the
product's final DEF, the run and the commit. It refuses a checkout with uncommitted changes and a final DEF whose
SHA-256 is not the recorded one, so it is run in the clean checkout that built the layout.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | Behavioural models of the two SRAM macros |
| model/ | Bit-exact reference model and its vector generator |
| tb/ | Self-checking top-level testbench and its bound assertions |
| tests/ | Generated test vectors and own-check cases (tests/cases), with the abstracts of releases 1.1, 2.0 and 2.1 |
| constraints/ | SDC of the functional and shift modes, for both grades |
| flow/ | Layout stages and their settings, with the pin table of release 1.1, the compact derivative's settings in flow/settings/compact and those at the fast grade in flow/settings/compact_fast |
| eco/ | Functional ECO scripts and make targets, the record of release 1.1 (eco/repeated_search) and release 2.2's power-grid ECO (eco/queue_straps) |
| scripts/ | Own checks, the document check and the generator of the committed congestion reports |
| tools/ | Tool commands, synthesis script and tool versions |
| signoff/ | Sign-off configurations of both grades of releases 2.0 and 2.2 and of the compact derivative at each grade, locked limits and pending list |
| doc/ | Specification, interface specification, design review and integration notes |
| runs/ | Run table, run records, the layout pictures and the network band's congestion report of each release (runs/network_band_congestion_release_*.rpt) |

Required tools: the sign-off command `signoff` (the project's sign-off, and only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Yosys and Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the distribution's
python3-docutils, which `.ci/run` installs, for the document check.

## Release history

Each release is rebuilt from its commit. The run table in [runs/runs.rst](runs/runs.rst) names the record of every
run.

### Release 2.5

Release 2.5 is commit 7f9ebc8. It lays out all four products again from the RTL of run R55 (commit 9e46c68), which mends
the supply rule of release 2.4: a beat of another slot that waits for a ring place leaves the searched slot out only
where it would still wait if every block before the searched one had left (interface specification, sections 4.2, 4.4
and 12). The new test `earlier_block` fails on the RTL of release 2.4 and passes on the mend, and the 15 earlier runs
give the same results and cycle counts on both (run R55). Each product keeps its outline, pins, abstract (the LEF byte
for byte that of release 2.4) and layout settings. The power-grid ECO's hot row moved beside the new layout's worst VSS
node, and its script now stops on a strap that takes no via, since release 2.4's hot cell left two straps apart from the
grid on this layout (specification, section 15.11). The full-size macro gave setup +35.2 ps at 800 ps and +124.2 ps at
889 ps, hold +7.5 ps at FF, IR drop 2.86% and 2.16% at the fast grade and 2.58% and 1.95% at the standard grade, and
51.93 and 46.84 mW (run R56); its other figures are the power-grid ECO's in the table above. The recorded sign-off of
all six configurations passed (run R56), and `make signoff` on a clean clone of 7f9ebc8 rebuilt the four layouts byte
for byte and passed all six configurations with every own check and both ECO self-tests (run R57). The integration
notes' section 17 gives what a parent of release 2.4 takes again.

### Release 2.4

Release 2.4 is commit fb30128. It lays out all four products again from the RTL of run R51 (commit 5d8677b), which
repairs four faults that releases 1.0 to 2.3 all have: the window stream's hangs on gaps, lost columns and newly valid
slots, old frames' beats that wait in the input buffer across a slot's invalidation, and transfers at an edge at which a
domain is in reset (interface specification, sections 4.3, 4.4, 9.1, 10.1 and 11). Four new tests of the bench fail on
the RTL of release 2.3 and pass on the repair (run R51). Each product keeps its outline, pins and abstract (the LEF byte
for byte that of its earlier release) and its settings, with two changes to the flow and one to the power-grid ECO's
(run R53): every data input keeps the buffer at its pin through the repairs after the clock tree, since in the first
layouts of the repaired RTL (run R52) a repair had left a port wire that the timing model does not show, and the compact
derivative at the standard grade reserves 10% of M4, as the fast one does, and legalizes the cells under the centre gap
once more with padding, since one band edge overflowed by a track without them, and the ECO's hot-row straps stand
beside the new layout's one VSS node over 2.0% (specification, section 15.10). The full-size macro gave setup +24.4 ps
at 800 ps and +113.4 ps at 889 ps, hold +7.7 ps at FF, IR drop 2.86% and 2.18% at the fast grade and 2.58% and 1.97% at
the standard grade, and 51.85 and 46.77 mW (run R53); its other figures are the power-grid ECO's in the table above. The
recorded sign-off of all six configurations passed (run R53), and on clean clones of fb30128 the layouts were rebuilt
byte for byte and all six configurations passed with every own check and both ECO self-tests (run R54). The integration
notes' section 16 gives what a parent of an earlier release takes again.

### Release 2.3

Release 2.3 is commit 111ae0a. It adds `balsa_me_compact_fast`, the compact derivative of release 2.1 closed at the
fast grade's 800 ps in release 2.1's outline, with its pins, supply straps and abstract (the LEF is byte for byte
release 2.1's), laid out from release 2.0's synthesized netlist with the settings of `flow/settings/compact_fast`
over the derivative's. Its plan is the specification's section 16, written from release 2.1's layout read at 800 ps
(run R44: 171 failing endpoints, worst -23.7 ps, mostly the window skid, whose paths carried the window pins' hold
buffers), and reviewed in the design review's section 6 before the first layout. Built at 800 ps with the hold repairs
keeping 30 ps of setup, the layout met timing at its first placement, and one M6 track of overflow at the queue
stack's corner was cleared by reserving 10% of M4 in place of 20% (run R45). The recorded sign-off (run R46) and the
release run (run R47, 29 checks, the record 17 of 17) passed, and `make signoff` on a clean clone rebuilt all four
layouts byte for byte and passed all six configurations, every own check and both ECO self-tests in 82 min (run R48).
Its figures are those of the table above, and the integration notes' section 15 gives the views that a parent of
release 2.1 takes again.

### Release 2.2

Release 2.2 is commit 12c1124, a metal-only ECO on release 2.0's final database, in eco/queue_straps. It adds three VDD
and three VSS M5 straps over the queue macros, each with vias to the macros' M4 stripes, the M6 straps and the M8
straps, and four VSS strap segments on the two rows of the hottest VSS nodes, and reroutes the 123 signal nets that they
displace. Its plan is the specification's section 15, reviewed in the design review's section 5 before the first build.
The drop estimates of run R39 chose the chains to M8, and the first build and sign-off (run R40) met every limit and the
2.0% goal, and failed only the frozen table's layer list, which names held layers. The recorded sign-off (run R41) and
the release runs (run R42, 30 checks each, the record 17 of 17) passed at both grades. Its figures are those of the
table above, and the integration notes' section 14 gives the views that change (GDS, DEF, SPEF and Liberty) and those
that do not (LEF, netlist and SDC).

### Release 2.1

Release 2.1 is commit 57e87bc. It adds the compact derivative, which lays out the RTL, testbench and netlist of
release 2.0 at the standard grade in a die of 203.202 x 135.0 um (27,432 um2), with release 2.0's pin edges and order.
The derivative's plan is the specification's section 14, written after the first placement runs and the first routed
layout, and its review, the design review's section 4, followed run R35. Closure took five global routes to clear a
one-track overflow under the centre gap (run R33) and a denser M5 grid to bring the queue macros' drop under the limit
(runs R34 and R35). Its figures are those of the table above. The release run gave SIGNOFF PASS with 29 checks and the
record 17 of 17 (run R37), and `make signoff` on a clean clone rebuilt both layouts byte for byte and passed all three
configurations, every own check and the ECO self-test in 51 min (run R38). Commits after 57e87bc change only run
records and documents.

### Release 2.0

Release 2.0 is commit 202dc3f. It is the function of release 1.1, implemented anew from the RTL and closed at 800 ps
at SS in the outline and with the pins of release 1.1, so the parent's floorplan does not change. One layout serves
both grades, and one functional SDC takes the core period from `CORE_PERIOD`, which each configuration sets. Its plan
is the specification's section 13, its review the design review's section 3, and the integration notes' section 12
gives what the parent takes. The first layout (run R25) met 800 ps but moved 376 pins, the second (runs R26 and R27)
kept the pins but its grid of the queue macros' own raised the IR drop over the limit, and the third (run R28), on the
grid of release 1.1, passed with no RTL change. It gave setup +38.9 ps at 800 ps and +127.9 ps at 889 ps, hold +5.5 ps
at FF, IR drop 2.86% and 2.00% at the fast grade and 2.58% and 1.80% at the standard grade, and 51.82 and 46.75 mW
(run R28); its other figures are release 2.2's in the table above. Both release runs passed
(run R29), and `make signoff` on a clean clone passed with the record 17 of 17 for each configuration (run R31).

### Release 1.1

Release 1.1 is commit 22e4c59, a functional ECO on the routed database of release 1.0. A result that transfers at the
edge at which its slot is invalidated no longer discards the next block's search, which release 1.0 repeated (up to
7,997 cycles, run R12). The patches and the record are in [eco/repeated_search](eco/repeated_search/README.rst), and
rtl/ and tb/ carry both from release 2.0 on. Sign-off gave setup +47.4 ps at 889 ps, hold +24.1, +12.9 and +6.4 ps at
SS, TT and FF, IR drop 2.57% and 1.96%, 46.10 mW and 38,384 routed cells (run R22). `make release-1.1-signoff` checks
out 22e4c59 in `build/releases/1.1` and runs that commit's own `make signoff`, which builds release 1.0, then the ECO,
and signs off both. Both configurations passed that way (run R30).

### Release 1.0

Release 1.0 is commit 97f9b6d, the first release, at 889 ps. Its recorded sign-off gave setup +41.9 ps, hold +24.0,
+13.1 and +6.4 ps at SS, TT and FF, IR drop 2.57% and 1.96%, 46.10 mW, 45.83% starting utilization in a die of
38,842.9 um2 and 38,359 routed cells (run R17). `make signoff` on a clean clone gave SIGNOFF PASS with every own check
passing (run R19), and the release run passed (run R20). Checking out 97f9b6d and running `make handoff` or
`make signoff` rebuilds it, and `make release-1.1-signoff` builds it as its first step.
