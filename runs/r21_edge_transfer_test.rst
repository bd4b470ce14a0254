R21 Test of a transfer at the invalidation edge
===============================================

Release 1.0 discards the next block's search when a result that names an invalidated slot transfers at the
invalidation edge, because the discard leaves ``res_ready`` out. The block is then searched again and gives the same
result later. ``test=edges`` measured the loss (``FIGURE repeated_search_cycles``, run R12) but no check failed on
it. ``eco/repeated_search/tb.patch`` now fails the run on it, and ``eco/repeated_search/rtl.patch`` is the fix. Both
are patches on the release tree, whose rtl/, tb/ and tests/ are unchanged in git. The checks and the derivation of
their one-edge allowance are given in the ECO's change note (Repeated search, testbench change).


1. Change to the testbench
--------------------------

The repeated-search trial now aims the lost-frame write from the descriptor's offer, so that the invalidation edge E
falls the same number of cycles after A's result is presented in every trial of a set, and it checks that the aim
held. The run fails when, with A transferring at E, the next block's result comes more than one edge later, counted
from E, than with A transferring at E - 1. Each of the three cases (next block mid-search, finished on one slot,
finished on three slots) now also has a trial in which A can transfer only at E + 1, so it is withdrawn and
re-queued. New trials cover a next block whose slot set holds the invalidated slot (transfer at E - 1, at E, and
``res_ready`` low for 40 edges), a second lost-frame report while that block is searched again, and a core reset
whose pin falls in the cycle after E while the next result waits at the port. Every result is checked bit for bit as
before.

The bench already failed on a result that names a slot invalid at its transfer edge (``check_result``, line 653 of
``tb/balsa_me_tb.sv``, with ``slot_invalid_now``). No change was needed there.


2. Release 1.0 RTL, testbench patch alone
-----------------------------------------

``signoff run signoff/balsa_me.toml --only lock,design,bench -j 4`` on the release tree with ``tb.patch`` applied
failed in ``test=edges`` alone, and the other eleven runs passed.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 65 s
   ERROR cycle 707322 (628808.900 ns): repeated search: a transfer at the invalidation edge delays the next block's result by 1200 cycles beyond the trial one edge earlier (case 0)
   ERROR cycle 707322 (628808.900 ns): repeated search: a transfer at the invalidation edge delays the next block's result by 2691 cycles beyond the trial one edge earlier (case 1)
   ERROR cycle 707322 (628808.900 ns): repeated search: a transfer at the invalidation edge delays the next block's result by 7997 cycles beyond the trial one edge earlier (case 2)
   FIGURE repeated_search_cycles 7997
   edges: 149 results checked, 787419 cycles, 3 errors
   BENCH FAIL

The three errors are the repeated search. Every new trial of the other cases gave the outcome that the interface
specification requires.


3. Patched RTL
--------------

With both patches applied, ``signoff run signoff/balsa_me.toml --only lock,design,bench,coverage,mutants -j 4``
passed every check, with all twelve bench runs passing.

.. code-block:: text

   edges repeat: next block's result 1491 cycles after a transfer at the invalidation edge, 1492 one edge earlier (search under way)
   edges repeat: next block's result 1 cycles after a transfer at the invalidation edge, 1 one edge earlier (search finished)
   edges repeat: next block's result 1 cycles after a transfer at the invalidation edge, 1 one edge earlier (three slots, search finished)
   FIGURE repeated_search_cycles 0
   edges repeat: next block's result 5383, 5383 and 15995 cycles after the invalidation edge with a withdrawal (search under way, finished, three slots)
   edges repeat: set holding slot 0, next block's result 2692 cycles after the invalidation edge at the transfer, 0 one edge earlier, 5383 with a withdrawal, 2692 with a second lost frame
   edges: 149 results checked, 775552 cycles, 0 errors
   BENCH PASS

   PASS  bench        16 of 16 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 362 s

The same mutants survive as on the release RTL, and none of them lies in the invalidation logic: 11
(``u_apb_bridge.armed`` stuck at 1), 15 (reset value of ``clock_enable`` in column group 2), 28 and 93 (``state ==
CLAIM`` in ``search_busy``). The record of surviving mutants explains each. No drawn mutant touched the changed
discard. Two hand-made changes of that line, made in the work tree and removed afterwards, were both caught by the
bench (``--only bench``). With ``discard`` set to ``inval_event && search_hit``, ``test=withdraw`` and ``test=edges``
failed on results out of queue order. With ``discard`` set to ``withdraw``, six runs failed on the requeued flag.

The table compares the release tree with this run. Its coverage and mutant figures are those of run R17, and its
bench figures come from a bench run of the unchanged tree on the same machine before the patches were applied.

==============================  =====================  =====================
Figure                          Release 1.0            Both patches
==============================  =====================  =====================
Bench runs passing              12 of 12               12 of 12
``test=edges`` results checked  132                    149
``test=edges`` cycles           677,549                775,552
``test=edges`` run time         4.6 s                  5.1 s
Run time of all runs            16.0 s                 18.8 s
Line coverage                   99.52%                 99.52% (824 of 828)
Branch coverage                 99.35%                 99.35% (308 of 310)
Mutants caught, all             27 of 30               27 of 30
Mutants caught, control         19 of 20               19 of 20
Survivors                       11, 15, 28, 93         11, 15, 28, 93
``block_cycles``                10,836                 10,836
``repeated_search_cycles``      7,997                  0
==============================  =====================  =====================


4. Not checked
--------------

The changed bench was not run on the synthesized or final netlists, because the gate simulation check was not run,
and no layout of the patched RTL was built. The allowance is checked only where the next block's slot set leaves out
the invalidated slot, at one progress point for each case. A lost-frame report never invalidates an acknowledged
slot, so the second report cannot re-queue the re-queued block again, which the SLOT writes of the generation rounds
cover. The APB write that raises the invalidation before the core reset may end with or without ``apb_pslverr``, and
both are accepted. Outside ``test=edges`` the bench knows the invalidation edge only within a latency bound, so the
named-slot check is exact only in that run. ``signoff/pending`` still lists ``repeated_search``, since the release
RTL is unchanged.
