R56 Layouts of release 2.5 and their recorded sign-off
======================================================

The four products were laid out again from the mended RTL of run R55 (commit 9e46c68) with unchanged flow settings,
and the six configurations were signed off with ``--record``: four at commit 734b3b9 and both of the ECO at commit
ec9b8e6, whose ECO settings their layout was built from. The runs/signoff.csv rows of all six configurations are
those runs' figures.

Layouts
-------

Synthesis gave 33,052 cells with 8,072 registers, against 32,840 and 8,024 for release 2.4. The 48 new registers hold
the second replacement permission. Each layout met timing in the flow with no change of settings. The table gives the
flow's routed figures (SS for setup, SS and FF for hold, in ps), with 0 band overflow in each global route and 0 router
violations.

=====================  ======  ===============  ============  ======  ========  ====================
Product                Period  Setup at SS      Hold SS, FF    Cells  Area      Final DEF SHA-256
                                                                      (um2)
=====================  ======  ===============  ============  ======  ========  ====================
Full-size (2.0)        800 ps  +32.6            +19.1, +7.5   39,700  6,253.7   44228d2e37bdefd8dd6f
Compact (2.1)          889 ps  +82.3            +13.0, +8.7   39,489  6,252.9   aae6632f43f1dfb062ee
Compact, fast (2.3)    800 ps  +38.6            +19.3, +8.0   39,240  6,226.2   00b473d8951827ceed6b
Power-grid ECO (2.2)   800 ps  +30.9            +19.1, +7.8   39,700  6,253.7   3ba399a739c851b623a4
=====================  ======  ===============  ============  ======  ========  ====================

The routed layouts are pictured in routed_r56_full.png, routed_r56_compact.png, routed_r56_compact_fast.png and
routed_r56_grid.png (the ECO).

Power-grid ECO
--------------

The ECO first ran with release 2.4's settings. It routed with 0 violations, but the sign-off drop check at the fast
grade, run alone on that layout, stopped:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 1024 s
           error drop/VSS: VSS is not in one piece; see the check grid
   [WARNING PSM-0038] Unconnected shape on net VSS at (157.776um, 144.036um) - (157.896um, 155.124um), layer: M5.
   [WARNING PSM-0038] Unconnected shape on net VSS at (161.328um, 144.036um) - (161.448um, 155.124um), layer: M5.

Release 2.4's hot cell, ``clkbuf_leaf_7_clk_trunk_4``, stands at (162.38, 149.99) um on the new layout, and the
two hot-row straps beside it took no via, since no VSS shape lay below them where the reference strap's vias stand.
The script had no check for that. It now stops on a strap without a via (commit ec9b8e6), and on this input it
stopped with "queue straps: 2 straps without a via, such as {VSS at x = 157.836} {VSS at x = 161.388}".

The recorded sign-off of ``balsa_me_fast`` gave the layout's worst VSS node without the ECO at the window writer's
register ``u_win_writer.place_column[127]``, (101.44, 79.92) um, 2.16%. With that register as the hot cell, built in a
second worktree from a copy of the full-size folder, the hot row's straps stood between the supply straps at x =
100.17, 105.57 and 110.97 um with 42 via stacks to the rails, and the router finished with 0 violations: 75 displaced
nets, 69 rerouted. The drop check alone
then gave 1.71% on VDD and 1.74% on VSS, against the goal of 2.0%, and both rails in one piece. The settings were
committed (commit ec9b8e6) and the ECO built again in this checkout, with the same final DEF.

Sign-off
--------

The full-size layout at both grades and both compact derivatives were signed off with ``--record`` at commit 734b3b9,
at 4 jobs each (3 for the fast compact derivative), four at a time, in 77 to 95 min each under that load. A first
start of ``balsa_me_grid`` beside them was ended by the kernel's out-of-memory killer after 373 s, and a first start of
``balsa_me_fast_grid`` on the ECO with release 2.4's settings was stopped once the drop check above had failed. Both
configurations of the ECO were then signed off on its final layout at 7 jobs each, side by side, in 45 and 46 min.

.. code-block:: text

   SIGNOFF PASS balsa_me_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS balsa_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS balsa_me_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS balsa_me_compact_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS balsa_me_fast_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS balsa_me_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========================================  =====================  =====================  =====================
