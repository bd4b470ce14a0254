Balsa-ME integration notes
==========================

The hard macro ``balsa_me`` is placed once in each encoder core. These notes give what the chip's floorplan, clock
tree, power grid, scan and firmware must provide for it, and which of the hand-off views carry each item. Function,
ports and registers are given in the Balsa-ME interface specification. Release 2.0 has two grades of one layout: the
fast grade with the core clock at 1.25 GHz (800 ps) and the standard grade at 1.125 GHz (889 ps). Figures come from
the layout of release 2.0, run R28 of the run records, unless another run is named. Section 12 gives what changed
from release 1.1. Sections 13 to 15 give the compact derivative of release 2.1, the power-grid ECO of release 2.2
and the compact derivative at the fast grade of release 2.3, and section 16 gives release 2.4, which lays out all
four products again from repaired RTL.


1. Outline and placement
------------------------

The macro is a rectangle with its origin at the south-west corner. The table gives its sizes.

=======================  =======================================================
Item                     Value
=======================  =======================================================
Die (the LEF's SIZE)     241.38 x 160.92 um, 38,842.9 um2
Core (standard cells)    238.14 x 158.76 um, 1.62 um inside the east and west
                         edges and 1.08 um inside the north and south edges
Orientation              R0 (N) only
Placement grid           origin x on a multiple of 0.048 um, y on a multiple of
                         0.27 um (one standard-cell row)
Signal layers            M1 to M7, pins on M5
Supply layers            M8 and M9, supply pins on M9
=======================  =======================================================

Only R0 is allowed. The signal pins stand on the M5 tracks, 0.012 um plus a multiple of 0.048 um from the origin,
and the width is not a multiple of 0.048 um, so a mirrored macro would put every pin off the parent's tracks. A
rotated or flipped macro would also move the streams off the north edge and the clock off the corner that the chip's
clock divider faces.

The abstract LEF blocks M1 to M4, M6 and M7 over the whole outline, M5 except for a gap of one spacing round each
pin, and M8 whole. No parent wire may cross the macro below M9. The parent must keep its standard cells at least
2 um from every edge, the same halo that the block keeps round its own SRAMs, and keep other macros at least 10 um
from the north and south edges over the pin spans in table 2, so that the pins' wires can leave on M5 and turn to
the parent's horizontal layers.


2. Pins
-------

All 453 signal pins lie on M5, 0.024 um wide, on the north and south edges. The table gives each group's edge and
the span of its pin centres, measured in um from the west edge. The LEF and the DEF give each pin exactly.

=================================  =====  ====  =================  =============================================
Group                              Edge   Pins  Span (um)          Ports
=================================  =====  ====  =================  =============================================
Window stream                      North  146   100.908 - 118.956  ``win_data[127:0]``, ``win_valid``,
                                                                   ``win_ready``, ``win_slot[1:0]``,
                                                                   ``win_col[7:0]``, ``win_row[5:0]``
Current-block stream               North  131   127.788 - 140.652  ``cur_data[127:0]``, ``cur_desc``,
                                                                   ``cur_valid``, ``cur_ready``
Result                             South  66    100.716 - 140.652  ``res_data[63:0]``, ``res_valid``,
                                                                   ``res_ready``
APB                                South  81    144.876 - 227.436  ``apb_clk``, ``apb_p*``
Core clock                         South  1     4.620              ``clk``
Resets                             South  2     96.396 - 96.492    ``rst_n``, ``apb_rst_n``
Scan inputs                        South  12    12.108 - 13.164    ``scan_in[11:0]``
Scan outputs and enable            South  13    79.116 - 96.300    ``scan_out[11:0]``, ``scan_en``
Supply                             M9     22    11 straps each     ``VDD``, ``VSS``
=================================  =====  ====  =================  =============================================


3. Clock
--------

``clk`` enters at the south-west corner, 4.62 um from the west edge, next to the encoder's clock divider. The block
carries its own clock tree, a trunk from the corner to the array centre and the tree below it, so the parent drives
one pin and balances its own registers against the block's insertion delay. The tree does not depend on the grade.
The table gives the delay from the pin to the block's 7,955 sinks, every flip-flop and SRAM clock pin, from the
project's clock report on the routed database (``make clock-report``, run R28).

======  ==============  ==============  ==============  ==========  =======================
Corner  Insertion       Earliest sink   Latest sink     Skew        Mean at port registers
======  ==============  ==============  ==============  ==========  =======================
SS      290.4 ps        243.4 ps        268.8 ps        25.4 ps     261.4 ps
FF      192.0 ps        160.5 ps        179.6 ps        19.0 ps     168.9 ps
======  ==============  ==============  ==============  ==========  =======================

Insertion is the late arrival with the 5% OCV derate, and the sink arrivals are the midpoints of early and late.
The report estimates wires from the placement. On the extracted layout the sign-off command's clock check of run R28
gives a mean arrival at the registers of 261.9 ps at SS, 201.6 ps at TT and 169.7 ps at FF, a skew of 28.0 ps, and the
port registers within 14.7 ps of the mean.

The parent should launch into and capture from the block's ports with its own registers' clock arriving near the
block's mean arrival, since the port budgets of section 4 count from it. ``apb_clk`` drives 77 flip-flops in the
south-east corner through a short tree of its own and is asynchronous to ``clk``.


4. Port timing
--------------

The budgets below are the time that the parent may use outside the block, in ``func`` mode at SS with the
specification's 5% OCV, counted from the mean clock arrival at the block's registers. They are the same at both
grades, so at 800 ps the block keeps 89 ps less inside, as section 12 gives. Every output leaves from a
register next to its pin, and every stream input enters a two-entry skid buffer next to its pin, so the streams'
ready outputs are registered too. ``res_ready`` is the one input that acts in its own cycle, through a few gates
from its pin to the result register's load enable.

====================  ========  ================================  ================================================
Interface             Budget    Registered                        Clock
====================  ========  ================================  ================================================
Window stream         470 ps    in: skid buffer; out: register    ``clk``
Current-block stream  330 ps    in: skid buffer; out: register    ``clk``
Result                400 ps    out: register; ``res_ready``      ``clk``
                                  reaches the load enable
APB3                  2.0 ns    in and out: registers             ``apb_clk``
====================  ========  ================================  ================================================

The Liberty models at SS and FF carry the block's port timing for the parent's timing analysis. Their setup and
hold arcs include the block's derates, but their clock-to-output arcs are nominal, so the parent must time the block
with the same 5% OCV derates on cell delays that it sets for its own cells, or it reads the outputs about 5% fast
(run R15). The models were written without a driving cell on the clock pin, so the parent's own driver is not
counted twice.


5. Resets
---------

Both resets are active low and asynchronous to everything outside the block. Each enters a two-stage synchronizer of
its own clock and no other logic, and every flip-flop has a synchronous reset or none. A domain enters reset at the
second rising edge of its clock after the pin falls, when its ports close, and its registers clear at the next edge,
so each reset must be held low for at least three rising edges of its own clock, with the clock running. The core
domain's internal reset is held for 32 more core cycles after ``rst_n`` rises, so that the APB side always sees a core
reset. At power-up, ``rst_n`` rises only after ``apb_rst_n`` has been low for three rising edges of a running
``apb_clk``. Each reset may be asserted alone after that. The interface specification, section 11, gives what each
does at the ports.


6. Scan
-------

Every flip-flop is a scan flip-flop, and the SRAMs are not scanned. The table gives the 12 chains of run R17, whose
order is traced from the final database into ``build/flow/final/scan_chains.txt``.

=======  ===========  ===========  ================  =================
Chains   Clock        Flip-flops   Scan in           Scan out
=======  ===========  ===========  ================  =================
0 to 9   ``clk``      723 each     ``scan_in[9:0]``  ``scan_out[9:0]``
10       ``clk``      713          ``scan_in[10]``   ``scan_out[10]``
11       ``apb_clk``  77           ``scan_in[11]``   ``scan_out[11]``
=======  ===========  ===========  ================  =================

``scan_en`` is static: 0 in functional operation and 1 throughout shift. It also opens every clock gate, so the
gated clocks run during shift. Shift runs at 100 MHz on both clocks, each from its own pin, and a chain of 723 loads
in 7.3 us. A chain can invert the data that it shifts, because the kit's scan flip-flop has only an inverted output,
and the chain list gives the parity of each chain. The project's scan shift simulation (``make scan-shift``) shifts a
pattern through every chain of the final netlist and checks it against that parity.


7. Power
--------

``VDD`` and ``VSS`` are the block's supply pins, 11 straps each on M9, 1.6 um wide, vertical, one VDD and one VSS
strap in each 21.6 um. The parent's M9 straps must run over them at the same pitch, or its grid must connect to them
from above. The block has no other supply and no power switch.

==================================================  =====================================================
Item                                                Value
==================================================  =====================================================
Static IR drop of the block, VDD, fast grade        2.86% of 0.7 V, fed from the 11 M9 straps
Static IR drop of the block, VSS, fast grade        2.00%
Static IR drop of the block, standard grade         2.58% on VDD, 1.80% on VSS
Share of the specification's 3% left to the parent  0.14% on VDD (1.0 mV) and 1.00% on VSS (7.0 mV) at the
                                                    fast grade, 0.42% on VDD (2.9 mV) and 1.20% on VSS (8.4 mV) at the standard grade
Power on the workload run at TT, fast grade         51.82 mW at 1.25 GHz, 34.08 mW of it counted for the
                                                    ten SRAMs
Power on the workload run at TT, standard grade     46.75 mW at 1.125 GHz, 30.77 mW of it counted for the
                                                    ten SRAMs
==================================================  =====================================================

The SRAM figure is not a power of the SRAMs' own. Sign-off adds the power that the specification assumes for each
SRAM to what the SRAMs' Liberty views give on the workload. The table splits it by grade (run R28, from the
power report's instance table).

================  ===================  ======================================  =========
Grade             Assumed SRAM power   Liberty views (internal, switching,     Counted
                                       leakage)
================  ===================  ======================================  =========
Fast, 1.25 GHz    24.48 mW             9.60 mW (8.04, 0.27, 1.29)              34.08 mW
Standard          22.00 mW             8.77 mW (7.24, 0.24, 1.29)              30.77 mW
================  ===================  ======================================  =========

A parent that puts in its own SRAM figures must take the counted figure out of the block's power first, or the
SRAMs are counted twice.

The drops of the levels add, so the chip's grid above the block must drop no more than the share in the table on
each rail, measured at the block's M9 pins. The block's own drop was computed with ideal supplies at its 11 M9 straps
and the locked SRAM figures of each grade: 2.78 mW for each window bank and 1.12 mW for each queue macro at the fast
grade, 2.5 and 1.0 mW at the standard grade. The worst VDD node is a queue macro's supply pin at both grades.


8. Rules for the DMA and the firmware
-------------------------------------

The block relies on two rules of its sources, given in full in the interface specification.

* The window source streams every window column of every valid slot, whatever the request masks of the queued blocks
  say (interface specification, section 4.2). An invalidation can move a block to any valid, acknowledged, long-term
  slot, and the block then waits for that slot's columns.
* Firmware sets a slot valid only after the beats of the frame that the slot held before have ended, and before the
  beats of the new frame begin (interface specification, section 9.1).

The register map, with the slot table, the lost-frame report and the error counters, is given in the interface
specification, section 7.


9. Figures and estimates
------------------------

The table gives the block's sign-off figures of run R28 at each grade.

=======================================  ===================================  ===================================
Figure                                   Fast grade, 800 ps                   Standard grade, 889 ps
=======================================  ===================================  ===================================
Setup slack at SS, ``func``              +38.9 ps                             +127.9 ps
Hold slack at SS, TT and FF              +20.7 ps, +12.1 ps, +5.5 ps          +20.7 ps, +12.1 ps, +5.5 ps
Power on the workload run at TT          51.82 mW                             46.75 mW at 1.125 GHz
Standard cells, routed                   38,714                               38,714
=======================================  ===================================  ===================================

The SRAM macros have typical-corner timing and power views only. Every path that starts or ends at an SRAM, the
power figure and the IR drop therefore rest on those views and are estimates.


10. Rebuilding the views
------------------------

Every view is built from a clean checkout by make, which runs synthesis, the layout stages and the ECO stage first.
The table gives the targets. The files are written into ``build/flow/final/``.

===============  ====================================  ========================================================
Target           Files                                 Content
===============  ====================================  ========================================================
``gds``          ``balsa_me.gds``                      merged layout, with the SRAM cells empty as the kit has
                                                       them
``lef``          ``balsa_me.lef``                      abstract: outline, pins, obstructions
``liberty``      ``balsa_me_slow.lib``,                timing models at SS and FF, each written in a session of
                 ``balsa_me_fast.lib``                 its own
``netlist``      ``balsa_me.v``                        final netlist
``spef``         ``balsa_me.slow.spef``,               parasitics of each corner that sign-off times
                 ``balsa_me.typical.spef``,
                 ``balsa_me.fast.spef``
``sdc``          ``balsa_me.func.sdc``,                constraints of the two modes at the standard grade
                 ``balsa_me.shift.sdc``,               (889 ps) and at the fast grade (800 ps)
                 ``balsa_me_fast.func.sdc``,
                 ``balsa_me_fast.shift.sdc``
``handoff``      all of the above
``check-views``  none                                  reads the views back against the DEF, the netlist and the
                                                       block's routed timing
===============  ====================================  ========================================================


11. Release 1.1
---------------

Release 1.1 is a functional ECO on the routed database of release 1.0, which changes when a transferring result
discards the next block's search (interface specification, section 9.5). Ports, pins, outline, clock tree, scan chains
and the place of every cell of release 1.0 are kept, and the ID register still reads 0x4D45_0100. ``make
release-1.1`` writes the views into ``build/eco/repeated_search/tree/build/flow/final/`` under the names of section
10. The table says which views the parent must take again, as the view read-back and a comparison of the files of
both releases in run R22 found them.

==============================  =================  ==========================================================
View                            Take again         Note
==============================  =================  ==========================================================
``balsa_me.lef``                No                 the same file as release 1.0's, and the read-back passes
``balsa_me.func.sdc``,          No                 the same files as release 1.0's
``balsa_me.shift.sdc``
``balsa_me.gds``                Yes                81 cells added and 56 removed in the core, and 278 nets
                                                   rerouted
``balsa_me.v``                  Yes                the ECO's final netlist
``balsa_me_slow.lib``,          Yes                written again from the ECO's layout, with table values
``balsa_me_fast.lib``                              that differ from release 1.0's, and the read-back holds
                                                   them to the routed timing
``balsa_me.*.spef``             Yes                extracted again from the ECO's layout
==============================  =================  ==========================================================

The clock figures of section 3, the supply figures of section 7 and the port budgets are unchanged. ``res_ready`` now
reaches the registers that a discard clears, so the worst setup slack of the result group in the SS model fell from
68.6 ps to 44.0 ps, and at FF from 248.9 ps to 224.9 ps (run R24). The sign-off
figures of release 1.1 are setup +47.4 ps at SS, hold +24.1, +12.9 and +6.4 ps at SS, TT and FF, 46.10 mW on the
workload, and 38,384 routed cells (run R22).


12. Release 2.0 and its two grades
----------------------------------

Release 2.0 has the function of release 1.1 in a new layout, built from the RTL and closed with the core clock at
800 ps at SS. The same layout is signed off at 889 ps as the standard grade. The outline and every signal pin are
those of release 1.1, so the parent's floorplan does not change, and the ID register reads 0x4D45_0100 as in
releases 1.0 and 1.1, because firmware sees no difference. The table says which views the parent takes for release
2.0.

=====================================  ============  ======================================================
View                                   Take again    Note
=====================================  ============  ======================================================
``balsa_me.lef``                       No            size and every pin's shape and layer equal to release
                                                     1.1's (``make check-lef``, run R28); the obstructions
                                                     are written from the new layout
``balsa_me.gds``                       Yes           a new layout in the same outline
``balsa_me.v``                         Yes           a new netlist, LVT and SLVT logic
``balsa_me_slow.lib``,                 Yes           new timing models; they serve both grades, because
``balsa_me_fast.lib``                                their arcs do not depend on the period
``balsa_me.*.spef``                    Yes           extracted from the new layout
``balsa_me_fast.func.sdc``,            New           the fast grade's constraints, at 800 ps
``balsa_me_fast.shift.sdc``
``balsa_me.func.sdc``,                 Yes           the standard grade's constraints, written again from
``balsa_me.shift.sdc``                               the new layout
=====================================  ============  ======================================================

The clock arrives as section 3 gives at both grades, and the port budgets of section 4 stay. At 800 ps they leave
less time inside the block, and the timing models of release 2.0 give the block's own slack against each budget. The
table gives it for the worst port of each group at 800 ps, from the view read-back of run R28 (setup at SS, hold at
FF, in ps).

====================  ========  ================  ===============  ===============
Group                 Budget    Inside at 800 ps  Setup slack, SS  Hold slack, FF
====================  ========  ================  ===============  ===============
Window stream         470 ps    303 ps            +39.0            +10.2
Current-block stream  330 ps    443 ps            +149.3           +11.4
Result                400 ps    373 ps            +49.9            +21.2
APB3                  2.0 ns    2,973 ps          +2,680.7         +9.9
====================  ========  ================  ===============  ===============

The fast grade draws 51.82 mW on the workload at TT at 1.25 GHz, 12% more than release 1.1's 46.10 mW at 1.125 GHz,
and its static drop is 2.86% on VDD and 2.00% on VSS, which leaves the parent 0.14% of VDD. Both grades use one
layout, so a chip can run the macro at either period with the same views and the constraints of that grade.


13. Compact derivative, release 2.1
-----------------------------------

Release 2.1 adds a compact derivative of the macro, the function of release 2.0 in 70.6% of its die area, for the
standard grade (889 ps). The full-size macro of release 2.0 stays as it is. The derivative's module and macro are
``balsa_me`` as in release 2.0, so a chip takes one of the two, and its views come from ``make VARIANT=compact handoff``
in ``build/compact/final/``, with the same file names.

The outline is 203.202 x 135.0 um (core 199.962 x 132.84 um, margins 1.62 and 1.08 um). The eight window banks stand
along the north edge as in release 2.0, with 8 um channels and a 34.2 um centre gap. The parent's keep-out round the
macro is that of section 1.

Every signal pin is on M5, 0.024 x 0.084 um, on the edge of release 2.0, and along each edge the pins keep release
2.0's order, so the parent's buses keep theirs (``make VARIANT=compact check-pin-order``, run R36). Their places
differ, as the table gives.

=====  =====  ====================================================================================================
Edge   Pins   Places
=====  =====  ====================================================================================================
North  277    Window and current-block pins over the centre gap, x = 85.872 to 117.288 um, at release 2.0's 0.096 um
              pitch and more, with the step between the two streams closed to 0.48 um
South  176    Release 2.0's places scaled by 0.8418, at least 0.096 um apart: ``clk`` at x = 3.90 um, the result
              pins at the centre, resets and scan in the west half and APB in the east half
=====  =====  ====================================================================================================

The supply pins are the M9 straps, 1.6 um wide and vertical: 9 of VDD at x = 17.82 + 21.6k um (k = 0 to 8) and 10 of
VSS at x = 7.02 + 21.6k um (k = 0 to 9). Their pitch is release 2.0's, so the parent's M9 straps meet them as before,
but the die ends after the ninth VDD strap. Below M9 the block's M5 straps stand every 3.6 um, three times as dense as
in release 2.0, which takes the drop at the queue macros' pins from 3.26% to 1.14% on VSS (runs R34 and R36).

The table gives the sign-off figures of run R36 and what they leave the parent.

==================================================  =====================================================
Item                                                Value
==================================================  =====================================================
Static IR drop of the block                         1.56% on VDD, 1.14% on VSS
Share of the 3% left to the parent                  1.44% on VDD (10.1 mV), 1.86% on VSS (13.0 mV)
Power on the workload run at TT, 1.125 GHz          46.66 mW, 30.74 mW of it counted for the ten SRAMs
SRAM power counted                                  22.00 mW assumed by the specification, plus 8.74 mW from
                                                    the SRAMs' Liberty views (internal 7.24, switching 0.21,
                                                    leakage 1.29)
