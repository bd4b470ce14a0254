R53 Layouts of release 2.4 and their recorded sign-off
======================================================

The four products were laid out again from the repaired RTL of run R51 (commit 5d8677b) with two changes to the
flow and one to the power-grid ECO's settings, and the six configurations were signed off with ``--record``: four at
commit 75ea671 and both of the ECO at commit 6e4dfb5, whose ECO settings their layout was built from. The
runs/signoff.csv rows of all six configurations are those runs' figures.

Changes to the flow
-------------------

Input port buffers held (commit 630b5a9). The clock-tree stage holds the net of every data input port
(``set_dont_touch``) before its repairs, so that the buffer that the floorplan put at each input pin stays there
through every later repair. In run R52 the post-clock-tree repair of the full-size layout had replaced ``scan_in[10]``'s
port buffer with an inverter pair 48 um from the pin, and the view read-back then failed by 0.1 ps. With the nets
held, the full-size layout met 800 ps at +23.9 ps in the flow, with hold at FF +7.7 ps, and its view read-back passed
with every scan port's model and routed slacks at most 0.4 ps apart (``make check-views``, before the commit).

Compact derivative (commit 75ea671). With the port nets held, the compact derivative's first global route
overflowed by one horizontal track at the gcell edge (92.34, 44.46) to (92.91, 45.03) um, in the network band under
the centre gap, and the flow stopped. The layout of run R52 had routed with no overflow, so the edge was at its
capacity in both, and the held nets changed only where the tree's repairs put cells. The router's congestion report
named the 23 nets that crossed the edge, and 17 of them are bank read-select lanes. Each lane joins an AO32 cell
beside banks 0 and 1 to an AO221 cell beside banks 2 and 3, 59 to 80 um apart, and both ends stand in the band's upper
rows, at y = 43.9 to 46.6 um. The others are local nets of the window writer's place registers, one block-row bit to
the four SAD groups and three buffered select nets of 29 to 37 loads. The edge that overflowed after the repairs in
the table below was crossed by 16 lanes of 23 nets.
The global route was then run on the tree's database from a scratch worktree, with scripts that are not kept, one
change at a time:

=============================================  ==================================  ==================================
Change                                         First route                         Route after the repairs
=============================================  ==================================  ==================================
None (M2 to M5 20%, M6 and M7 10%)             1 edge, (92.34, 44.46)              not reached
M2 15%                                         1 edge, M6, (114.00, 49.59)         not reached
M6 and M7 5%                                   1 edge, (92.34, 44.46)              not reached
M4 10%                                         0                                   1 edge, M4, (85.50, 44.46)
M4 10%, M6 and M7 5%                           0                                   1 edge, M4, (85.50, 44.46)
M4 10%, padding of 1 site on the right         1 edge, M2, (92.34, 43.32)          not reached
M4 10%, padding of 1 site on each side         0                                   0
=============================================  ==================================  ==================================

A smaller M6 reserve left the M6 resource almost unchanged (594,450 to 594,805), so M6 is not what the edge lacks.
The repairs on global routes added no cell in (80, 42) to (92, 47.5) um (268 cells before and after), so the
overflow after them is a change of the route, not of the cells at the edge. The padding rows pad the 1,447 cells
whose centres lie in (84, 36) to (110, 49.92) um, the centre gap west of the queue stack in the band's upper half,
and legalize them once more after the tree's repairs (largest move 0.6 um). That is the band's second planned
attempt of the specification, section 16.8, padding of the cells under the centre gap, read at the global route.
The last row was committed: M4 keeps 10% for the detailed router, as at the fast grade on the same floor since run
R45, and the padded legalization is a setting of the derivative (``flow/settings/compact/cts.tcl``). The fast grade's
derivative does not take the padding, since its routes have no overflow without it.

Power-grid ECO (after commit 75ea671). The ECO of eco/queue_straps ran first with release 2.2's settings on the new
full-size layout, and its recorded sign-off at the fast grade failed one goal:

