R55 Repair test of a stall behind an earlier block's place
==========================================================

With the RTL of release 2.4 (commit 3e94207), a search left a valid, completely streamed slot out whenever the first
beat in the window input buffer belonged to another slot and had waited three cycles for a ring place, whichever block
needed that place. Where only blocks ahead of the searched one need it, their results free it when they transfer, so
the wait ends by itself and the slot can be searched. Release 2.3's RTL waited and searched the slot.

The input keeps the source and firmware rules of the interface specification. Slots 0 and 1 are valid, ``res_ready``
is held low, and two blocks are queued: Y (centre A + 2, slots 0 and 1) and X (centre A + 9, slot 1). The source sends
columns A to A + 14 in lockstep, slot 0 before slot 1 at each column number. Y's result waits at the port, and slot 0's
column A + 10 waits for the place of A, which only Y needs. Slot 1's columns A + 10 and A + 11, which X needs, stand
behind that beat. ``res_ready`` rises 3,000 cycles after Y's result appears.

Mend
----

Commit 9e46c68 forms the ring's replacement permission a second time with the live entries ahead of the searched block
removed (``entry_before`` from ``search_ctl``). A first beat of another slot counts toward leaving the searched slot
out only while it would still wait under that permission, that is while a place that it waits for is needed by the
searched block or a later one, or is not below L - 1. The three-cycle count restarts when that wait ends.

The permission registers trail ``search_entry`` by two cycles, and the count clears one cycle later. A new search is
judged no earlier than six cycles after ``search_entry`` moves (IDLE, START, NEXT_SLOT and three settle cycles in
SUPPLY, with the supply verdict registered once more), so a count made while the previous block was searched has
cleared before the next block's first verdict. The reverse change, which makes a wait count, only delays a Never
verdict, and the search goes on judging in each cycle.

Test
----

Run ``earlier_block`` (commit 9e7fb32) drives the input above at A = 20, 120, 246 and 252, with a core reset between
cases, so that the stalled beat, X's columns and Y's columns each wrap past 255 once. On the way it checks STATUS with
both blocks queued, 962 beats taken and ``win_ready`` low 1,000 cycles after Y's result appears (columns A to A + 9 of
both slots and two rows of A + 10), STATUS 0x123 at that point, and that nothing moves until ``res_ready`` rises. Each
result is checked exactly, X's ``searched`` must read 0010, WIN_ERRORS must read 0 and every beat must be taken.

Results
-------

Both runs used the bench of commit 9e7fb32 with the bound assertions, seed 1. Lines from the run on the RTL of release
2.4 (the same three lines at each column number):

.. code-block:: text

   ERROR cycle 7074 (6288.800 ns): earlier block, column 20: Y at the port, X waiting for slot 1: register 0x024 reads
         0x00000023, expected 0x00000123 under mask 0x000001ff
   ERROR cycle 9046 (8042.339 ns): searched should be 0010: tag 1 slot 0 dx 0 dy 0 cost 0 sad 0 searched 0000
         requeued 0 no_reference 1
   ERROR cycle 9047 (8043.228 ns): earlier block, column 20: X gave searched 0000 no_reference 1, expected searched
         0010 once slot 1's columns 30 and 31 came in
   earlier_block: 8 results checked, 38499 cycles, 12 errors

The table gives both runs.

=================  ========================================  ========================================
Run                RTL of release 2.4 (3e94207)              Mended RTL (9e46c68)
=================  ========================================  ========================================
``earlier_block``  BENCH FAIL, X leaves slot 1 out at all    BENCH PASS, 8 results, 48,915 cycles
                   four column numbers (12 errors)
=================  ========================================  ========================================

The 15 earlier runs (the design's twelve, with ``random`` at seeds 2 and 4, and the four repair tests of run R51) were
run on both RTLs with the bound assertions. Each gave the same number of results and the same cycle count on both, and
all passed. The bench, coverage and mutants figures of the sign-off command on the mended RTL are in run R56.

Not covered
-----------

* The test drives one form of the wait, a stalled beat that only the block at the port holds back, at four column
  numbers. A block that needs both slots of the stalled beat, and the same wait behind a late descriptor or a
  re-queue, follow the same rule in the RTL but have no test.
* The timing argument for the permission's two-cycle lag above rests on the search controller's state sequence, and
  no assertion checks it.
* The three-cycle filter is still not tested at its boundary.