Clock mean arrival at the registers, SS / TT / FF   248.0 / 190.2 / 159.6 ps
Clock skew, port registers off the mean             24.1 ps, 9.1 ps
Setup slack at SS, hold slack at FF                 +65.6 ps, +8.6 ps
==================================================  =====================================================

A parent that puts in its own SRAM figures must take the 30.74 mW out of the block's power first, as section 7 says
for release 2.0. Over every sink the project's clock report gives an insertion of 277.4 ps and a skew of 29.9 ps at
SS, and 178.0 and 21.8 ps at FF. The clock pin is 0.72 um nearer the corner than in release 2.0, and the mean arrival
is 13.9 ps earlier at SS, so a parent balanced to release 2.0 must move its own registers' clock by that much.

The table gives the block's own slack against each port budget at 889 ps, from the view read-back of run R36 (setup
at SS, hold at FF, in ps), for the worst port of each group.

====================  ========  ===============  ===============
Group                 Budget    Setup slack, SS  Hold slack, FF
====================  ========  ===============  ===============
Window stream         470 ps    +103.1           +14.0
Current-block stream  330 ps    +224.8           +10.1
Result                400 ps    +77.7            +19.6
APB3                  2.0 ns    +2,702.5         +10.3
====================  ========  ===============  ===============

