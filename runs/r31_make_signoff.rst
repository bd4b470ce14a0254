R31 make signoff of release 2.0 on a clean clone
================================================

``make signoff`` (8 threads) ran in a fresh clone of commit 202dc3f with an empty build folder. It cloned the tree
once more, built it from synthesis to the hand-off views, ran the whole sign-off of both configurations, then every
own check and the ECO scripts' self-test. It took 34 minutes and ended with status 0.

The final DEF equals that of run R28 byte for byte, and both configurations passed, each with the record check
holding it to the figures of run R28:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=51.825 period_ns=0.8 setup_slack_ns=0.038904 hold_slack_ns=0.005542 ...
   SIGNOFF PASS balsa_me_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=46.745 period_ns=0.889 setup_slack_ns=0.1279 hold_slack_ns=0.005542 ...
   SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, since no locked copy sits beside it. It passed in the working tree in
runs R28 and R29. The own checks and the self-test:

.. code-block:: text

   outline, utilization, macros, keepouts, band, pins, layers, scan, settings   pass
   build/flow/placed.v: 34484 cells, LVT 33522, RVT 38, SLVT 924 (2.7%, limit 28%) pass
   four-state: PASS
   scan-shift: PASS
   clock-report slow: PASS
   clock-report fast: PASS
   check-views views: PASS
   check-views slack: PASS
   gating-report: PASS no unlisted ungated group of 8 or more bits shares an enable (0 listed)
   assertions: PASS 12 runs, no bound assertion failed
   compare-lef: PASS balsa_me equal to tests/cases/release_1.1/balsa_me.lef in size 241.38 by 160.92 um, ...
   congestion: PASS network_band, overflow 0 in the die and the band on M2 M3 M4 M5 M6 M7, no overflowing gcell edge
   compare: 9585 points, 0 changed, 0 cells added, 0 nets added, 0 pins moved, 0 cells removed
   eco self-test: PASS

The first line gathers the floorplan check's rule lines, each of which printed ``pass``. Not covered, as in run R28:
SRAM paths, power and IR drop on typical-only views (estimates), DRC on 85 of 425 windows, LVS as a metal and via
trace, and equivalence with ``scan_en`` held at 0.