Figure                                       Full-size, 800 ps      Full-size, 889 ps      Compact, 889 ps
===========================================  =====================  =====================  =====================
Setup at SS                                  +35.2 ps               +124.2 ps              +83.9 ps
Hold at SS, TT, FF                           +19.1, +12.5, +7.5 ps  +19.1, +12.5, +7.5 ps  +13.1, +11.4, +8.7 ps
Clock mean at SS, skew, port registers off   265.9, 22.0, 8.0 ps    265.9, 22.0, 8.0 ps    248.8, 17.9, 6.7 ps
IR drop VDD, VSS                             2.86%, 2.16%           2.58%, 1.95%           1.56%, 1.15%
Power at TT                                  51.93 mW               46.84 mW               46.96 mW
Routed cells, utilization                    39,700, 47.89%         39,700, 47.89%         39,489, 68.07%
===========================================  =====================  =====================  =====================

===========================================  =====================  =====================  =====================
Figure                                       Compact, fast, 800 ps  ECO, 800 ps            ECO, 889 ps
===========================================  =====================  =====================  =====================
Setup at SS                                  +39.6 ps               +34.8 ps               +123.8 ps
Hold at SS, TT, FF                           +19.3, +13.2, +8.0 ps  +19.2, +12.5, +7.8 ps  +19.2, +12.5, +7.8 ps
Clock mean at SS, skew, port registers off   240.3, 27.5, 15.3 ps   265.9, 22.3, 8.0 ps    265.9, 22.3, 8.0 ps
IR drop VDD, VSS                             1.73%, 1.28%           1.71%, 1.74%           1.55%, 1.57%
Power at TT                                  51.91 mW               51.93 mW               46.84 mW
Routed cells, utilization                    39,240, 67.97%         39,700, 47.89%         39,700, 47.89%
===========================================  =====================  =====================  =====================

Every configuration gave the same bench figures: 10,836 cycles per block on the workload, 0 cycles of repeated search,
coverage 99.5% of lines and 99.4% of branches, and mutants 27 of 30 and 19 of 20 caught, with survivors 11, 15, 30 and
93 as in run R53 (runs/mutants.rst). The goals of the fast compact derivative's configuration pass: drop 1.73% against 2.0%, hold
8.0 ps against 6 ps, die 27,432 um2, and those of the ECO's configurations pass too: drop 1.74% and 1.57% against
2.0%, and the frozen check finds no change to the netlist, the clock tree, the cells and fill, the pins, their order,
the outline or the layers that the ECO leaves.

Own checks
----------

``make -k VARIANT=NAME own-checks`` passed on all four layouts in this checkout, on the full-size layout with the
functional ECO's self-test and on the ECO's final layout with its self-test. Every check passed: floorplan and scan
targets, SLVT, four-state, scan shift, the clock report at SS and FF, view read-back, clock gating (38 clock gates on
8,072 flip-flops), the bound assertions in all seventeen runs, the network band's congestion (0 overflow on M2 to M7),
the LEF against release 1.1's for the full-size layout and the ECO and against release 2.1's for the fast compact
derivative, and the pin order against release 2.0's for both derivatives.

=====================  ================  =========================  =========================
Product                SLVT share        Clock at SS: insertion,    Clock at FF: insertion,
                       (final netlist)   skew over every sink       skew over every sink
=====================  ================  =========================  =========================
Full-size (2.0)        4.6%, 1,839       296.7, 24.5 ps             193.9, 19.4 ps
Compact (2.1)          1.7%, 674         277.3, 20.5 ps             182.3, 16.5 ps
Compact, fast (2.3)    1.6%, 612         280.2, 28.5 ps             181.0, 18.3 ps
=====================  ================  =========================  =========================

The starting utilization that the floorplan check reads is 45.94% for the full-size layout and 65.38% for both
compact derivatives, against 45.81% and 65.20% in release 2.4, since the netlist has 212 cells more. Each final LEF
was compared with ``cmp`` against the earlier release's committed abstract in ``tests/cases``: the full-size layout's
and the ECO's are byte for byte release 2.0's, and both compact derivatives' byte for byte release 2.1's.

Not checked
-----------

* The ECO's new via check was seen to fail on the one bad input above, not on a planted fault of its self-test.
* No mutant of the sign-off draw falls in the second replacement permission or in ``entry_before``. The mend is
  exercised by ``earlier_block`` (run R55), not by the mutants check.
* The full-size layout's SLVT share rose from 1.4% to 4.6% of cells. It stays far under the 28% limit, and the cause
  was not studied.