The views to take are those of section 12's table, all new: ``balsa_me.lef``, ``balsa_me.gds``, ``balsa_me.v``,
``balsa_me_slow.lib`` and ``balsa_me_fast.lib``, ``balsa_me.slow.spef``, ``balsa_me.typical.spef`` and
``balsa_me.fast.spef``, and ``balsa_me.func.sdc`` and ``balsa_me.shift.sdc``. There are no fast-grade constraints.


14. Power-grid ECO, release 2.2
-------------------------------

Release 2.2 is release 2.0's full-size macro with more supply metal over the queue macros and on two rows of the
array, added as a metal-only ECO (specification section 15). Cells, their places, the fill, the outline, the pins
and the netlist are those of release 2.0, and the macro keeps both grades. Its views come from
``make VARIANT=grid handoff`` in ``build/grid/final/``, with release 2.0's file names.

The block's own static drop now leaves the parent more than a point of the 3% limit on each rail. The figures are
sign-off's with ideal supplies at the 11 M9 straps of each net and the locked SRAM figures of each grade (run R40).

====================  =================  ===================  ============================
Grade and rail        Block's drop       Left to the parent   Release 2.0 left (section 7)
====================  =================  ===================  ============================
Fast grade, VDD       1.79% (12.5 mV)    1.21% (8.5 mV)       0.14% (1.0 mV)
Fast grade, VSS       1.83% (12.8 mV)    1.17% (8.2 mV)       1.00% (7.0 mV)
Standard grade, VDD   1.61% (11.3 mV)    1.39% (9.7 mV)       0.42% (2.9 mV)
Standard grade, VSS   1.65% (11.5 mV)    1.35% (9.5 mV)       1.20% (8.4 mV)
====================  =================  ===================  ============================

