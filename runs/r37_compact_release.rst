R37 Release run of the compact derivative
=========================================

The sign-off command's release run, ``signoff run signoff/balsa_me_compact.toml --release``, judged the layout of run
R36 at 6 jobs. The working tree held commit 88bba3a, whose runs/signoff.csv holds the figures that run R36 recorded.
It gave SIGNOFF PASS with 29 checks passed, lock among them, and no release bar failed. The record check held the
derivative to the figures of run R36, 17 of 17 items. The run took 20 min, beside a CI run of the same commit.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed, 806 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balsa_me_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run R36: setup +65.6 ps at SS at 889 ps, hold +8.6 ps, 46.66 mW on the workload at TT, and
a die of 27,432 um2.
