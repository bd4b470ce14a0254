R30 Release 1.1 rebuilt from its commit
=======================================

``make release-1.1-signoff`` (8 threads) cloned the repository into ``build/releases/1.1``, checked out commit
22e4c59 on a branch of its own and ran that commit's ``make signoff``. That target clones its tree once more, builds
release 1.0 from synthesis to its views, builds the ECO of release 1.1 on release 1.0's routed database, and signs
off both with the sign-off command and the own checks. The run took 63 minutes, beside other runs on the machine.

Both configurations gave SIGNOFF PASS, and the record check held each to the figures recorded at release (runs R17
and R22):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 212 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balsa_me_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, since no locked copy sits beside it. The table compares the
rebuilt figures with the recorded ones.

====================================  =====================  =====================
Figure                                Release 1.0, rebuilt   Release 1.1, rebuilt
                                      (recorded in R17)      (recorded in R22)
====================================  =====================  =====================
Setup slack at SS                     +41.9 ps (+41.9)       +47.4 ps (+47.4)
Hold slack                            +6.4 ps (+6.4)         +6.4 ps (+6.4)
Power on the workload at TT           46.10 mW (46.10)       46.10 mW (46.10)
Cells at synthesis                    32,697 (32,697)        33,320 (33,320)
Repeated search at the edge           7,997 cycles (7,997)   0 cycles (0)
====================================  =====================  =====================

Every own check passed on both layouts (floorplan, SLVT, four-state, scan shift, clock report, view read-back, clock
gating and bound assertions), the ECO's final netlist was proved equivalent to the patched RTL, and the ECO's
self-test refused its planted fault:

.. code-block:: text

   compare: 9585 points, 27 changed, 57 cells added, 57 nets added, 27 pins moved, 56 cells removed
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...
   compare: FAIL after the change, 1 points are not proved equal to the new netlist, such as [('u_cost_select.busy', 'D')]
   eco self-test: PASS

The abstract that the rebuilt ECO wrote, ``build/eco/repeated_search/tree/build/flow/final/balsa_me.lef`` in the
clone, is byte for byte the reference of the drop-in check, ``tests/cases/release_1.1/balsa_me.lef``.