The worst nodes are no longer at the queue macros' pins (1.70% on VDD and 1.30% on VSS at the fast grade in the
estimate of run R39) but among cells that the ECO did not touch, a clock buffer at (152.60, 47.79) um on VDD and a
register at (101.33, 75.06) um on VSS. Power is unchanged: 51.83 mW at the fast grade and 46.75 mW at the standard
grade, with the SRAM shares of section 7.

The table says which views differ from release 2.0's, compared file by file after the build of run R40.

=================================================  ======  =============================================
View                                               Status  Note
=================================================  ======  =============================================
``balsa_me.lef``                                   Equal   Byte for byte: outline, pins and obstructions
``balsa_me.v`` and the scan chain list             Equal   The netlist does not change
``balsa_me.func.sdc``, ``balsa_me.shift.sdc``      Equal   Standard grade
``balsa_me_fast.func.sdc``, ``.shift.sdc``         Equal   Fast grade
``balsa_me.gds``, ``balsa_me.def``                 New     Supply straps and vias on M2 to M8, and 118
                                                           rerouted signal nets
``balsa_me.slow.spef``, ``.typical.spef``,         New     The rerouted nets' parasitics
``.fast.spef``
``balsa_me_slow.lib``, ``balsa_me_fast.lib``       New     Timing values move with the parasitics
=================================================  ======  =============================================

