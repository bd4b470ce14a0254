R11 Clock gating of the register groups
=======================================

The Balsa-ME specification (section 9) has every register group with an enable gated by a ``clock_gate`` wrapper,
but at the RTL freeze only the bank, queue, column group, alignment and selection registers were. The README listed
the window writer's write path as ungated. The new own check ``make gating-report`` (scripts/gating_report.py) reads
a netlist flat with the kit's cell functions, traces the clock pin of each flip-flop to a clock gate or a clock port,
and finds the load enable of each ungated flip-flop from its next-state function. Enables that ABC's SAT sweep proves
to be one function form a group, and an ungated group of eight bits or more fails unless scripts/ungated_groups.txt
lists it with a reason. The list is empty. A gate whose enable is proved constant 1 counts as no gate. The self-test
replaces the queue's descriptor gate by a buffer, and in a second copy ties its enable high, and both must fail on
the descriptor registers; the planted groups listed must pass while a stale listing fails, and a missing or
truncated netlist and a missing or unreadable list must be refused.

Cause
-----

On the final netlist of the frozen RTL (commit d17cf22, rebuilt with ``make handoff``), the report failed 57 groups
in seven units. Excerpt of the report (the 40 lines of ``place_column``, one for each slot and ring place, are shown
once)::

    failed group u_apb_bridge 33 bits: response_data (32), response_error (1)
    failed group u_apb_bridge 32 bits: apb_prdata (32)
    failed group u_apb_bridge 32 bits: core_addr (12), core_wdata (19), core_write (1)
    failed group u_apb_bridge 32 bits: hold_addr (12), hold_wdata (19), hold_write (1)
    failed group u_core_regs 16 bits: last_lost_frame (16)
    failed group u_cur_skid 129 bits: skid_data (129)
    failed group u_cur_skid 128 bits: out_data (128)
    failed group u_search_ctl 45 bits: query_centre (8), start_lambda (8), start_pred_x (10), start_pred_y (10), ...
    failed group u_search_ctl 20 bits: place (20)
    failed group u_search_ctl 11 bits: even_base (4), even_enable (1), odd_base (4), odd_enable (1), pass_swap (1)
    failed group u_search_ctl 9 bits: cand_dy (6), cand_slot (2), seq_wide (1)
    failed group u_slot_table 18 bits: acknowledged (1), frame (16), long_term (1)      (one for each slot)
    failed group u_win_skid 144 bits: skid_data (144)
    failed group u_win_skid 128 bits: out_data (128)
    failed group u_win_writer 8 bits: place_column (8)                                (40 lines)
    gating-report: FAIL 57 ungated groups of 8 or more bits share an enable or are listed in vain (0 listed)

The window writer's write registers (``write_slot``, ``write_odd``, ``write_addr``, ``write_data``) do not appear,
because they were loaded in every cycle and so have no enable in the netlist. The report's notes also named the
newest column and place registers of the window writer, which synthesis mapped with an enable but whose load
condition reads the register itself, so the report cannot prove one enable for their bits.

Fix
---

Each failing group, the write path and the newest column and place registers were moved onto a gated clock, with
16 new ``clock_gate`` wrappers and their test enables on ``scan_en`` (commit ba70dd4). The RTL is frozen, and the
reason for this change is the report above. Where the gate's enable equals the old load condition the inner
condition was dropped; elsewhere the gate opens on an earlier, wider condition and the inner condition stays, so no
register takes a value that it did not take before. The table lists the gates.

======================================  ===========================================  ===================================
Gate                                    Registers                                    Enable
======================================  ===========================================  ===================================
``u_win_writer.u_write_gate``           write slot, bank, address and data (139)     a beat offered
``u_win_writer.u_start_gate``           column tags, newest column and place (368)   a row 0 beat offered
``u_*_skid.u_out_gate``                  output data (144 and 129)                    skid entry full or beat taken
``u_*_skid.u_skid_gate``                 skid data (144 and 129)                      beat taken
``u_apb_bridge.u_hold_gate``            held APB access (32, ``apb_clk``)            idle and ``apb_psel``
``u_apb_bridge.u_read_data_gate``       ``apb_prdata`` (32, ``apb_clk``)             reset, wait or respond state
``u_apb_bridge.u_capture_gate``         core-side access (32)                        the old capture condition
``u_apb_bridge.u_response_gate``        response (33)                                ``core_access``
``u_core_regs.u_lost_gate``             last lost frame (16)                         reset or lost-frame write
``u_slot_table.u_field_gate``           frame, long-term, acknowledged (72)          reset or slot write
``u_search_ctl.u_start_gate``           block parameters (45)                        idle state
``u_search_ctl.u_place_gate``           supply places (20)                           supply state
``u_search_ctl.u_setup_gate``           pass setup (11)                              the old setup condition
``u_search_ctl.u_hold_gate``            candidate row and slot (9)                   ``hold_load``
======================================  ===========================================  ===================================

Results
-------

The report passes on the new final netlist::

    gating-report: 8020 flip-flops, 38 clock gates, 0 undriven net bits
    gating-report: PASS no unlisted ungated group of 8 or more bits shares an enable (0 listed)

