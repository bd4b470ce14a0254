R22 Functional ECO of release 1.0 and its recorded sign-off
===========================================================

The change of ``eco/repeated_search`` (the RTL and testbench patches of run R21) was built as a functional ECO on the
routed database of release 1.0 with ``make eco-layout eco-equivalence eco-report`` (8 threads), and the ECO's
configuration ``signoff/balsa_me_eco.toml`` was then signed off with ``signoff run --record``. The run gave SIGNOFF
PASS with 29 checks passed, and wrote the 15 figures of ``balsa_me_eco`` into runs/signoff.csv.


1. Change list
--------------

The comparison of the patched netlist with the 1.0 routed database after its timing ECO found 27 of the 9,585 compare
points changed, all of them inputs that the discard reaches. The random patterns alone had found 19, the rounds of
patterns near the differing ones 26, and the SAT check of every point gave the 27th (``u_search_ctl.cand_done``). Of
the 55 nets of the new cones that matched a database net by their patterns, the SAT check refused one, which was
then built anew. The database with the change was proved equal to the new netlist at every point.

==============  =========================================================================================================
Unit            Changed inputs
==============  =========================================================================================================
search_ctl      ``state[2:0]``, ``generation[2:0]``, ``search_entry[1:0]``, ``read_valid``, ``cand_done``
cost_select     ``valid_q[5:0]``, ``done_q[5:0]``, ``busy``, ``finished``, ``have_minimum``, ``res_valid``, and the
                enable of the result clock gate ``u_result_gate``
==============  =========================================================================================================

No register was added or removed, so the clock tree and the twelve scan chains stay as they were. The implant added
the 57 cells of the new cones and moved the 27 inputs onto them. Before repair the new paths from ``res_ready`` missed
setup by 314 ps at placement. The repair, with only the new cells and 190 cells of the release within eight levels
ahead of them free, added 24 buffers and gave 35 cells of the release another threshold voltage or a drive that fits
their place, and left +19.2 ps at placement. The 56 cells that drove only the old discard logic, and their 56 nets,
were removed, and 199 nets were rerouted with no router or antenna violation. The copy's timing ECO stage then found
no miss in any view and passed the database on unchanged. The full report, with each cell, net and slack, is
``r22_eco_report.txt`` (written by ``eco/write_report.py``), and the routed layout is ``routed_eco.png``.

The frozen check of sign-off compared the ECO's final DEF with that of release 1.0. The table gives its figures.

===============  =====  ===========================================================================================
Figure           Value  Bound and note
===============  =====  ===========================================================================================
cells_added      81     at most 120: 57 cells of the new cones and 24 repair buffers
cells_removed    56     at most 60, each listed under ``frozen.except``
cells_resized    35     cells of the release on the new paths, each in its place
cells_moved      0      ports, pins, pin order, outline, clock tree and placement kept
nets_rerouted    278    at most 400; the router also rerouted neighbours of the 199 touched nets
===============  =====  ===========================================================================================

Synthesis of the patched RTL counted 33,320 cells against 32,697 for release 1.0, 623 more for a one-line change.
The change itself is small: the implant added 57 cells of new cones and removed 56. The difference comes from the
synthesis tool, whose manual states that any change of the source text draws the cells anew, and that the result
varies by about 2% either way with the order in which gates are met. 623 cells is 1.9%. The two netlists were compared
by cell function after the release 1.1 rebuild of run R30: 33 of the 40 functions in use changed their count, 3,121
cells in all moved between functions (645 more inverters, 394 more AO332, 379 fewer NOR2, and so on), and every
register kept its name. The ECO does not take the new netlist as a whole. It takes only the cones of the 27 changed
inputs, so the routed layout grew by 25 cells, not 623.

2. Timing before and after
--------------------------

The first table gives the worst slacks of each view from the flow's routed timing on the sign-off extraction, for
the final layouts of release 1.0 and of the ECO. All figures are in ps.

==========  ============  ===========  ===========  ==========
View        Setup before  Setup after  Hold before  Hold after
==========  ============  ===========  ===========  ==========
func-slow   40.8          47.3         22.6         24.2
func-fast   228.0         227.2        6.7          6.7
shift-slow  542.5         544.1        22.6         24.2
shift-fast  675.6         675.5        6.7          6.7
==========  ============  ===========  ===========  ==========

The changed inputs lost slack, since ``res_ready`` now reaches them, but the worst of them keeps +49.1 ps of setup at
SS (``u_search_ctl.search_entry[1]``), and none is the worst path of any view. The sign-off command's own timing
compares as follows with the recorded run R17 of release 1.0.

==================================  ==================  ==================
Figure                              Release 1.0 (R17)   Release 1.1 (R22)
==================================  ==================  ==================
Setup slack at SS, func             +41.9 ps            +47.4 ps
Hold slack at SS, TT, FF            +24.0, +13.1, +6.4  +24.1, +12.9, +6.4
Clock latency, skew at SS           261.6 ps, 22.2 ps   261.6 ps, 22.2 ps
Static IR drop VDD, VSS             2.57%, 1.96%        2.57%, 1.96%
Power on the workload at TT         46.10 mW            46.10 mW
Cells at synthesis, routed          32,697, 38,359      33,320, 38,384
Die area                            38,842.9 um2        38,842.9 um2
==================================  ==================  ==================


3. Proofs and own checks
------------------------

``make eco-equivalence`` proved the ECO's final netlist equal to the patched RTL, scan held off:

.. code-block:: text

   equivalence: build/flow/final/balsa_me.v against the RTL
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...

``make eco-own-checks`` ran every own check on the ECO's layout and views and passed. The floorplan rules ran on the
ECO's final DEF, and the start rules (outline, utilization) on the pdn DEF of release 1.0, which the ECO keeps. The
scan rule now follows hold buffers and clock inverters on the scan-enable tree, without which release 1.0's final DEF
failed it too.

.. code-block:: text

   scan         pass
   build/flow/final/balsa_me.v: 38384 cells, LVT 4863, RVT 31909, SLVT 1612 (4.2%, limit 28%) pass
   four-state: PASS
   scan-shift: PASS
   clock-report slow: PASS
   clock-report fast: PASS
   check-views views: PASS
   check-views slack: PASS
   gating-report: PASS no unlisted ungated group of 8 or more bits shares an enable (0 listed)
   assertions: PASS 12 runs, no bound assertion failed

``make eco-self-test`` left one changed input on its old net, and the comparison's closing proof refused it:

.. code-block:: text

   compare: FAIL after the change, 1 points are not proved equal to the new netlist, such as [('u_cost_select.busy', 'D')]
   eco self-test: PASS


4. Sign-off
-----------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 192 s
           note: placement: frozen.except allows 56 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS balsa_me_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals held: ``bench_repeated_search_cycles`` 0 (at most 1), ``cells_added`` 81 (at most 120), ``cells_removed`` 56
(at most 60), ``nets_rerouted`` 278 (at most 400), ``bench_block_cycles`` 10,836 and the die area. Coverage was
99.52% of lines and 99.35% of branches, and the mutants 27 of 30 (control 19 of 20), with the survivors 11, 15, 28
and 93 of release 1.0. The LEF and both SDC views are the same files as those of release 1.0. The Liberty models,
the netlist, the SPEF, the DEF and the GDS changed.

Not run here: the release run (run R23) and ``make signoff`` on a clean clone (run R24).