A parent that holds release 2.0 changes nothing in its floorplan, pins, netlist or constraints. It takes the new
GDS for its merge, the new SPEF or Liberty views for its timing and its own IR analysis with the block's new grid.
Setup keeps +38.9 ps at 800 ps and +127.9 ps at 889 ps at SS, and hold +6.2 ps at FF (run R40), so the port slack of
section 12 holds within a picosecond.


15. Compact derivative at the fast grade, release 2.3
-----------------------------------------------------

Release 2.3 is the compact derivative of release 2.1 closed at the fast grade's 800 ps at SS (specification section
16). The outline, 203.202 x 135.0 um, the supply straps on M9 and every signal pin are those of release 2.1, so a parent
floorplanned for release 2.1 places it where it stands. Its views come from ``make VARIANT=compact_fast handoff`` in
``build/compact_fast/final/``, with release 2.1's file names, and its module and macro are ``balsa_me`` as in every
release. The table says which views a parent of release 2.1 takes again, compared file by file after the build of run
R45.

=====================================  ============  ======================================================
View                                   Take again    Note
=====================================  ============  ======================================================
``balsa_me.lef``                       No            byte for byte release 2.1's (``make VARIANT=compact_fast
                                                     check-lef``, run R46)
``balsa_me.gds``, ``balsa_me.def``     Yes           a new layout in the same outline
``balsa_me.v``                         Yes           a new netlist from the same synthesized one, with
                                                     other repairs and its 12 scan chains stitched anew
