R29 Release runs of both grades
===============================

The sign-off command's release run, ``signoff run --release``, judged the layout of run R28 in the working tree at
each grade, the two runs side by side at 6 jobs each. The working tree held the commit of that layout, 7f0e0dc, with
the run records and documents of this release and the figures that run R28 recorded in runs/signoff.csv. Both runs
gave SIGNOFF PASS with 29 checks passed, lock among them, and no release bar failed. The record check held each
grade to the figures of run R28, 17 of 17 items.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balsa_me_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balsa_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives the main figures of both runs, which equal those of run R28.

===============================  ====================  ====================
Figure                           Fast grade            Standard grade
===============================  ====================  ====================
Period                           0.800 ns              0.889 ns
Setup slack at SS                +38.9 ps              +127.9 ps
Hold slack                       +5.5 ps               +5.5 ps
Power on the workload at TT      51.82 mW              46.75 mW
Cells at synthesis               32,914                32,914
===============================  ====================  ====================

The pending list is empty. The configurations list no project faults and no committed views to compare, so those two
checks had nothing to judge, and the layout has one level. Not covered, as in earlier runs: SRAM paths, power and IR
drop on typical-only views (estimates), DRC on 85 of 425 windows, LVS as a metal and via trace, and equivalence with
``scan_en`` held at 0. Four mutants survive (runs/mutants.rst).
