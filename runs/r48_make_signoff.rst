R48 make signoff on a clean clone of release 2.3
================================================

``make signoff`` ran on a clean clone of commit fdb4626 (release 2.3's configurations and layout scripts, with its
run records). It built release 2.0 and release 2.1's compact derivative side by side, then release 2.3's layout
beside the power-grid ECO on release 2.0's final database, signed off all six configurations two layouts at a time,
and ran every own check on each of the four layouts, the functional ECO's self-test and the power-grid ECO's
self-test. It finished in 82 min (4,944 s) with exit status 0 and no failure.

.. code-block:: text

   SIGNOFF PASS balsa_me_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_fast_grid: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_compact_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_grid: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   compare-lef: PASS balsa_me equal to tests/cases/release_1.1/balsa_me.lef ... (release 2.0 and release 2.2)
   compare-lef: PASS balsa_me equal to tests/cases/release_2.1/balsa_me.lef ... (release 2.3)
   compare-pin-order: PASS 453 signal pins ... (north 277, south 176) (release 2.1 and release 2.3)
   eco self-test: PASS
   queue-straps self-test: PASS

The final DEFs equal the recorded ones byte for byte:

===========  ================================  ==================
Product      Final DEF, SHA-256                Recorded in
===========  ================================  ==================
Release 2.0  8380767af5a3134e902e…             Run R28
Release 2.1  36b480aeae512053fc80…             Run R36
Release 2.2  6ca692af1bfcfa30289e…             Runs R40 to R42
Release 2.3  90c099a1d93cc9d646f3…             Runs R45 to R47
===========  ================================  ==================

Every own check passed on each layout: floorplan and scan targets, SLVT on the synthesized, placed and final
netlists, four-state, scan shift, the clock report at SS and FF, view read-back, clock gating, the bound assertions,
the network band's congestion and the abstract and pin-order comparisons. The log's one ``compare: FAIL`` line is the
functional ECO self-test's planted change, which the self-test expects to fail. The lock check is not applicable in a
clone, since no locked copy sits beside it. Release 2.1 stays in ``make signoff``, since the whole run keeps well
inside two and a half hours.