``balsa_me_slow.lib``,                 Yes           new timing models
``balsa_me_fast.lib``
``balsa_me.*.spef``                    Yes           extracted from the new layout
``balsa_me_fast.func.sdc``,            New           the fast grade's constraints at 800 ps, in place of
``balsa_me_fast.shift.sdc``                          release 2.1's ``balsa_me.func.sdc`` and
                                                     ``balsa_me.shift.sdc`` at 889 ps
=====================================  ============  ======================================================

The table gives the sign-off figures of run R46 and what they leave the parent. The drop is static, with ideal
supplies at the block's 9 VDD and 10 VSS M9 straps and the fast grade's SRAM figures.

==================================================  =====================================================
Item                                                Value
==================================================  =====================================================
Static IR drop of the block                         1.73% on VDD (12.1 mV), 1.27% on VSS (8.9 mV), both at
                                                    a queue macro's supply pin
Share of the 3% left to the parent                  1.27% on VDD (8.9 mV), 1.73% on VSS (12.1 mV)
Power on the workload run at TT, 1.25 GHz           51.83 mW, 34.07 mW of it counted for the ten SRAMs
SRAM power counted                                  24.48 mW assumed by the specification, plus 9.59 mW
                                                    from the SRAMs' Liberty views
Clock mean arrival at the registers, SS / TT / FF   248.3 / 190.4 / 159.8 ps
Clock skew, port registers off the mean             21.9 ps, 7.3 ps
Setup slack at SS, hold slack at SS / TT / FF       +35.8 ps; +21.5 / +14.6 / +8.2 ps
==================================================  =====================================================

