R57 make signoff on a clean clone of release 2.5
================================================

``make signoff`` ran once on a clean clone of commit 7f9ebc8 (release 2.5's RTL, configurations, layout and ECO
scripts, with run R56's records) from 13:31 UTC, with nothing else running beside it. It built all four layouts in
about 9 min, the full-size macro beside the compact derivative and then the fast compact derivative beside the
power-grid ECO. Its first sign-off phase ran both grades of the full-size macro side by side at 4 jobs each beside the
compact derivative at 6, and passed in 84 min with the own checks of both layouts and the functional ECO's self-test.
The second phase ran both grades of the ECO side by side at 4 jobs each beside the fast compact derivative at 6, and
passed in 79 min with the own checks of both layouts and the ECO's self-test. The run ended at 16:23 with exit status
0, after 10,309 s.

.. code-block:: text

   SIGNOFF PASS balsa_me_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   eco self-test: PASS
   SIGNOFF PASS balsa_me_compact_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_fast_grid: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_grid: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   compare-lef: PASS balsa_me equal to tests/cases/release_1.1/balsa_me.lef ... (power-grid ECO)
   queue-straps self-test: PASS

The clone's final DEFs equal those of run R56 byte for byte:

===================================  ================================  ==================
Product                              Final DEF, SHA-256                Recorded in
===================================  ================================  ==================
Full-size macro (both grades)        44228d2e37bdefd8dd6f…             Run R56
Compact derivative                   aae6632f43f1dfb062ee…             Run R56
Power-grid ECO (both grades)         3ba399a739c851b623a4…             Run R56
Compact derivative, fast grade       00b473d8951827ceed6b…             Run R56
===================================  ================================  ==================

The record check passed 17 of 17 in each configuration. Every own check passed on each layout: floorplan and scan
targets, SLVT on the synthesized, placed and final netlists, four-state, scan shift, the clock report at SS and FF,
view read-back, clock gating, the bound assertions in all seventeen runs, the network band's congestion and the
abstract and pin-order comparisons. The log's one ``compare: FAIL`` line is the functional ECO self-test's planted
change, which the self-test expects to fail. The lock check is not applicable in a clone, since no locked copy sits
beside it. The network band's congestion reports of the four layouts were kept from this clone (``make VARIANT=NAME
keep-congestion-report RUN=R57``) as runs/network_band_congestion_release_2.5_*.rpt. No release run (``signoff run
--release``) was made for release 2.5.
