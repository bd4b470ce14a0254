R42 Release runs of release 2.2
===============================

Both ECO configurations ran with ``--release`` at commit 12c1124 on the layout of runs R40 and R41, side by side at 6
jobs each. The lock check compared the locked limits, and the record check compared every figure with the rows of
run R41.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS balsa_me_fast_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS balsa_me_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.2 is commit 12c1124. Nothing was open in ``signoff/pending``.
