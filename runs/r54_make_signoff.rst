R54 make signoff on clean clones of release 2.4
===============================================

``make signoff`` ran on a clean clone of commit fb30128 (release 2.4's RTL, configurations and layout scripts, with run
R53's records) from 07:01 UTC. It built all four layouts in about 8 min, the full-size macro beside the compact
derivative and then the fast compact derivative beside the power-grid ECO, and its first sign-off phase then passed:
both configurations of the full-size macro and the compact derivative, every own check on both layouts and the
functional ECO's self-test. CI ran on the same commit beside it for its first 31 min.

.. code-block:: text

   SIGNOFF PASS balsa_me_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   compare-pin-order: PASS 453 signal pins ... (north 277, south 176) (compact derivative)
   compare-lef: PASS balsa_me equal to tests/cases/release_1.1/balsa_me.lef ... (full-size macro)
   eco self-test: PASS

Under the load of that run and CI, the first phase took 88 min, and the second phase (the fast compact derivative
and both configurations of the ECO, one after the other) would have ended after the session's time. The second
phase's own command, ``make -j 2 -O -k signoff-compact_fast signoff-grid``, was therefore started at 07:42 in a
second clean clone of fb30128, after ``make synth``, ``make -j 2 -O layout-full layout-compact_fast`` and
``make layout-grid`` there, and ``make signoff`` was stopped at 08:29, as its second phase began. The second clone's
run gave:

.. code-block:: text

   SIGNOFF PASS balsa_me_fast_grid: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_compact_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_grid: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   compare-lef: PASS balsa_me equal to tests/cases/release_2.1/balsa_me.lef ... (fast compact derivative)
   compare-pin-order: PASS 453 signal pins ... (north 277, south 176) (fast compact derivative)
   compare-lef: PASS balsa_me equal to tests/cases/release_1.1/balsa_me.lef ... (power-grid ECO)
   queue-straps self-test: PASS

Both clones' final DEFs equal those of run R53 byte for byte:

===================================  ================================  ==================
Product                              Final DEF, SHA-256                Recorded in
===================================  ================================  ==================
Full-size macro (both grades)        af16a60ee08858badf79…             Run R53
Compact derivative                   5ed8c3ffea00d457bb77…             Run R53
Power-grid ECO (both grades)         25d3f118cf83b992eac1…             Run R53
Compact derivative, fast grade       4f3f33a5e91f69bf40d4…             Run R53
===================================  ================================  ==================

The record check passed 17 of 17 in each configuration, and the second clone's run ended at 09:07 with exit status 0,
the ECO's own checks and its self-test (``queue-straps self-test: PASS``) included. Every own check passed on each
layout: floorplan and scan targets, SLVT on the synthesized, placed and final netlists, four-state, scan shift, the
clock report at SS and FF, view read-back, clock gating, the bound assertions, the network band's congestion and the
abstract and pin-order comparisons. The first log's one ``compare: FAIL`` line is the functional ECO self-test's planted
change, which the self-test expects to fail. The lock check is not applicable in a clone, since no locked copy sits
beside it. The network band's congestion reports of the four layouts were kept from the first clone (``make VARIANT=NAME
keep-congestion-report RUN=R54``) as runs/network_band_congestion_release_2.4_*.rpt. The release runs of earlier
releases (``signoff run --release``) were not made for release 2.4.