The mean arrival is within 0.3 ps of release 2.1's at each corner, so a parent balanced to release 2.1 keeps its
clock. Over every sink the project's clock report gives an insertion of 281.7 ps and a skew of 22.7 ps at SS, and
177.9 and 14.6 ps at FF. A parent that puts in its own SRAM figures must take the 34.07 mW out of the block's power
first, as section 7 says for release 2.0.

The table gives the block's own slack against each port budget at 800 ps, from the view read-back of run R46 (setup
at SS, hold at FF, in ps), for the worst port of each group.

====================  ========  ================  ===============  ===============
Group                 Budget    Inside at 800 ps  Setup slack, SS  Hold slack, FF
====================  ========  ================  ===============  ===============
Window stream         470 ps    303 ps            +38.6            +10.8
Current-block stream  330 ps    443 ps            +145.2           +13.8
Result                400 ps    373 ps            +43.7            +25.6
APB3                  2.0 ns    2,973 ps          +2,675.4         +9.4
====================  ========  ================  ===============  ===============

A parent of release 2.1 that moves to the fast grade changes its clock to 800 ps, reads the new constraints and
timing views, and takes the new GDS, netlist and parasitics. Its floorplan, pins, supply straps and keep-outs stay.


16. Release 2.4, the repaired RTL
---------------------------------

Release 2.4 lays out the four products of releases 2.0 to 2.3 again from RTL that repairs four faults that each of
them has. A parent sees the repair only at the ports, as the interface specification states them:

* A search no longer waits for a window column that the first beat in the input buffer has skipped or marked lost, or
  for a slot whose beats stand behind a beat of another slot that waits for a ring place and would still wait if every
  block before this one had left. The block leaves that slot out of the result's ``searched`` mask instead of hanging
  (sections 4.4 and 10.1).
* A window beat that waits in the input buffer while firmware clears and sets its slot's valid flag is discarded, so
  no pixel of an old frame reaches a search of the new one (sections 4.3 and 9.1).
* ``win_ready``, ``cur_ready``, ``res_valid``, ``apb_pready`` and ``apb_pslverr`` are 0 from the second rising edge of
  their clock after the reset pin falls, so no transfer is taken while a domain is in reset (section 11). Each is
  now an AND of its register and the second stage of the domain's reset synchronizer.

The ports, pins, registers and the ID value are unchanged, and the DMA and firmware rules of section 8 stand, with
the power-up order of section 5 and the centre order of the interface specification, section 3.1.

Each product keeps its outline, pins, supply straps, keep-outs, grades and file names, and its views come from the
targets of sections 12 to 15: ``make handoff`` for the full-size macro, ``make VARIANT=compact handoff``,
``make VARIANT=grid handoff`` and ``make VARIANT=compact_fast handoff``. The power-grid ECO of section 14 runs on the
new full-size layout, with its hot-row straps beside that layout's worst VSS node (specification, section 15.10). The
table says which views a parent of the earlier release of the same product takes again. The LEFs were compared byte
for byte with the earlier releases' after the builds of run R53.

=====================================  ============  ======================================================
View                                   Take again    Note
=====================================  ============  ======================================================
``balsa_me.lef``                       No            byte for byte release 2.0's for the full-size macro and
                                                     its ECO, and release 2.1's for both compact derivatives
``balsa_me.gds``, ``balsa_me.def``     Yes           new layouts in the same outlines
``balsa_me.v`` and the scan chain      Yes           a new netlist from the repaired RTL, with its 12 scan
list                                                 chains stitched anew
``balsa_me_slow.lib``,                 Yes           new timing models
``balsa_me_fast.lib``
``balsa_me.*.spef``                    Yes           extracted from the new layouts
``*.func.sdc``, ``*.shift.sdc``        Yes           written again for the new netlist, from constraint files
                                                     unchanged since release 2.3
=====================================  ============  ======================================================

The table gives the sign-off figures of run R53 for each configuration (setup at SS, hold at SS, TT and FF, static
drop with ideal supplies at the block's M9 straps, power on the workload at TT, and the mean clock arrival at the
registers at SS).