The table compares the flip-flops by unit on the two final netlists. Units that did not change (the four bank
pairs with 128 of 144 gated, the four column groups with 1,004 of 1,015, the alignment network, block queue,
selection and reset synchronizers) are left out.

==============  =====  =============  ===============  ============  ==============
Unit            Flops  Gated, before  Ungated, before  Gated, after  Ungated, after
==============  =====  =============  ===============  ============  ==============
u_win_writer    875    0              875              507           368
u_win_skid      291    0              291              288           3
u_cur_skid      261    0              261              258           3
u_search_ctl    354    0              354              85            269
u_apb_bridge    144    0              144              129           15
u_slot_table    81     0              81               72            9
u_core_regs     64     0              64               16            48
All units       8020   5782           2238             7137          883
==============  =====  =============  ===============  ============  ==============

The sign-off command's power check (``--only power``, test=workload, mode func, corner TT) ran on both layouts. The
instance figures show the largest savings in the current-block skid buffer (0.33 mW) and the window skid buffer
(0.18 mW). The window writer saves only 0.05 mW, because the workload offers a window beat in most cycles. The
clock-tree and buffer cells at the top level draw 0.19 mW more. The other figures come from the layout flow, and
cells and area are those of synthesis.

=============================  ==================  ==================
Figure                         Before (d17cf22)    After (ba70dd4)
=============================  ==================  ==================
Power, workload at TT          46.85 mW            46.20 mW
  sequential                   8.92 mW             8.08 mW
  clock                        2.80 mW             2.73 mW
  combinational                4.37 mW             4.63 mW
Cells at synthesis             33,171              32,707
Area at synthesis, macros in   16,520.1 um2        16,506.0 um2
Cells routed, cell area        38,553, 6,086.7     37,777, 6,102.5
Clock gates                    22                  38
Utilization at the floorplan   45.87%              45.83%
Die                            241.38 x 160.92 um  241.38 x 160.92 um
Setup WNS, routed, SS          +29.7 ps            +25.7 ps
Hold WNS, routed, SS and FF    +24.8, +9.0 ps      +23.4, +9.6 ps
=============================  ==================  ==================

The layout flow built both layouts from synthesis to the hand-off views with 0 router violations and zero
global-route overflow. On the new layout the bench (``make bench``) passed its lock, design, bench, coverage and
mutants checks with ``FIGURE block_cycles`` unchanged at 10,836, equivalence of the placed netlist with the RTL was
proved, and the floorplan, SLVT, four-state, scan-shift and clock-report own checks passed (clock insertion
290.4 ps and skew 27.6 ps at SS). The rest of ``make ci`` passed as well: the early sign-off run on the placed DEF,
the floorplan, SLVT and four-state self-tests, and the gating report with its self-test on the placed netlist. The
gating report's self-test passed on the final netlist too. The sign-off command's equiv, rtl, structure, crossings
and gatesim checks (``--only``, 4 cores) passed on the new synthesized and final netlists, gatesim with 22 of 22
items.

The placement timing of ``make timing`` (ideal clocks, wires estimated) fell from +17.5 ps on the frozen RTL to
-12.9 ps, on one SAD difference path in column group 2 (``window_q[56]`` to ``difference_q[7][7]``), whose logic did
not change; the next endpoint has +12.8 ps. After the clock tree and repair the routed layout meets setup with
+25.7 ps, so this is taken as placement variation, but it is the figure that CI shows.

Open and unchecked
------------------

- Four mutants of the new draw survive: 11 (``armed`` in ``apb_bridge`` stuck at 1), 15 (the reset value of the
  clock enable of column group 2), 28 and 93 (``state == CLAIM`` in ``search_busy`` turned into RELEASE, or held at
  0). 15, 28 and 93 are the mutants that runs/mutants.rst describes as 16, 27 and 92. Its survivor 93, the query
  centre loaded in every state, was not drawn, since that load now sits on its own gated clock. Survivor 11 is new
  to the draw, and its proof did not finish. By reading alone, the APB side drops its request about three APB
  cycles into a core reset, which lasts at least 32 core cycles, so ``request_seen`` is low before the reset ends
  and the interlock is never needed at the specified clocks. Only an APB clock too slow to see the core reset would
  show it, which the specification's derivation of the reset length rules out. This was not simulated, and the
  survivor needs a test or a written case in runs/mutants.rst.
- The mutants of the draw before this change were not run in this session, so the mapping above rests on the
  mutants' texts.
- The whole sign-off was not run. Its timing, clocks, electrical, IR, DRC and LVS checks on the new layout are
  unchecked, and timing here is the layout flow's.
- The report cannot prove one enable for counters and for registers whose load condition reads themselves, and it
  names such registers in notes. On the new netlist they are the error counters in ``u_core_regs`` (48 bits) and
  the row counters and place states of the window writer (104 bits), which stay ungated.
- The README's statement that the write path has no clock gate, and the mutant numbers in it, are now out of date.