.. code-block:: text

   SIGNOFF FAIL balsa_me_fast_grid (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt,
                levels, faults, record
   goals/ir_drop_pct: fail 2.0956 (at most 2)
   drop/VSS: 2.0956 % (at most 3), 14.7 mV at clkbuf_leaf_7_clk_trunk_4 (130.95, 123.66)

Release 2.2's settings name two hot cells by instance, the clock leaf buffers at release 2.0's worst VSS nodes, and
on the new layout those names stand at (178.47, 26.46) and (115.94, 43.74) um, away from the new worst nodes. The
node voltages of the sign-off's drop analysis gave the worst VSS nodes away from the stack:

===============================  ==================  ============  ==============================
Cell                             Place (um)          No ECO        Release 2.2's ECO settings
===============================  ==================  ============  ==============================
``clkbuf_leaf_7_clk_trunk_4``    (130.95, 123.66)    2.18%         2.10%
``clkbuf_leaf_38_clk_trunk_4``   (129.87, 100.44)    1.92%         1.81%
``clkbuf_leaf_3_clk_trunk_4``    (146.45, 43.20)     1.84%         1.84%
``clkbuf_leaf_1_clk_trunk_4``    (160.60, 42.12)     1.83%         1.80%
===============================  ==================  ============  ==============================

With the first two as hot cells the reroute left 4 router violations ("Rect Only" on M3 at (125.20, 92.86) and
(130.43, 92.86) um, pins beside the second cell's new vias), and the script stopped. With the first alone it routed
with none: 4 VDD and 5 VSS straps, 477 vias, 62 displaced nets (one clock leaf net, ``clknet_leaf_0__09206_``) and
67 rerouted. The failed run's figures are not the record: both grid configurations were signed off again on this
layout, whose final DEF begins 25d3f118cf83b992eac1.

Layouts
-------

The table gives the flow's routed figures (SS for setup, SS and FF for hold, in ps), with 0 band overflow in both
global routes and 0 router violations in each. The power-grid ECO runs on the new full-size layout.

=====================  ======  ===============  ============  ======  ========  ====================
Product                Period  Setup at SS      Hold SS, FF    Cells  Area      Final DEF SHA-256
                                                                      (um2)
=====================  ======  ===============  ============  ======  ========  ====================
Full-size (2.0)        800 ps  +23.9            +24.3, +7.7   39,125  6,193.0   af16a60ee08858badf79
Compact (2.1)          889 ps  +68.2            +19.4, +7.2   39,212  6,197.6   5ed8c3ffea00d457bb77
Compact, fast (2.3)    800 ps  +30.8            +17.7, +7.7   39,147  6,199.7   4f3f33a5e91f69bf40d4
Power-grid ECO (2.2)   800 ps  +23.9            +24.3, +7.7   39,125  6,193.0   25d3f118cf83b992eac1
=====================  ======  ===============  ============  ======  ========  ====================

The compact derivative at the fast grade was built again after commit 75ea671, whose settings it reads but does not
apply, and its final DEF was the same byte for byte. The routed layouts are pictured in routed_r53_full.png,
routed_r53_compact.png, routed_r53_compact_fast.png and routed_r53_grid.png (the ECO).

Sign-off
--------

The full-size layout at both grades and both compact derivatives were signed off whole with ``--record`` at commit
75ea671, at 4 jobs each, three or four at a time, in 63 to 73 min each under that load. Both configurations of the
ECO followed on its final layout at 7 jobs each, side by side, in 40 and 41 min.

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
Setup at SS                                  +24.4 ps               +113.4 ps              +73.3 ps
Hold at SS, TT, FF                           +24.3, +14.5, +7.7 ps  +24.3, +14.5, +7.7 ps  +19.4, +12.2, +7.2 ps
Clock mean at SS, skew, port registers off   261.7, 28.7, 11.3 ps   261.7, 28.7, 11.3 ps   243.7, 27.5, 17.9 ps
IR drop VDD, VSS                             2.86%, 2.18%           2.58%, 1.97%           1.56%, 1.15%
Power at TT                                  51.85 mW               46.77 mW               46.65 mW
Routed cells, utilization                    39,125, 47.73%         39,125, 47.73%         39,212, 67.86%
===========================================  =====================  =====================  =====================

===========================================  =====================  =====================  =====================
Figure                                       Compact, fast, 800 ps  ECO, 800 ps            ECO, 889 ps
===========================================  =====================  =====================  =====================
Setup at SS                                  +36.1 ps               +24.4 ps               +113.4 ps
Hold at SS, TT, FF                           +17.6, +11.3, +7.7 ps  +24.3, +14.5, +7.7 ps  +24.3, +14.5, +7.7 ps
Clock mean at SS, skew, port registers off   246.2, 17.8, 4.6 ps    261.7, 28.7, 11.3 ps   261.7, 28.7, 11.3 ps
IR drop VDD, VSS                             1.73%, 1.27%           1.77%, 1.84%           1.59%, 1.66%
Power at TT                                  51.91 mW               51.85 mW               46.77 mW
Routed cells, utilization                    39,147, 67.87%         39,125, 47.73%         39,125, 47.73%
===========================================  =====================  =====================  =====================

Every configuration gave the same bench figures: 10,836 cycles per block on the workload, 0 cycles of repeated search,
coverage 99.5% of lines and 99.4% of branches, and mutants 27 of 30 and 19 of 20 caught, with survivors 11, 15, 30 and
93 as in run R52 (runs/mutants.rst). The goals of the fast compact derivative's configuration pass: drop 1.73% against
2.0%, hold 7.7 ps against 6 ps, die 27,432 um2, and those of the ECO's configurations pass too: drop 1.84% and 1.66%
against 2.0%, and the frozen check finds no change to the netlist, the clock tree, the cells and fill, the pins, their
order, the outline or the layers that the ECO leaves.

Own checks
----------

``make -k VARIANT=NAME own-checks`` passed on both compact derivatives at commit 75ea671, and on the full-size layout
and the first build of the power-grid ECO (with release 2.2's settings) in a second worktree of that commit, whose build
started from copies of the full-size and ECO folders and built both again from the clock-tree stage (``flow/cts.tcl``
had changed), with final DEFs the same byte for byte as before. Every check passed: floorplan and scan targets, SLVT,
four-state, scan shift, the clock report at SS and FF, view read-back, clock gating (38 clock gates on 8,024
flip-flops), the bound assertions in all sixteen runs, the network band's congestion (0 overflow on M2 to M7), the LEF
against release 1.1's for the full-size layout and the ECO and against release 2.1's for the fast compact derivative,
and the pin order against release 2.0's for both derivatives. On the ECO's final layout they passed too, at commit
fb30128 in this checkout, after the ECO stage was built again from the committed settings with the same final DEF: SLVT
1.4% (541 cells), clock 294.1 and 27.6 ps at SS and 192.0 and 16.0 ps at FF over every sink, the LEF equal to release
1.1's and, by ``cmp``, byte for byte release 2.0's, and 0 band overflow.

=====================  ================  =========================  =========================
Product                SLVT share        Clock at SS: insertion,    Clock at FF: insertion,
                       (final netlist)   skew over every sink       skew over every sink
=====================  ================  =========================  =========================
Full-size (2.0)        1.4%, 541         294.2, 27.6 ps             192.0, 15.9 ps
Compact (2.1)          1.1%, 417         273.0, 26.7 ps             176.8, 18.4 ps
Compact, fast (2.3)    1.5%, 570         277.6, 22.3 ps             177.1, 14.5 ps
=====================  ================  =========================  =========================

The starting utilization that the floorplan check reads is 45.81% for the full-size layout and 65.20% for both
compact derivatives, against 45.83% and 65.23% with release 2.0's netlist, since the repaired RTL's netlist has 74
cells fewer. Each final LEF was also compared with ``cmp`` against the earlier release's committed abstract in
``tests/cases``: the full-size layout's and the ECO's are byte for byte release 2.0's, and both compact derivatives'
byte for byte release 2.1's.
