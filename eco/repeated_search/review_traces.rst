Invalidation-edge change, traces
================================

The change makes ``search_ctl`` discard the search in progress only on a withdrawal or when the searched block is
itself affected, ``discard = withdraw || (inval_event && search_hit)`` with ``withdraw = inval_event && port_hit &&
!transfer``. Release 1.0 had ``discard = inval_event && (port_hit || search_hit)``. The cases below were traced edge
by edge through the RTL with the patch applied, against the Balsa-ME interface specification, sections 2 (Transfers),
6 (Result), 8 (Throughput), 9 (Slot table and invalidation), 11 (Resets) and 12 (Requests that meet). The Balsa-ME
design review, section 2, lists the outcome of each case.


1. Setting
----------

Every trace starts from the same state unless it says otherwise. Slot 0 is valid and unacknowledged with frame 500,
and slot 2 is valid, acknowledged and long-term. Block A holds entry 0 (``head`` 0) with slot set 0001, and its result
waits at the port naming slot 0 (``res_valid`` 1, ``res_data[9:8]`` 0, ``res_data[62]`` 0). Block B holds entry 1
with slot set 0100 and is the searched block (``search_entry`` 1). A LOST_FRAME write of 500 gives ``inval_event`` 1
and ``inval_mask`` 0001 in the cycle that ends at edge E, the invalidation edge, so ``requeue_slots`` is 0100.

In the tables each row gives the values in the cycle that ends at the edge named, the decisions taken from them, and
the registers after that edge. Registers not named keep their values.

After every edge ``search_entry`` equals ``head`` plus ``res_valid`` (modulo 4). A result load steps ``search_entry``
and sets ``res_valid``, a transfer steps ``head``, and a withdrawal sets ``search_entry`` to ``head`` and clears
``res_valid``. With a result at the port, the searched block is therefore the one behind it.

The patched ``discard`` is 1 only where release 1.0 gave 1. The two differ only in a cycle with ``inval_event``,
``port_hit`` and ``transfer`` all 1 and ``search_hit`` 0. A case that never reaches that cycle behaves exactly as in
release 1.0.


2. Transfer against the invalidation edge
-----------------------------------------

