R51 Repair tests of the window stream and the resets
====================================================

Four faults of the RTL of commit 64a4271 were each seen in simulation with inputs that keep the source and firmware
rules of the interface specification:

* A search waited for a column that a waiting beat had already skipped or would mark lost, while that beat waited for
  places that the block held. The search and the stream waited for each other (interface specification, sections 4.4
  and 10.1).
* A slot set valid while a queued block asked for it had its beats behind a beat of another slot that waited for a
  place that the same block held. The search waited for the new slot with an empty ring, so both hung.
* A window beat that waited in the two-entry input buffer while its slot was cleared and set valid again was written
  into the new frame. Its discard was decided from the slot's flag when the beat left the buffer.
* ``win_ready``, ``cur_ready``, ``res_valid`` and ``apb_pready`` kept their registered values through the cycle in
  which their domain's reset was already asserted, so a transfer was taken at the third edge after the reset pin
  fell.

The repair (commit 5d8677b) lets the supply query read the first beat in the window input buffer: a start of the
queried slot decides the columns below it (skipped, or the newest marked lost), and a beat of another slot that has
waited three cycles for a ring place leaves the queried slot out. Each window beat carries a mark, taken when it
transfers for an invalid slot and set when its slot is invalidated while it waits, and a marked beat is discarded.
The stream readies, ``res_valid``, ``apb_pready`` and ``apb_pslverr`` are gated by the second stage of their domain's
reset synchronizer, so they close at the second edge after the pin falls.

Tests
-----

Four tests were added to the bench (commit 6723c81), written from the interface specification and the rules above.
The design's bench already has twelve runs, the most that the sign-off command's bench check takes, so the four run as
an extra bench of the same testbench in every sign-off configuration (commit d2ab49b). There the coverage and mutants
checks run them and fail if one fails, and ``make assertions`` runs them with the bound assertions.

==============  =============================================================================================
Run             What it drives and checks
==============  =============================================================================================
``window_gap``  Gaps of 11 over a block's needed columns and of 8 from an unfinished newest column, at column
                numbers 37, 120, 246 and 250 (two of them wrap past 255). The block's result leaves the slot out,
                the waiting start stays unwritten while its places are needed, and a later block lets the stream go
                on, with WIN_ERRORS.lost counting the cut column.
``new_slot``    The input of the second fault, with its planned state checked on the way (ten columns and two rows
                taken before the first descriptor, STATUS 0x032). X's result leaves slot 0 out, and a later block is
                searched in both slots.
``stale_beat``  Both forms of the third fault. Block Q, a copy of the new frame, must return SAD 0, and WIN_ERRORS
                must read 0. Each step's order is checked at the ports, so the test cannot pass vacuously.
``reset_edge``  Five phases of the ``rst_n`` fall with beats offered and a result waiting, and 60 phases of the
                ``apb_rst_n`` fall across a read. No port is live from the third edge, and the readies rise at the
                35th edge after ``rst_n`` rises (the 36th within 30 ps of an edge).
==============  =============================================================================================

Results
-------

Each new run was simulated with the bound assertions (seed 1) on the RTL of 64a4271 and on that of 5d8677b, with the
bench of commit 6723c81. Lines from the runs on 64a4271:

.. code-block:: text

   ERROR cycle 40235 (35768.800 ns): gap of 11 after column 41: no result for tag 0 within 40000 cycles;
         win_ready 0 since cycle 780, 285 window beats unsent, WIN_ERRORS 0x00000000
   ERROR cycle 43756 (38898.800 ns): new slot: X, slot 0 set valid behind a waiting start of slot 1: no result for
         tag 2 within 40000 cycles; win_ready 0 since cycle 3548, 429 window beats unsent, WIN_ERRORS 0x00000000
   ERROR cycle 6334 (5631.371 ns): stale beat, taken while invalid: block Q, a copy of slot 1's new frame at dx -32
         dy -16, returned SAD 1578 at dx -32 dy -16
   ERROR cycle 258 (229.807 ns): core reset, rst_n fell 0.050 ns and rose 0.130 ns after a clk edge: win_ready 1
         cur_ready 1 res_valid 1 (res_ready 1) at edge 3 after the fall, and no port may be live from the third edge on
   ERROR cycle 2852 (2535.500 ns): APB reset, apb_rst_n fell 10.57 ns after the setup edge of a read: apb_pready 1
         apb_pslverr 0 at apb_clk edge 3 after the fall

==============  ==================================================  ==========================================
Run             RTL of 64a4271                                      RTL of 5d8677b
==============  ==================================================  ==========================================
``window_gap``  BENCH FAIL, all four cases hang (5 errors)          BENCH PASS, 7 results, 23,510 cycles
``new_slot``    BENCH FAIL, no result for X (1 error)               BENCH PASS, 4 results, 9,545 cycles
``stale_beat``  BENCH FAIL, SAD 1,578 and 975 for 0 (6 errors)      BENCH PASS, 4 results, 12,807 cycles
``reset_edge``  BENCH FAIL, 5 of 5 core trials, 12 of 60 APB        BENCH PASS, 8,657 cycles
==============  ==================================================  ==========================================

The twelve existing runs pass on both RTLs with the same results and cycle counts, except ``lost_frame``, which ends
after 93,072 cycles on 5d8677b against 93,077 before. Before the tests were added, the sign-off command's bench, coverage and
mutants checks at the fast grade (8 jobs) passed on 5d8677b's RTL with the twelve runs: lines 99.5%, branches 99.4%,
mutants 27 of 30 and 19 of 20. With the four tests as the extra bench they gave the same figures (run R52).

Not covered
-----------

* Each fault is tested at the inputs above and a few column numbers, not over random streams. ``new_slot`` covers a
  block whose only slot is the new one. A block that also needs the waiting beat's slot, and the same wait behind a
  late descriptor or a re-queue, follow the same rule in the RTL but have no test.
* The three-cycle filter on a beat of another slot that waits for a place is not tested at its boundary, so a wait of
  two or three cycles that ends on its own is not shown to leave the slot in.
* At a release run the sign-off command counts only the design's twelve runs, so the four tests bind only outside
  one, through coverage, mutants and ``make assertions``.
