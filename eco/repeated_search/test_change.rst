Repeated search, testbench change
=================================

The repeated search is fixed by ``rtl.patch`` in this folder, which lets a search in progress be discarded only by a
withdrawal or by an invalidation that affects the searched block. ``tb.patch`` changes ``test=edges`` of the
testbench so that the fault fails the run. Both patches apply to the release 1.0 tree with ``patch -p1`` from the
repository's root, and the release's rtl/, tb/ and tests/ stay unchanged in git.


1. Trials
---------

Block A waits at the result port naming slot 0 while block B is searched in slot 2, and a lost-frame report
invalidates slot 0. The lost-frame write is aimed so that its invalidation edge E falls a fixed number of cycles
after A's result is presented, the same in every trial of a set, and ``res_ready`` rises so that A can transfer one
edge before E, at E, or after E. The trials and the outcome that each must show are listed below. Every result is
also compared bit for bit with the testbench's scoring, in queue order, with its searched mask and requeued flag.

===============================  ================  ========================================================
Block B at E                     A's transfer      Required outcome
===============================  ================  ========================================================
Mid-search, slot 2               E - 1, E, E + 1   B's search goes on after E - 1 and E. At E + 1, A is
                                                   withdrawn and re-queued, and B is searched again after
                                                   it, with requeued 0
Finished, slot 2                 E - 1, E, E + 1   As above
Finished, slots 1 to 3           E - 1, E, E + 1   As above
Finished, slots 0 and 2          E - 1, E, E + 40  B's result stands after a transfer at E - 1, because it
                                                   then waits at the port at E. B is re-queued otherwise
Slots 0 and 2, block C behind    E                 A second report invalidates slot 3, which only C (slots
                                                   2 and 3) requested, while B is searched again. C is
                                                   re-queued to slot 2, and B's result edge does not move
Finished, slot 2                 E                 ``rst_n`` falls in the cycle after E while B's result
                                                   waits. A stands, B gives no result, STATUS reads 0, and
                                                   a new block on slot 2 is searched correctly
===============================  ================  ========================================================

A result that names a slot invalid at its transfer edge was already an error in every run (``check_result``, line
653 of the release testbench). In ``test=edges`` the invalidation edge is known exactly, so the check is exact
there.


2. Allowance
------------

The run fails when, for any of the first three rows, B's result edge counted from E is more than one edge later with A
transferring at E than with A transferring at E - 1. The allowance of one edge follows from the Balsa-ME interface
specification. A transfer at the invalidation edge counts as made before the invalidation (section 9.4), so the
invalidation affects no block in these rows and nothing may be searched again. The next result can be loaded at the
edge at which the one before it transfers (section 2), so a finished B reaches the port exactly one edge later when A
transfers one edge later. A block B still being searched is not moved at all.

The same rule gives the required outcomes of the other rows: a block whose slot set holds an invalidated slot is
affected unless its own result waits at the port (section 9.3), and a second report leaves blocks older than the
oldest affected block untouched (section 9.4).


3. Figures
----------

The line ``FIGURE repeated_search_cycles N`` is printed as before, from the three-slot row. The table gives the
figures of ``test=edges`` on the two RTL trees.

======================================  ===============  ==================
Figure                                  Release 1.0 RTL  With ``rtl.patch``
======================================  ===============  ==================
``repeated_search_cycles``              7,997            0
Beyond the allowance, mid-search        1,200 cycles     none
Beyond the allowance, one slot          2,691 cycles     none
Beyond the allowance, three slots       7,997 cycles     none
``test=edges`` verdict                  BENCH FAIL       BENCH PASS
======================================  ===============  ==================