=========================  ======  =========  =====================  =============  ========  ==========
Configuration              Period  Setup      Hold SS, TT, FF        Drop VDD, VSS  Power     Clock mean
=========================  ======  =========  =====================  =============  ========  ==========
``balsa_me_fast``          800 ps  +24.4 ps   +24.3, +14.5, +7.7 ps  2.86%, 2.18%   51.85 mW  261.7 ps
``balsa_me``               889 ps  +113.4 ps  +24.3, +14.5, +7.7 ps  2.58%, 1.97%   46.77 mW  261.7 ps
``balsa_me_fast_grid``     800 ps  +24.4 ps   +24.3, +14.5, +7.7 ps  1.77%, 1.84%   51.85 mW  261.7 ps
``balsa_me_grid``          889 ps  +113.4 ps  +24.3, +14.5, +7.7 ps  1.59%, 1.66%   46.77 mW  261.7 ps
``balsa_me_compact``       889 ps  +73.3 ps   +19.4, +12.2, +7.2 ps  1.56%, 1.15%   46.65 mW  243.7 ps
``balsa_me_compact_fast``  800 ps  +36.1 ps   +17.6, +11.3, +7.7 ps  1.73%, 1.27%   51.91 mW  246.2 ps
=========================  ======  =========  =====================  =============  ========  ==========

The mean clock arrival moves by at most 4.3 ps from each product's earlier release, so a parent balanced to that release
keeps its clock. Hold at FF is +7.2 to +7.7 ps in every configuration, against +5.5 to +8.6 ps in releases 2.0 to 2.3,
and the parent's flat timing must still be checked at FF (section 9). The window, current-block and result ports keep
their budgets of section 4. The five gated outputs now start at the reset synchronizer's second stage as well as at
their registers, and the view read-back holds the models' slack at every port to the routed timing within 3 ps (run
R53). A parent of an earlier release takes the new GDS, netlist, parasitics, timing models and constraints, and keeps
its floorplan, pins, supply straps and keep-outs.


17. Release 2.5, the mended stall rule
--------------------------------------

Release 2.5 lays out the four products of release 2.4 again from RTL that mends one rule of the window supply. A beat
of another slot that waits for a ring place leaves the searched slot out only where it would still wait if every block
before the searched one had left (interface specification, sections 4.2, 4.4 and 12). Where only blocks ahead of it
need the place, the search now waits until their results transfer and then searches the slot. A parent that holds
``res_ready`` low can therefore see a search wait on such a slot for as long as it holds the earlier result, where
release 2.4 returned the block without that slot. The ports, pins, registers, the ID value and every other rule of
release 2.4 are unchanged.

Each product keeps its outline, pins, supply straps, keep-outs, grades and file names, and the views come from the same
targets as in section 16. The power-grid ECO's hot-row straps stand beside the new layout's one VSS node over 2.0%,
the window writer's register at (101.44, 79.92) um (specification, section 15.11). The LEFs are byte for byte those of
release 2.4, as are the constraint files, so a parent of release 2.4 takes the new GDS, DEF, netlist and scan chain
list, parasitics, timing models and written constraints, and keeps its floorplan, pins, supply straps and keep-outs.

The table gives the sign-off figures of run R56 for each configuration, in the terms of section 16.

=========================  ======  =========  =====================  =============  ========  ==========
Configuration              Period  Setup      Hold SS, TT, FF        Drop VDD, VSS  Power     Clock mean
=========================  ======  =========  =====================  =============  ========  ==========
``balsa_me_fast``          800 ps  +35.2 ps   +19.1, +12.5, +7.5 ps  2.86%, 2.16%   51.93 mW  265.9 ps
``balsa_me``               889 ps  +124.2 ps  +19.1, +12.5, +7.5 ps  2.58%, 1.95%   46.84 mW  265.9 ps
``balsa_me_fast_grid``     800 ps  +34.8 ps   +19.2, +12.5, +7.8 ps  1.71%, 1.74%   51.93 mW  265.9 ps
``balsa_me_grid``          889 ps  +123.8 ps  +19.2, +12.5, +7.8 ps  1.55%, 1.57%   46.84 mW  265.9 ps
``balsa_me_compact``       889 ps  +83.9 ps   +13.1, +11.4, +8.7 ps  1.56%, 1.15%   46.96 mW  248.8 ps
``balsa_me_compact_fast``  800 ps  +39.6 ps   +19.3, +13.2, +8.0 ps  1.73%, 1.28%   51.91 mW  240.3 ps
=========================  ======  =========  =====================  =============  ========  ==========

The mean clock arrival moves by at most 5.9 ps from release 2.4 (the fast compact derivative, 246.2 to 240.3 ps), so a
parent balanced to release 2.4 keeps its clock. Hold at FF is +7.5 to +8.7 ps in every configuration, and the parent's
flat timing must still be checked at FF (section 9).
