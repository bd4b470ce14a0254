R40 First build and sign-off of the power-grid ECO
==================================================

``make VARIANT=grid final`` ran the ECO script on release 2.0's final database (its DEF as in run R28) at 8 threads.
The first two builds stopped on the router's report, and each was mended in the script before the next.

=====  ============================================================  ==========================================
Build  Router's report                                               Cause and change
=====  ============================================================  ==========================================
1      198 violations, all "Rect Only": M3, VSS, at each rail chain  The grid's own chains carry a patch
       of the four hot-row straps                                    rectangle on M3 that joins the pads of the
                                                                     M2-M3 and M3-M4 vias. The copies lacked it.
                                                                     Patches of the net at a chain's place are
                                                                     now copied with it.
2      30 violations, "Rect Only" on M6 at the chains to M8          The M6 patches are 0.52 um long, over the
                                                                     0.2 um size taken for a patch; the bound
                                                                     is now 1.0 um.
3      0 violations, 0 antenna violations                            Built in 50 s with the views' timing
                                                                     (commit caeb6b0).
=====  ============================================================  ==========================================

The third build added 3 VDD and 7 VSS straps with 557 vias and 99 patches, displaced 123 signal nets and routed
them again, and the router changed the wires of three nets besides them (``_09046_``, ``_09124_`` and the clock leaf
net ``clknet_leaf_3__09202_``). The flow's own routed timing (sign-off extraction, one view a session) was
unchanged at SS (+36.1 ps) and moved at FF from +6.1 to +5.9 ps. A global route of the finished layout without its
signal wires gave no overflow on any layer, in the band or over the die. The LEF written from the ECO's database is
byte for byte release 2.0's.

Both ECO configurations then ran whole, at 6 jobs each, side by side. Every check passed except two:

.. code-block:: text

   FAIL  frozen       6 of 20 items passed
         fail layer/M2: 101 changes: VSS (VIA23_1_3_36_36 new at 123.66 36.18), _01591_ (VIA23 new at ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for balsa_me_fast_grid: run once with --record, and commit it
   SIGNOFF FAIL balsa_me_fast_grid (not signed off): 28 passed; failed: frozen, record

The frozen check holds every layer that ``[frozen] layers`` names unchanged, as its help says of everything that
the table names, so the list of the changed layers failed on each of them. The tables now name the layers that the
ECO leaves (V0, V8, M9, V9 and Pad). A check of that list alone (``--only frozen``) then found M1 changed too, in
the pads of the rerouted nets' pin vias, so M1 is not held. The keep items (netlist, clock tree, base layers, pins,
pin order and outline) passed in both runs.

The table compares the figures with release 2.0's (run R28). Both ECO grades have the same worst nodes: a clock
buffer at (152.60, 47.79) on VDD and a register of the window writer at (101.33, 75.06) on VSS, neither touched by
the ECO. Release 2.0's were a queue macro's pin on VDD and the leaf buffer at (159.35, 39.42) on VSS.

=============================  ======================  ======================  ======================
Figure                         Release 2.0 (R28)       ECO, fast grade         ECO, standard grade
=============================  ======================  ======================  ======================
IR drop, VDD                   2.86% fast, 2.58% std   1.79% (12.5 mV)         1.61% (11.3 mV)
IR drop, VSS                   2.00% fast, 1.80% std   1.83% (12.8 mV)         1.65% (11.5 mV)
Setup at SS                    +38.9 ps at 800 ps      +38.9 ps                +127.9 ps at 889 ps
Hold, worst (FF)               +5.5 ps                 +6.2 ps                 +6.2 ps
Power at TT                    51.82 and 46.75 mW      51.83 mW                46.75 mW
Cells added, removed,          -                       0, 0, 0, 0              0, 0, 0, 0
resized and moved
Nets rerouted (frozen check)   -                       118                     118
DRC on sampled windows         0                       0 on 85 of 425          0 on 85 of 425
=============================  ======================  ======================  ======================

Both drops meet the ECO's goal of 2.0% and match the estimate of run R39 within 0.01 point. runs/stack_grid.png
shows the queue stack's supply metal on M4 to M6 after the ECO, and runs/stack_release_2.0.png the same area in
release 2.0.
