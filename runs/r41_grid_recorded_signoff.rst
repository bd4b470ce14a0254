R41 Recorded sign-off of release 2.2
====================================

The layout of run R40, unchanged, was signed off again with ``--record`` at commit ad17f56's configurations, whose
frozen tables name the layers that the ECO leaves. Both runs went side by side at 6 jobs each.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 166 s
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS balsa_me_fast_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS balsa_me_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==========================  ==========================
Figure                                 ``balsa_me_fast_grid``      ``balsa_me_grid``
=====================================  ==========================  ==========================
IR drop, VDD and VSS (goal 2.0%)       1.79%, 1.83%                1.61%, 1.65%
Setup at SS                            +38.9 ps at 800 ps          +127.9 ps at 889 ps
Hold at SS, TT and FF                  +20.7, +12.1, +6.2 ps       +20.7, +12.1, +6.2 ps
Clock at SS: mean, skew, port offset   261.9, 28.0, 14.7 ps        261.9, 28.0, 14.7 ps
Power at TT                            51.83 mW                    46.75 mW
Frozen: cells added, removed,          0, 0, 0, 0; 118 nets        0, 0, 0, 0; 118 nets
resized, moved; nets rerouted
DRC on sampled windows, LVS            0 on 85 of 425, clean       0 on 85 of 425, clean
Bench, coverage, mutants               12 of 12; 99.5%, 99.4%;     the same
                                       90%, 95%
=====================================  ==========================  ==========================

The project's own checks ran on the ECO's layout with ``make VARIANT=grid own-checks queue-straps-self-test`` and
passed: floorplan, SLVT (808 of 38,714 cells, 2.1%), four-state, scan shift, the clock report over every sink (290.4
and 25.4 ps at SS, 192.0 and 19.0 ps at FF), view read-back, clock gating, bound assertions, the band's congestion
(no overflow), the LEF comparison with release 1.1 and the planted short of the ECO's self-test (38 shorts refused).
