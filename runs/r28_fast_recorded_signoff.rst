R28 Release 2.0 layout and its recorded sign-off at both grades
===============================================================

The layout was built from commit 7f0e0dc by ``make handoff pictures`` at 8 threads, with the grid of release 1.1
(run R27), and gave the same final DEF, byte for byte, as the same inputs in a second worktree. Its routed timing in
the flow, at 800 ps:

.. code-block:: text

   View         Setup before  Setup after  Hold before   Hold after
   shift-fast          594.2        594.2          1.0          6.1
   func-fast           159.7        159.7          1.0          6.1
   shift-slow          471.2        471.2          9.1         20.6
   func-slow            36.1         36.1          9.1         20.6

The routed ECO added one hold buffer. Global routing left no overflow on any layer, and detailed routing no router
or antenna violation.


1. Sign-off of the fast grade
-----------------------------

``signoff run signoff/balsa_me_fast.toml --record`` (8 jobs) passed every check and wrote the grade's 15 figures into
runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS balsa_me_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the layout's figures at 800 ps with those of release 1.1 at 889 ps.

=====================================  =====================  =====================
Figure                                 Release 1.1 (R22),     Release 2.0 (R28),
                                       889 ps                 800 ps
=====================================  =====================  =====================
Setup slack at SS, ``func``            +47.4 ps               +38.9 ps
Hold slack at SS, TT, FF               +24.1, +12.9, +6.4 ps  +20.7, +12.1, +5.5 ps
Clock mean arrival at SS, skew         261.6 ps, 22.2 ps      261.9 ps, 28.0 ps
Port registers from the mean           13.4 ps                14.7 ps
Power on the workload at TT            46.10 mW at 1.125 GHz  51.82 mW at 1.25 GHz
Leakage at TT                          1.32 mW                1.35 mW
IR drop VDD, VSS                       2.57%, 1.96%           2.86%, 2.00%
Cells at synthesis, routed             33,320, 38,384         32,914, 38,714
SLVT share of the final netlist        4.2%                   2.1% (808 cells)
Coverage, lines and branches           99.52%, 99.35%         99.52%, 99.35%
Mutants, all and control               90%, 95%               90%, 95%
=====================================  =====================  =====================

The mutants that survive are numbers 11, 15, 28 and 93, as in releases 1.0 and 1.1. The worst setup endpoint at SS
in the flow's timing is the window skid buffer's second entry (+36.1 ps), the class that the design review's SG-2
judged at risk, and ``res_ready`` keeps +52.3 ps at worst (SG-1).


2. Own checks
-------------

``make -k own-checks eco-self-test`` passed every check on this layout:

.. code-block:: text

   utilization  45.83% on the fixed core, 44.61% and 47.11% on the outlines one step (2.16 um of height) larger and smaller
   build/flow/placed.v: 34484 cells, LVT 33522, RVT 38, SLVT 924 (2.7%, limit 28%) pass
   four-state: PASS
   scan-shift: PASS
   clock-report slow: PASS      (insertion 290.4 ps, skew 25.4 ps over all 7,955 sinks)
   clock-report fast: PASS      (insertion 192.0 ps, skew 19.0 ps)
   check-views views: PASS
   check-views slack: PASS
   gating-report: PASS no unlisted ungated group of 8 or more bits shares an enable (0 listed)
   assertions: PASS 12 runs, no bound assertion failed
   compare-lef: PASS balsa_me equal to tests/cases/release_1.1/balsa_me.lef in size 241.38 by 160.92 um, ...
   congestion: PASS network_band, overflow 0 in the die and the band on M2 M3 M4 M5 M6 M7, no overflowing gcell edge
   compare: 9585 points, 0 changed, 0 cells added, 0 nets added, 0 pins moved, 0 cells removed
   compare: FAIL after the change, 1 points are not proved equal to the new netlist, such as [('g_bank\\[0\\]...', 'D')]
   eco self-test: PASS

The clock report's figures in parentheses are taken from its tables. The ECO self-test compared the routed database
with the synthesis of the same RTL, found no changed point among 9,585, and refused the planted fault.


3. Sign-off of the standard grade
---------------------------------

``signoff run signoff/balsa_me.toml --record`` (8 jobs) signed off the same layout at 889 ps and renewed the
standard grade's figures in runs/signoff.csv, which had held those of release 1.0:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=46.745 period_ns=0.889 setup_slack_ns=0.1279 hold_slack_ns=0.005542 ...
   SIGNOFF PASS balsa_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack at SS is +127.9 ps, the fast grade's plus the 89 ps of period, and hold is the same as at the fast
grade, since the constraints differ only in the period and the bounds that follow it. The workload draws 46.75 mW at
TT at 1.125 GHz, 0.64 mW more than release 1.1, because LVT cells take more internal energy, and the drop is 2.58% on
VDD and 1.80% on VSS with the standard grade's SRAM figures.

Not run here: the release runs (run R29) and ``make signoff`` on a clean clone (run R31).
