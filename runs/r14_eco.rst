R14 Timing ECO on the routed database
=====================================

The ``eco`` stage (commit d2e83dc) runs between detailed routing and the finish stage. It times the routed layout
as run R13 established that sign-off does: the DEF is extracted by sign-off's extractor, and each view (``func`` and
``shift`` at SS and FF) has a session of its own, with the SPEF read before the mode's constraints. It repairs
setup below 2 ps, hold below the hold margin, and any slew, capacitance or fanout violator, one view at a time:
``shift-fast`` and ``func-fast`` first, then ``shift-slow`` and ``func-slow``, so that setup repair sees the hold
buffers. A view with a miss is repaired with unchanged cells locked around detailed placement, the nets of every
added or resized cell lose their wires, and the incremental global route and detailed route follow. The layout is
then extracted again before the next view. reports/eco.rpt lists each change with the endpoint of the worst path
through the cell and that endpoint's slack before and after, every slack read on extracted, routed wires. The hold
margin of 2 ps and its reason stand in flow/settings/eco.tcl; ``ECO_HOLD_MARGIN`` replaces it for one run and is
part of the stage's stamp.

1. Normal run on the current layout
-----------------------------------

``make handoff`` at d2e83dc on the current layout (38,553 cells) found nothing to repair, and the stage passed the
routed database on unchanged (eco.odb is byte for byte routed.odb). The report reads:

.. code-block:: text

   View         Setup before  Setup after  Hold before   Hold after Elec before Elec after
   shift-fast          679.3        679.3          9.0          9.0          0          0
   func-fast           200.3        200.3          9.0          9.0          0          0
   shift-slow          551.5        551.5         26.7         26.7          0          0
   func-slow            35.0         35.0         26.7         26.7          0          0

   No setup, hold, slew, capacitance or fanout miss in any view: nothing was changed, and the routed
   database is passed on as it is.

2. Copy run with a 12 ps hold margin
------------------------------------

A copy of the build folder at d2e83dc ran ``make handoff ECO_HOLD_MARGIN=12`` in a folder of its own. At FF, 44
endpoints lay under 12 ps in each mode. The ``shift-fast`` session resized 24 APB input buffers from BUFx2 to
BUFx4 and added 21 hold buffers (BUFx2) on scan inputs of registers, 45 changes on 90 nets; the three later views
then had nothing left to repair. The router left 0 violations and 0 antenna violations, and the stage took a
minute. An excerpt of the change list:

.. code-block:: text

   View       Change   Cell        Master                                  Check Endpoint                                   Before    After
   shift-fast resized  input25     BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R  hold  u_apb_bridge.hold_wdata[1]$_DFFE_PP_/D          9.0     14.2
                       nets apb_pwdata[1] net25
   shift-fast added    hold6145    BUFx2_ASAP7_75t_R                       hold  g_group[0].u_sad_group.g_column[1].u_column.accumulator[12]$_DFFE_PP_/SI  10.3  22.9
                       nets _01276_ net6018
   shift-fast added    hold6149    BUFx2_ASAP7_75t_R                       hold  u_apb_reset.first_stage$_DFF_P_/SI              11.0     25.7
                       nets net6022 scan_in_112751

The table gives each view's worst slack before and after the ECO, as the stage read it, and the sign-off command's
``--only slack,electrical,routing`` run on the repaired copy.

=====  ======  ===================  ===================  ===================
Mode   Corner  Before, setup/hold   After, setup/hold    Sign-off after
=====  ======  ===================  ===================  ===================
func   SS      +35.0 / +26.7        +35.0 / +31.3        +35.4 / +31.3
func   FF      +200.3 / +9.0        +200.3 / +12.1       +200.5 / +12.1
shift  SS      +551.5 / +26.7       +551.5 / +31.3       +551.5 / +31.3
shift  FF      +679.3 / +9.0        +679.3 / +12.1       +679.3 / +12.1
=====  ======  ===================  ===================  ===================

Sign-off passed slack (36 of 36 items), electrical (13 of 13) and routing (6 of 6, router violations 0). The
changed endpoints read the same on both sides within 0.2 ps (``hold_wdata[1]`` 14.2 ps in the flow, 14.4 ps in
sign-off; ``accumulator[12]`` 22.9 ps in both). The copy has 38,574 cells.

The first copy run lacked the option that limits the hold repair to the endpoints that miss its margin, and
the repair padded endpoints that already met it too: 1,000 hold buffers and 161 resized cells for the same 44 endpoints, which took FF hold to 14.6 ps and
SS setup from 35.0 ps down to 23.3 ps. The repair now pads only the endpoints that miss the margin and keeps the
layout's cells in place, options of the layout tool's own set in tools/layout_settings.tcl (commit f03872f).

3. The layout of run R7
-----------------------

The layout of commit 9cc84b5, rebuilt as in run R13, was put through the stage of d2e83dc at the normal 2 ps
margin. It is the layout on which sign-off found ``scan_in[1]`` to miss hold at FF. The stage read -6.3 ps at FF in
both modes and added four hold buffers in the ``shift-fast`` session:

.. code-block:: text

   View         Setup before  Setup after  Hold before   Hold after Elec before Elec after
   shift-fast          650.2        650.2         -6.3          3.2          0          0
   func-fast           203.6        203.6         -6.3          3.2          0          0
   shift-slow          489.6        489.6          5.7         23.3          0          0
   func-slow            42.6         42.6          5.7         23.3          0          0

   shift-fast added    hold7313  BUFx2_ASAP7_75t_R  hold  g_group[2].u_sad_group.g_column[1].u_column.difference_q[15][0]$_DFF_P_/SI  -6.3  5.1
   shift-fast added    hold7314  BUFx2_ASAP7_75t_R  hold  g_group[2].u_sad_group.g_column[1].u_column.hold[2]$_DFFE_PP_/SI   -5.6  5.9
   shift-fast added    hold7315  BUFx2_ASAP7_75t_R  hold  g_group[2].u_sad_group.g_column[2].u_column.hold[14]$_DFFE_PP_/SI  -4.9  6.6
   shift-fast added    hold7316  BUFx2_ASAP7_75t_R  hold  u_apb_bridge.response_data[21]$_DFFE_PP_/SI  -1.8  12.5

The router left 0 violations. The finish stage then wrote the DEF, and the sign-off command's
``--only slack,electrical,routing`` run on it passed all three: hold +3.4 ps at FF in both modes (-6.4 ps before
the ECO), +23.3 ps at SS and +15.0 ps at TT, setup +42.6 ps at SS unchanged, router violations 0. Only the routed
database of that commit was reused here; its netlist and RTL are older than the current ones.

4. Open items
-------------

* The hold margin rests on R13's comparison on one layout. In the copy run the worst FF hold read 12.08 ps both on
  the repair's wire estimate and on the routed extraction, and sign-off read 12.06 ps; a larger ECO may show a
  larger difference between estimate and routing.
* The views are repaired in turn, and a later view's repair can undo an earlier one's (setup repair at SS could speed
  up a path that hold repair at FF padded). The stage then fails on any view left below zero, but it does not
  repair again; no run so far needed a second round.
* TT, which sign-off also times, is not repaired. In the copy run sign-off read TT hold at +20.2 ps.
* Setup repair and slew, capacitance and fanout repair have not met a real miss yet: neither layout had one, and no
  copy run with a raised setup margin was made.
