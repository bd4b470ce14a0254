R43 make signoff on a clean clone of release 2.2
================================================

``make signoff`` ran on a clean clone of commit a721093 (release 2.2's configurations and layout scripts, with its
run records). It built release 2.0 and the compact derivative side by side, then the power-grid ECO on release 2.0's
final database, signed off all five configurations and ran every own check on each of the three layouts, the
functional ECO's self-test and the power-grid ECO's self-test. It finished in 81 min with no failure.

.. code-block:: text

   SIGNOFF PASS balsa_me_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_fast_grid: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS balsa_me_grid: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   compare-lef: PASS balsa_me equal to tests/cases/release_1.1/balsa_me.lef ... (release 2.0 and release 2.2)
   eco self-test: PASS
   queue-straps self-test: PASS

The final DEFs equal the recorded ones byte for byte: release 2.0 sha256 8380767a… (run R28), the derivative
36b480ae… (run R36) and release 2.2 6ca692af… (runs R40 to R42). The lock check is not applicable in a clone, since
no locked copy sits beside it.