2.1 Transfer one edge before (case a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write has set ``inval_event`` at E - 1, so the event is not yet seen in the cycle of the transfer.

======  ==============================  ========================================  ============================================
Edge    Cycle before the edge           Decisions                                 After the edge
======  ==============================  ========================================  ============================================
E - 1   ``res_ready`` 1,                ``transfer`` 1, ``withdraw`` 0,           ``head`` 1, ``res_valid`` 0,
        ``inval_event`` 0               ``discard`` 0, ``result_load`` 0          ``search_entry`` 1, B's search goes on
E       ``res_valid`` 0,                ``port_hit`` 0, ``entry_hit[1]`` 0,       ``valid[0]`` 0, B's search goes on,
        ``inval_event`` 1               ``search_hit`` 0, ``discard`` 0,          ``generation`` unchanged
                                        ``requeue_entries`` 0000
======  ==============================  ========================================  ============================================

A transferred at E - 1 while slot 0 was still valid. If B had finished, its result loads at E - 1 with the transfer
and names slot 2, so in the cycle before E ``port_stands`` is 1 and the result stands. The outcome is that of release
1.0.

2.2 Transfer at the edge (case b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==============================  ========================================  ============================================
Edge    Cycle before the edge           Decisions                                 After the edge
======  ==============================  ========================================  ============================================
E       ``res_valid`` 1,                ``port_hit`` 1, ``transfer`` 1,           ``head`` 1, ``res_valid`` 0,
        ``res_ready`` 1,                ``withdraw`` 0, ``search_hit`` 0,         ``search_entry`` 1, ``state`` and
        ``port_slot`` 0,                ``discard`` 0 (release 1.0: 1),           ``generation`` unchanged, ``valid[0]`` 0,
        ``inval_event`` 1               ``port_stands`` 0,                        ``slots_q[0]`` 0100 and
                                        ``requeue_entries`` 0001                  ``entry_requeued[0]`` 1 on the freed entry
======  ==============================  ========================================  ============================================

A's transfer stands and counts as before the invalidation, and B is not touched. The write into the freed entry 0 is
harmless, because the next descriptor accepted into it loads ``slots_q`` and clears ``entry_requeued``. No descriptor
can take entry 0 at E, since ``tail`` equals ``head`` only with four entries held, when descriptors are refused.

2.3 Transfer one edge after (case c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sink raises ``res_ready`` one cycle late, so it is 0 in the cycle before E and 1 in the next.

======  ==============================  ========================================  ============================================
Edge    Cycle before the edge           Decisions                                 After the edge
======  ==============================  ========================================  ============================================
E       ``res_valid`` 1,                ``port_hit`` 1, ``transfer`` 0,           ``res_valid`` 0, ``search_entry`` 0,
        ``res_ready`` 0,                ``withdraw`` 1, ``discard`` 1,            ``generation`` + 1, ``state`` IDLE,
        ``inval_event`` 1               ``result_load`` 0,                        ``read_valid`` 0, ``valid_q`` and ``done_q``
                                        ``requeue_entries`` 0001                  0, ``busy`` 0, ``slots_q[0]`` 0100,
                                                                                  ``entry_requeued[0]`` 1
E + 1   ``res_valid`` 0,                ``transfer`` 0, ``block_ready`` 1         ``state`` START, ``remaining`` 0100,
        ``res_ready`` 1                                                           ``start_requeued`` 1
======  ==============================  ========================================  ============================================

A is withdrawn, with ``res_valid`` falling without a transfer, and is searched again on slot 2 with ``requeued`` set.
B follows from its first pass. With ``transfer`` 0 the patched ``discard`` equals that of release 1.0. If A had named
a slot outside I, ``port_stands`` would be 1, A would not be re-queued and would transfer at E + 1.


3. State of the next block at a transfer on the edge
----------------------------------------------------

3.1 Mid-search (case d)
~~~~~~~~~~~~~~~~~~~~~~~

B is in READ on slot 2. The decisions at E are those of section 2.2. With ``discard`` 0, ``read_valid`` takes the next
beat, ``generation`` stays, and beats in flight keep ``stage_gen`` equal to ``generation``, so ``cost_select`` takes
them. B's result is its full search with ``requeued`` 0. Release 1.0 restarted B.

3.2 Finished on one slot (case e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B has finished its search of slot 2 and waits in ``cost_select`` (``state`` IDLE, ``busy`` 1, ``finished`` 1).

======  ==============================  ========================================  ============================================
Edge    Cycle before the edge           Decisions                                 After the edge
======  ==============================  ========================================  ============================================
E       ``res_valid`` 1,                ``search_begun`` 1, ``entry_hit[1]``      ``res_data`` holds B's result (slot 2),
        ``res_ready`` 1,                0, ``search_hit`` 0, ``discard`` 0,       ``res_valid`` 1, ``search_entry`` 2,
        ``port_slot`` 0,                ``result_load`` 1 (release 1.0: 0)        ``head`` 1, ``busy`` 0, ``finished`` 0
        ``finished`` 1
======  ==============================  ========================================  ============================================

B's result follows A at the same edge, as section 2 of the interface specification allows, and names slot 2. If B is
still draining (FINISH, or ``done_q`` in flight), the drain goes on and ``cand_done`` is taken, since
``cand_done <= ... && !discard`` now sees 0.

3.3 Finished on three slots (case f)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B has slot set 1110, with slots 1 and 3 valid, acknowledged and long-term. ``entry_hit[1]`` is 0 and the trace is
that of section 3.2. B's result names the best of slots 1 to 3 with ``searched`` 1110.

3.4 Slot set holding the invalidated slot (case g)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B has slot set 0101. Once B's search has begun (any state from START to a finished block in ``cost_select``):

======  ==============================  ========================================  ============================================
Edge    Cycle before the edge           Decisions                                 After the edge
======  ==============================  ========================================  ============================================
E       ``res_valid`` 1,                ``transfer`` 1, ``withdraw`` 0,           ``head`` 1, ``res_valid`` 0,
        ``res_ready`` 1,                ``entry_hit[1]`` 1, ``search_hit`` 1,     ``search_entry`` 1, ``generation`` + 1,
        ``port_slot`` 0                 ``discard`` 1, ``result_load`` 0,         ``state`` IDLE, ``busy`` 0, ``finished`` 0,
                                        ``requeue_entries`` 0011                  ``slots_q[1]`` 0100, ``entry_requeued[1]`` 1
E + 1   ``inval_event`` 0,              ``block_ready`` 1                         ``state`` START, ``remaining`` 0100,
        ``cost_busy`` 0                                                           ``start_requeued`` 1
======  ==============================  ========================================  ============================================

A has left, so B is the oldest affected block. Its search, or its finished minima, are discarded, and it restarts from
its first pass on slot 2 with ``requeued`` set, as in release 1.0. Before B's search has begun, ``search_hit`` is 0
and ``discard`` stays 0 (release 1.0 stepped ``generation`` only). ``slots_q[1]`` still changes at E, and
``block_ready`` is 0 in the cycle before E, so the first search of B takes ``remaining`` 0100 in IDLE at E + 1.

A copy of the bench with B's request in the repeat trials of ``test=edges`` changed to 0101, and to 1111 for the
three-slot trials, was run once on the patched RTL. It passed, and every B result had ``requeued`` 1 and no slot 0:

::

   review trial request 0101 lead 0: A tag 1 slot 0 dx 10 dy 7 cost 0 sad 0 searched 0001 requeued 0 no_reference 0; B tag 2 slot 2 dx 22 dy 2 cost 56 sad 0 searched 0100 requeued 1 no_reference 0
   review trial request 1111 lead 0: A tag 9 slot 0 dx 19 dy 16 cost 0 sad 0 searched 0001 requeued 0 no_reference 0; B tag 10 slot 2 dx 28 dy 1 cost 15 sad 0 searched 1110 requeued 1 no_reference 0
   edges repeat: next block's result 7998 cycles after a transfer at the invalidation edge, 7999 one edge earlier (three slots, search finished)

That copy is not part of the project.


4. Events around the edge
-------------------------

4.1 Second lost-frame report during the re-queue (case h)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B was re-queued at E1 as in section 3.4 and searches slot 2. Register writes reach the core domain one at a time, and
at the highest APB3 rate ``test=edges`` measured one access phase every 28 to 34 core cycles, so the second edge E2
lies some 28 cycles or more after E1.

* A lost-frame report never invalidates an acknowledged slot, and B's new set holds only acknowledged slots, so
  ``entry_hit[1]`` is 0 at E2 and B goes on. Younger blocks hit at E2 get new sets before their searches begin.
* If slot 2 has lost its acknowledged flag by a SLOT write that keeps it valid, or is cleared by a SLOT write,
  ``search_hit`` is 1 at E2. B is discarded again, ``generation`` steps, and ``slots_q[1]`` takes the slots then
  valid, acknowledged and long-term, with ``entry_requeued[1]`` kept at 1. With none left, B's result has
  ``no_reference`` set.
* If B's result waits at the port at E2, a transfer at E2 stands as in section 2.2, and without one a result naming a
  slot of I2 is withdrawn as in section 2.3.

The patched ``discard`` is never 1 where release 1.0 gave 0, so discards are at least as far apart as before, and the
3-bit ``generation`` keeps its margin.

4.2 Core reset in the cycle after the edge (case i)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The internal reset ``rst`` is 1 in the cycle that ends at E + 1 (``rst_n`` fell before edge E - 1).

======  ==============================  ========================================  ============================================
Edge    Cycle before the edge           Decisions                                 After the edge
======  ==============================  ========================================  ============================================
E       as in section 2.2 or 3.2        as in section 2.2 or 3.2                  as in section 2.2 or 3.2
E + 1   ``rst`` 1                       reset before every other term             ``res_valid`` 0, ``state`` IDLE,
                                                                                  ``search_entry`` 0, ``generation`` 0,
                                                                                  ``head``, ``count``, ``tail`` 0,
                                                                                  ``entry_loaded`` 0, ``valid`` 0,
                                                                                  ``inval_event`` 0, ``read_valid`` 0,
                                                                                  ``stage_valid`` 0, ``valid_q`` and
                                                                                  ``done_q`` 0, ``busy``, ``finished``,
                                                                                  ``have_minimum``, ``cand_done``,
                                                                                  ``seq_active`` 0
======  ==============================  ========================================  ============================================

Everything done at E is cleared at E + 1, and the queue and any waiting result are lost, as section 11.1 states. In
the case of section 3.2, B's result loaded at E is presented in the cycle that ends at E + 1, the edge from which the
ports show their reset values. That holds for any result loaded at the edge before a core reset. The patch adds one
more way for a result to load at E and changes nothing at the reset. ``slots_q`` and ``entry_requeued`` of the freed
entry are overwritten at the next acceptance. If ``rst_n`` falls in the cycle after E instead, the domain runs on for
two more edges under the rules of sections 2 and 3 and then resets in the same way.

4.3 ``res_ready`` low at the edge (case j)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``transfer`` 0, ``withdraw`` equals ``inval_event && port_hit`` and the patched ``discard`` equals that of
release 1.0.

=================================  ==================================================================================
Port in the cycle before E         Outcome at E
=================================  ==================================================================================
Result naming a slot of I          Withdrawn as in section 2.3, ``search_entry`` set to ``head``, every younger
                                   search discarded
Result naming a slot outside I,    ``port_stands`` 1, ``requeue_entries[head]`` 0, no withdrawal. ``discard`` is 1 only
or with ``no_reference`` 1         if B is affected and has begun. ``result_load`` is 0 because the port is held
Empty                              ``discard`` is ``inval_event && search_hit``. A finished B loads at E only when it is
                                   not affected
=================================  ==================================================================================


5. Results naming an invalidated slot
-------------------------------------

No traced case gives such a result. A result that transfers at E or before it does so while the slot is still
valid. A result loaded at E needs ``discard`` 0, so its block is not affected and its slot set holds no slot of I. A
search that runs on after E belongs to a block that is not affected, and a search that starts after E takes
``remaining`` in IDLE from the slot sets written at E, and NEXT_SLOT passes over a slot that is not valid.


6. Paths from ``res_ready``
---------------------------

``discard`` now depends on ``res_ready`` through ``transfer`` and ``withdraw``. The registers that it reaches are
listed below. ``inval_event`` and ``port_hit`` come from registers, so only the gates of ``transfer``, ``withdraw``
and ``discard`` lie between the pin and the net that fans out to these registers.

================  ======================  =====  =================================================================
Unit              Register                Bits   Before the patch
================  ======================  =====  =================================================================
``search_ctl``    ``state``               3      Not reached
``search_ctl``    ``generation``          3      Not reached
``search_ctl``    ``read_valid``          1      Not reached
``search_ctl``    ``cand_done``           1      Not reached
``cost_select``   ``valid_q``             6      Not reached
``cost_select``   ``done_q``              6      Not reached
``cost_select``   ``have_minimum``        1      Not reached
``cost_select``   ``busy``, ``finished``  2      Reached through ``result_load``
``cost_select``   ``res_valid`` and the   2      Reached through ``result_load`` and ``withdraw``, now also
                  result clock gate              through ``discard``
``search_ctl``    ``search_entry``        2      Reached through ``result_load`` and ``withdraw``, now also
                                                 through ``discard``
================  ======================  =====  =================================================================

Twenty-one registers are new endpoints of the ``res_ready`` input. The Balsa-ME specification, section 3, leaves 462
ps inside the block for ``res_ready`` and places its logic next to the pin. The ``cost_select`` registers sit in the
south band beside the result pins, but ``state`` and ``generation`` also drive the read sequence, and the floorplan
places no part of ``search_ctl`` near the pins. In release 1.0 the result group's worst setup slack at SS was 68.6 ps
(run R19), on paths that did not include ``discard``. Whether the new paths meet the budget is not known until the
ECO's sign-off times them at SS and FF. If they miss, ``discard`` can be duplicated at the pins for the
``cost_select`` registers, which leaves only ``search_ctl``'s eight registers on the long wire.


7. Simulation on the patched RTL
--------------------------------

``test=edges``, ``test=lost_frame``, ``test=withdraw`` and ``test=core_reset`` were run once each with the
simulator on the patched RTL, with the bound assertions, and all four gave BENCH PASS. The ``test=edges`` lines that
bear on the change were these:

::

   edges repeat: next block's result 1488 cycles after a transfer at the invalidation edge, 1489 one edge earlier (search under way)
   edges repeat: next block's result 1 cycles after a transfer at the invalidation edge, 1 one edge earlier (search finished)
   edges repeat: next block's result 1 cycles after a transfer at the invalidation edge, 1 one edge earlier (three slots, search finished)
   FIGURE repeated_search_cycles 0
   generation check: 113 discards at least 33 cycles apart, 159 stale candidates dropped (at most 1 discards old), 2129 minimum updates, longest flight from read to minimum 30 cycles

The other eight bench runs, the gate-level runs and the sign-off checks were not run. Case i has no simulation.
