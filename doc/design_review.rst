Balsa-ME design review
======================

The implementation plan of Balsa-ME, from which its specification was written, was reviewed before design work, by
reading only, against the requirements. A first review reported ten findings, DR-1 to DR-10. A second review worked
six further cases through the plan, SR-1 to SR-6, and every one of them held. Five were faults of the plan, and SR-3
was a requirement missing on the window source. No flow or simulation was run for either review.

A third review, in section 3, worked the speed grade of release 2.0 through the specification, section 13,
before its first layout. A fourth review, in section 4, worked the compact derivative of release 2.1 through the
specification, section 14. A fifth review, in section 5, worked the power-grid ECO of release 2.2 through the
specification, section 15, before the ECO's first build. A sixth review, in section 6, worked the compact derivative
at the fast grade of release 2.3 through the specification, section 16, before its first layout at 800 ps.

The second review gave no severities, so SR-1 to SR-6 are graded here on the scale of the first. A case is high where
the engine hangs or returns a wrong result without an error, and medium otherwise. Every fix is now part of the
Balsa-ME specification or the Balsa-ME interface specification, cited by section.
Bench runs are named as the testbench names them.


1. Findings
-----------

The table gives each finding with its failing case, its severity, the fix and the test or run that covers it.

=====  ========================================  ========  ========================================  ======================================
Item   Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ======================================
DR-1   At 4K30 pacing the queue is empty for     High      A column is replaced only when it is      ``test=idle_gap``, current-block stream
       about 7,700 cycles after each result.               below L - 1 and no block holding a queue  idle for 8,000 cycles between blocks
       The window source meanwhile replaces                entry needs it in any slot. Before the    with the window source at full rate.
       columns that the next block still needs,            first descriptor, only empty places       ``test=workload``, workload at 4K30 pacing.
       and the in-order stream never sends them            fill. Specification, section 7, rule 4.   Both with a result watchdog and the
       again, so the engine hangs. The 8-bit                                                         reference model.
       column numbers also wrap after 49,152
       beats, and an old ring can then match a
       new block.
DR-2   Four blocks are queued and ``res_ready``  Medium    At most one result waits at the port and  ``test=backpressure``, ``res_ready`` low for
       is low for 25,000 cycles. The third                 one finished block in ``cost_select``,    three block times with four blocks
       block's search overwrites the minima of             and a search starts only when the minima  queued, then released, expecting four
       the finished second block, or the second            are free. Specification, section 6.       results in order. Random ``res_ready``
       block's result overwrites the first one                                                       gaps in the workload run.
       at the port.
DR-3   Placing column n at ring place n mod 10   Medium    Each slot keeps a place counter that      ``test=workload``, workload crossing the
       fails at the wrap, because 256 is not a             advances modulo 10 with the column        wrap from 255 to 0 twice, once at a
       multiple of ten. Across each wrap a                 number. Specification, section 4.         CTU row change, judged by bit-exact
       column evicts the one six back, and the                                                       results. The ring's tags are not seen
                                                                                                     at the ports and are not asserted.
       look-ahead shrinks to one column.
DR-4   A core reset alone clears the ring while  High      Older and out-of-order beats are dropped  ``test=core_reset``, core reset in mid-column
       a column is half written, and the source            and counted, a column left incomplete is  with both sources resuming.
       resumes in mid-column. The next block               marked lost, and a slot that can no       ``test=lost_frame``, long-term slot validated
       waits forever for that column. A                    longer supply a block's columns is left   in mid-stream and then a lost frame.
       long-term slot validated late, followed             out for that block and shown in the       ``test=malformed``, an out-of-order beat.
       by a lost frame that re-queues an older             result's searched mask. Specification,    Each with a watchdog and a check of
       block to it, ends the same way.                     section 7, rules 2 and 3.                 WIN_ERRORS.
DR-5   The lost-frame write clears the valid     High      One registered invalidation event         ``test=withdraw``, invalidation edge swept
       flag one edge before ``res_valid``                  updates the valid flags, the search       from 30 cycles before to 3 cycles
       falls, so a result naming the slot                  start, the minima and the result          after the result load and the search
       transfers after the slot is invalid, and            register at one edge, and a transfer at   start, with ``res_ready`` high and
       the re-queue then gives a second result             that edge counts as before it.            low. One result per tag, and none
       with the same tag. The same gap opens at            Specification, section 7, rules 5 to 7,   names a slot invalid at its transfer
       a search start and between the last pass            and interface specification, section 9.   edge.
       and the result load.
DR-6   With ``res_ready`` registered and held    Medium    ``res_ready`` drives the result           ``test=backpressure``, ``res_ready`` held high
       high, a result transfers and is still               register's load enable and the entry      and then toggled at random every
       presented in the next cycle, so it                  release through a few gates beside the    cycle, and input valid held high
       transfers twice. On the inputs a                    pin, with 462 ps available, and each      across a fall of ready. Every beat and
       registered ready falls a cycle late, and            stream input has a two-entry skid         tag is seen exactly once.
       one more beat has nowhere to go.                    buffer. Specification, section 3.
DR-7   Lambda 255, predictor (-512, -512) and    Medium    An 11-bit L1, a 19-bit product and a      ``test=cases``, the four predictor
       candidate (32, 16) give an L1 of 1,072              19-bit sum, then a clamp at 262,143.      extremes with lambda 255 and with
       and a product of 273,360, which wraps to            With every cost saturated, the tie rule   lambda 0, against the reference model.
       11,216 in 18 bits and wins against far              picks raster index 0 in the lowest slot,
       cheaper candidates.                                 as the reference model does. Interface
                                                           specification, section 5.
DR-8   With the stream registers at the north    Medium    Both port register groups get their own   Sign-off timing run on the routed
       end and the result registers at the                 branches, tapped where the latency        layout (clocks check, port skew at
       south end of the tree, north arrivals of            equals the expected mean, and stay        most 0.044 ns at SS and FF), and the
       355 ps against a mean of 306 ps fail the            within 35 ps of it. Specification,        project's clock script, which reports
       44 ps port check, while the all-sink                section 9.                                the port registers' offset from the
       skew of 70 ps meets its limit.                                                                mean.
DR-9   At 1.345 pJ per clock edge an ungated     Medium    Bank pair clocks run only while the pair  Sign-off power and IR checks on the
       window bank draws 3.2 mW against the 2.5            is read or written, and the queue's       routed layout, with the per-instance
       mW assumed, and a queue macro with two              clocks only on load beats and search      power compared with the assumed
       clock pins 6.2 mW against 1.0 mW.                   reads. The specification states that the  figures in the run record.
       Sign-off adds the assumed figures to                checked power exceeds the assumption.
       these.                                              Specification, sections 4 and 10.
DR-10  The kit's queue macro model is            High      The project's own model of each macro,    ``test=cases``, one queue entry and one
       single-port with pins that differ from              with the LEF's pins, a replacing write    ring place rewritten and checked
       its LEF, so the wrapper cannot bind and             and a stated read-during-write result,    against the reference model. The
       the macros check fails. Both kit models             named in the sign-off configuration.      sign-off macros check.
       OR a write into the old word, so a                  Specification, section 4.
       reused queue entry or ring place reads
       as old OR new data.
SR-1   Block A's result waits at the port        High      A withdrawal discards every begun or      ``test=withdraw``, port stalled for a whole
       naming slot 1, and block B, which                   finished search of a younger block,       block search with a younger block
       requested only slot 2, has finished and             including one waiting in                  finished, then the named slot
       holds the minima. Slot 1 is invalidated.            ``cost_select``. Searching resumes with   invalidated. Results in order and
       A must be searched again before B, but              the withdrawn block, then the younger     bit-exact.
       no search starts while B holds the                  blocks in queue order. Interface
       minima, and moving B to the port breaks             specification, section 9.4.
       the queue order.
SR-2   Slot 1 holds complete columns 10 to 19    High      An invalidation empties the slot's ring,  ``test=lost_frame``, a slot invalidated and
       of a lost frame and is invalidated, then            and beats of an invalid slot are taken    given a new frame whose column numbers
       set valid for a new frame. The new                  and discarded. Firmware sets a slot       restart lower. The result uses the new
       frame's columns from 14 on are older                valid only after the old frame's beats    frame's pixels.
       than column 19 and are dropped, while               have ended and before the new frame's
       the old columns still count as complete,            begin. Interface specification, sections
       so the next block is searched on the                4.3, 9.1 and 9.2.
       lost frame's pixels.
SR-3   Blocks request only slot 0, so the        High      No change to the design, which cannot     ``test=lost_frame``, a re-queue to a slot
       source streams only slot 0. Slot 0's                fetch windows itself. The interface       that no block requested, with the
       frame is lost and the blocks move to                specification, section 4.2, requires the  source streaming every valid slot.
       long-term slot 2, whose ring never                  window source to stream every window
       fills. Results leave in order, so the               column of every valid slot, whatever the
       queue fills and the engine stops.                   request masks say.
SR-4   A block requests slot 0, is re-queued to  High      Each block keeps a current slot set, its  ``test=lost_frame``, a second invalidation
       long-term slots 2 and 3, and slot 2 is              request mask at first, replaced at each   during the search of a re-queued
       invalidated during its search. Its                  re-queue, and every invalidation is       block. The block is re-queued again,
       request mask does not hold slot 2, so               tested against it. Interface              and its result never names slot 2.
       the search goes on, and the result can              specification, section 9.3.
       name slot 2 after it is invalid.
SR-5   A slot holds columns 11 to 20, and        High      The place counter advances by the gap     ``test=malformed``, gaps of 5 and of 12 in
       column 25 arrives next. A place counter             modulo 10, the places passed over are     the column numbers, with queued blocks
       that advances by one puts 25 in place 1,            emptied, a gap of ten or more empties     that need skipped and held columns.
       and the places derived from it for a                the ring, and each place keeps its
       block with centre 18 hold columns 12 to             column tag. Interface specification,
       16. All are complete, so the search                 section 10.1, and specification, section
       reads the wrong columns without any                 4.
       error.
SR-6   A block requested slots 0 and 2, and its  Medium    A waiting result that names a slot        ``test=withdraw``, a waiting result naming
       result waits at the port naming slot 2              outside the invalidation stands, and its  a valid slot while another requested
       when slot 0 is invalidated. One rule of             block is not searched again. Interface    slot is invalidated. One result, with
       the plan re-queues the block, another               specification, section 9.3.               requeued clear.
       lets its result stand. Building both
       sends two results for one tag or frees
       the entry during a search.
=====  ========================================  ========  ========================================  ======================================

2. Review of the invalidation-edge change
-----------------------------------------

This section reviews the ECO patch of ``search_ctl`` for the repeated search, which replaces ``discard = inval_event
&& (port_hit || search_hit)`` by ``discard = withdraw || (inval_event && search_hit)``, against the Balsa-ME interface
specification, sections Transfers, Result, Throughput, Slot table and invalidation, and Requests that meet. In release
1.0 a result that transferred at the edge at which its slot was invalidated discarded the next block's search, so that
block was searched again.

The cases were traced edge by edge through the patched RTL, and the traces are kept beside the ECO patch in the
document Invalidation-edge change, traces. During the review, ``test=edges``, ``test=lost_frame``, ``test=withdraw``
and ``test=core_reset`` were run once each on the patched RTL with the simulator and gave BENCH PASS. Every bench run
with the ECO's testbench change followed in run R21, and the ECO's sign-off in run R22. In every
case block A's result waits at the port naming slot 0, block B is the next block and is searched, slot 0 is invalidated
(I = {0}) at edge E, and slot 2 is valid, acknowledged and long-term. The patched ``discard`` differs from that of
release 1.0 only when ``inval_event``, ``port_hit`` and ``transfer`` are 1 and ``search_hit`` is 0, so every case
outside that cycle behaves as in release 1.0.

The table gives each case with its sequence and outcome, the finding, the fix and the test that covers it. No case
lets a result name a slot that is invalid at its transfer edge, and no fault was found in the patch.

=====  ==================  ==============================================  ==========  ====================  ================================
Item   Case                Sequence and outcome                            Finding     Fix                   Covered by
=====  ==================  ==============================================  ==========  ====================  ================================
IE-1   Transfer one edge   A's result transfers at E - 1 while slot 0 is   None        None                  ``test=edges``, repeat trials
       before the          still valid. At E the port is empty or holds                                      one edge before the edge, and
       invalidation edge   the next result, which stands because it names                                    the before trials of the ECO's
                           a slot outside I. B's search goes on. Same as                                     bench change.
                           release 1.0.
IE-2   Transfer at the     ``withdraw`` is 0, and ``discard`` is 0 unless  None        None                  ``test=edges``, repeat trials at
       invalidation edge   B is affected. A's transfer stands and counts                                     the edge and sweep offset 1 with
       of A's result       as before the invalidation. Its freed entry                                       ``res_ready`` high.
                           gets the new slot set, which the next
                           acceptance overwrites.
IE-3   Transfer one edge   ``res_ready`` is 0 at E, so A's result is       None        None                  ``test=edges``, after trials of
       after the           withdrawn at E and does not transfer in the                                       the ECO's bench change.
       invalidation edge   next cycle. A is searched again first with
                           ``requeued`` set, and B restarts after it.
                           Same as release 1.0.
IE-4   B mid-search, its   B's search goes on in its generation, and its   None        None                  ``test=edges``, repeat trial
       set outside I       result has ``requeued`` 0. Release 1.0                                            with the search under way (1,488
                           restarted it.                                                                     cycles at the edge, 1,489 one
                                                                                                             edge earlier).
IE-5   B finished on one   ``result_load`` is 1 at E, so B's result (slot  None        None                  ``test=edges``, repeat trial
       slot                2) follows A's at the same edge. Release 1.0                                      with the search finished (1
                           searched B again for 2,691 cycles.                                                cycle at the edge and one edge
                                                                                                             earlier).
IE-6   B finished on       As IE-5, with ``searched`` 1110. Release 1.0    None        None                  ``test=edges``, three-slot
       three slots         spent 7,997 more cycles.                                                          repeat trial (``FIGURE
                                                                                                             repeated_search_cycles`` 0).
IE-7   B's set holds the   Once begun, B is the oldest affected block.     None        None                  ``test=edges`` with the ECO's
       invalidated slot    ``search_hit`` discards it at E, and it                                           testbench change: set holding
                           restarts from its first pass on the valid,                                        slot 0, transfer at E - 1, at E,
                           acknowledged, long-term slots with                                                and ``res_ready`` low for 40
                           ``requeued`` set. Before it begins it is                                          edges (run R21).
                           re-queued without a discard, and its first
                           search uses the new set. No result names slot
                           0.
IE-8   Second lost-frame   Writes reach the core one at a time, 28 to 34   None        None                  ``test=lost_frame``, the
       report during the   cycles apart at the highest APB3 rate in                                          generation rounds of
       re-queue            ``test=edges``. A lost frame cannot hit B's                                       ``test=edges``, and the ECO's
                           new set, which holds only acknowledged slots.                                     testbench change: a second
                           A SLOT write that clears valid or acknowledged                                    report invalidates slot 3 while
                           on a slot of it re-queues B again. The change                                     B is searched again (run R21). A
                           only removes discards, so the generation count                                    lost frame cannot re-queue a
                           keeps its margin.                                                                 block twice, so only SLOT writes
                                                                                                             cover that.
IE-9   Core reset in the   The reset at E + 1 clears the queue, slot       None        None                  ``test=edges`` with the ECO's
       cycle after the     table, search and result register, as section                                     testbench change: ``rst_n``
       edge                11.1 states. A result loaded at E is presented                                    falls in the cycle after E while
                           only in the cycle that ends at E + 1, like any                                    B's result waits (run R21).
                           result loaded just before a reset.
IE-10  ``res_ready`` low   ``withdraw`` equals ``inval_event &&            None        None                  ``test=edges``, sweep with
       at the edge         port_hit``, and ``discard`` equals that of                                        ``res_ready`` low, and
                           release 1.0. A result naming a slot of I is                                       ``test=withdraw``.
                           withdrawn. Any other result stands, and B is
                           discarded only if it is affected and has
                           begun.
IE-11  ``res_ready``       21 registers become endpoints of                None.       Timed by the ECO's    The ECO's sign-off (run R22).
       reaching registers  ``res_ready``: ``state``, ``generation`` (3     Timing met  repair and sign-off.  The worst changed input has
       through             bits each), ``read_valid`` and ``cand_done``                No duplicate was      +49.1 ps of setup slack at SS in
       ``discard``         in ``search_ctl``, and ``valid_q``, ``done_q``              needed.               the flow's extraction.
                           (6 bits each) and ``have_minimum`` in
                           ``cost_select``. The floorplan places no part
                           of ``search_ctl`` near the pins, and the
                           result group had 68.6 ps of setup slack at SS
                           in run R19.
=====  ==================  ==============================================  ==========  ====================  ================================


3. Review of the speed grade
----------------------------

The speed grade's plan, the specification, section 13, was reviewed against the requirements, separately from its
writing. The review started before the first layout at 800 ps and worked the cases of the port budgets at 800 ps, the
worst path of release 1.1, the ``res_ready`` paths that its ECO added, hold at FF with faster cells, the IR drop at the grade's
power and the clock from the south-west corner, from the routed reports, netlist and DEF of release 1.1 (run R22)
and the kit's Liberty tables. No tool was run for the review. Each threshold gain was estimated by scaling each
reported stage delay by the ratio of the flavours' table values. The first two layouts (runs R25 and R26) were built
while the review ran, and its report came back while run R27 signed off the second, so the fixes below were made on
what those runs and the later ones showed.

The port budgets (303, 443, 373 and 2,973 ps), the slacks of section 13.2, the SAD reduction's gain of about 186 ps,
the clock figures and the IR-drop estimate of 2.85% held. The table gives the faults with their failing case, the
severity (high where the grade could not be signed off as planned), the fix and the run that covers each.

=====  ==================================  ========  ========================================  ==================================
Item   Failing case                        Severity  Fix                                       Covered by
=====  ==================================  ========  ========================================  ==================================
SG-1   ``res_ready`` to                    High      None in the RTL. The review allowed that  Run R28: ``res_ready`` to
       ``search_entry[1]``, -39.9 ps at              a new synthesis may build fewer levels,   ``search_entry[1]`` +73.8 ps, to
       800 ps. Its 13 cells are already              since release 1.1 built these cones by    the result clock gate +59.5 ps,
       SLVT, so thresholds gain at most 6            an ECO with the cells of release 1.0      worst of the class +52.3 ps
       ps, and placement at most 33 ps.              kept. Synthesis and placement at 800 ps   (``u_block_queue.count``), at SS
       The result clock gate stays RVT               built them anew and the class closed, so  in the flow's routed timing.
       (17.7 ps of setup lost).                      the RTL change that the review proposed
                                                     (both next states a cycle early,
                                                     ``res_ready`` as the last select) was
                                                     not made.
SG-2   Window skid second entry, -38.7 ps  Medium    None in the RTL. Section 13.3 now says    Run R28: worst ``skid_data``
       at 800 ps. Two thirds of the path             that this class rests on the new          endpoint +36.1 ps at SS, the worst
       is already SLVT, and three hold               synthesis and placement, not on the       endpoint of the block.
       buffers on its D pin must keep                threshold change.
       their delay at FF, so the LVT base
       leaves about -19 ps.
SG-3   Sections 13.3 and 13.4 gave the     Low       Section 13.3 gives the shortfall as 5.2%  Specification, section 13.3.
       shortfalls as 6% to 10% of the                of the period at most and the RVT share
       period or path. They are 4.2% to              of each class's path.
       5.2% of the period, and
       ``res_ready`` is 11.7% of its path
       short.
SG-4   Section 13.4 gave the routed ECO a  Low       Section 13.4 gives each stage's margin:   Run R26: hold at FF +2.4 ps with
       10 ps hold margin, where it keeps             10 ps after the tree and at global        the 2 ps margin, +7.0 ps with 6 ps
       2 ps, and let hold buffers be of              route, 6 ps in the routed ECO (raised     (commit a89ed24).
       any flavour although RVT is                   from 2 ps for a parent's flat timing),
       barred.                                       and LVT or SLVT hold buffers.
SG-5   Leakage counted at INVx2's figures  Low       Section 13.6 takes the netlist's mix and  Run R28: sign-off drop 2.86% on
       (0.09 mW at 15% SLVT, against 0.15            the internal energy, and estimates 2.90%  VDD and 2.00% on VSS at 51.83 mW.
       mW at the netlist's mix), and the             on VDD and 2.21% on VSS.
       internal energy of faster cells
       (about 1.1 mW) left out. The VDD
       drop estimate becomes 2.90%.
SG-6   The plan's queue grid pitch (2.7    Low       The queue grid was tried at the           Run R27: 4.81% on VDD with the
       um) differs from the settings                 settings' pitch and removed, because it   queue grid, 3.89% with its straps
       (2.40 um), and the claimed cut of             raised the drop. Section 13.6 now keeps   stacked to M8. Run R28: 2.86% with
       a third in strap resistance has no            the grid of section 10 and gives the      the grid of release 1.1.
       derivation. The grid may also                 measured drop.
       replace the core's M5 straps
       inside its halo.
SG-7   Sections 2, 9 and 10 keep figures   Low       Section 13.1 gives the fast grade's       Specification, section 13.1.
       of 889 ps: the reset hold of 28.4             values: 25.6 ns (5.1 APB cycles), 5 ps
       ns, a margin of 9 ps at the port              of margin in a 40 ps window, and 2.78
       registers, and 2.5 and 1.0 mW per             and 1.12 mW per SRAM.
       SRAM.
=====  ==================================  ========  ========================================  ==================================

The review could not check two points without a run: the count of 145 endpoints, since the setup report lists 60
paths, and the power-grid stage with the queue grid, which may replace the core's M5 straps inside the macros' 2 um
halo. The second was seen in run R27: the power-grid stage replaced the core's M5 and M6 straps
inside the halo with the queue grid's own, and the drop rose.

4. Review of the compact derivative
-----------------------------------

The compact derivative, specification section 14, was reviewed against the requirements and the full-size macro's
sections 8 to 10 and 13. Its outline, pins, routing, power grid, clock and hold were worked through the routed layout
with M5 straps every 3.6 um (run R35) and its sign-off, the global routes tried while its settings were chosen, and the
drop of run R34. No layout or sign-off flow was run for the review. Cell areas, strap and pin positions were measured
from the routed layout. The table gives each case with its figures, its severity on the scale of section 3, the fix
and the run that covers it.

Section 14 of the specification was written after the placement runs of run R33 and the first routed layout of run R34,
and this review was made after run R35, so neither came before the derivative's first layout.

=====  ==============================================  ========  ========================================  ==================================
Item   Failing case                                    Severity  Fix                                       Covered by
=====  ==============================================  ========  ========================================  ==================================
CD-1   The routed layout with M5 straps every 3.6 um   High      Global placement puts a new buffer at     Sign-off electrical check of the
       (run R35) has no buffer at the ``res_ready``              any port whose buffer the timing-driven   rebuilt layout, and 312 input
       pin, which drives an AND2 and an OA211                    placer removed, and the derivative is     buffers placed: both in R36.  
       directly. Global placement buffers 312 inputs,            rebuilt. The result group has about 78
       and the placed netlist keeps 311. Release 2.0             ps of setup at SS, enough for the
       keeps a BUFx6f at that pin, and run R34's                 buffer's delay.
       layout a BUFx3. The sign-off of the R35 layout
       fails the electrical check's port buffers on
       ``res_ready`` alone, and passes every other
       check, the IR drop included.
CD-2   Release 2.0 derated M2 to M5 by 0.25 in the     Medium    No layout change. Section 14.8 gives the  Run R35: network band congestion
       global route. At 0.25 the derivative's trial              placement density of 0.55, the            with no overflow on any layer (M4
       routes (placement density 0.60, 0.55 and 0.50,            adjustment of 0.20 on M2 to M5 (0.10 on   32.98%), router violations 0, and
       and 6 um channels) overflowed by one track on             M6 and M7), the overflow at 0.25 and the  the sign-off routing check.
       2 to 6 gcell edges, 2 to 4 of them in the band            detailed route as the evidence. The note
       under the centre gap. On the same placement               in the derivative's placement settings,
       0.20 raised M2's capacity from 350,945 to                 which argues for 0.60, is brought to
       375,575 and M4's by 1.4%, while M4's demand               0.55.
       stayed near 135,000, and the overflow went.
       Section 14 gives neither value, so the band's
       zero overflow is counted on a looser measure
       than release 2.0's. Detailed routing was not
       put at risk. The densest 2.3 um square of the
       derivative needs 107% to 108% of the tracks
       that detailed routing can use, and 0.5% of the
       die lies above 100%, against 119% and 1.7% in
       release 2.0, which routed clean. The first
       detailed pass left 2,787 violations and the
       sixth none, as in release 2.0 (2,422).
CD-3   Section 14.5 says that three VDD and two VSS    Low       Section 14.5 gives two VDD and three VSS  Run R35: drop of 1.56% on VDD and
       M5 straps cross the queue macros. Their M4                straps over the queue macros and the VSS  1.15% on VSS at 46.8 mW, against
       supply stripes run from x = 110.44 to 118.61              M9 strap above them. No layout change.    46.9 mW in run R34. Sign-off IR
       um. The layout has VDD straps at 112.77 and                                                         check of the R35 layout.
       116.37 um (71 vias to M4) and VSS straps at
       110.97, 114.57 and 118.17 um (113 vias), so
       two VDD and three VSS. A VSS M9 strap (115.02
       um) also stands over the macros, while the
       nearest VDD M9 straps are at 104.22 and 125.82
       um, which is why VDD stays the worse rail. The
       limit holds, at 1.56% on VDD (10.9 mV at queue
       macro 1) and 1.15% on VSS, against 2.90% and
       3.26% with one strap of each (run R34). The
       worst VDD node outside the queue is at 1.04%.
       The straps cover 6.7% of M5, and the global
       router counts 11% fewer M5 tracks than with
       the 10.8 um pitch (622,083 against 700,570),
       with 11.4% of them used.
CD-4   Section 14.6 gives 261.9 ps as release 2.0's    Low       Section 14.6 compares with release 2.0's  Routed clock figures of run R35,
       insertion at SS. That is its mean arrival (run            insertion of 270.9 ps and mean of 261.9   the project's clock report (wires
       R28), and its insertion was 270.9 ps. The                 ps. No layout change.                     estimated from placement), and the
       derivative's trunk has 4 buffers over 142.3 um                                                      sign-off clocks check.
       and ends at (104.7, 41.5) um, in the band
       under the centre gap. The farthest bank clock
       pin, on pair 0's even bank, lies about 178 um
       from there along the axes. Routed, insertion
       is 256.0 ps at SS and 166.8 ps at FF (limit
       350), skew 21.9 and 14.8 ps (limit 80), and
       the port registers stay within 9.2 ps of the
       mean at SS and 5.2 ps at FF (limit 44).
CD-5   Routed hold at FF is +7.1 ps in the flow and    Low       Section 14.7 states that a flat parent    Sign-off hold at FF of the routed
       in sign-off, on the scan input of a pair 2                keeps about 1 ps, so the parent must      layout (+7.1 ps).
       data register from ``row_addr[1]``, so the                check hold at FF in its flat timing.
       routed ECO's 6 ps margin holds. A parent that
       times the block flat reads hold up to about 6
       ps worse (run R26), which leaves it about 1
       ps, not the few ps of section 14.7. The repair
       at global route also ended at +9.5 ps against
       its 10 ps margin.
CD-6   Each 8 um channel leaves 4 um of rows between   None      None.                                     Cell area by region in the routed
       its 2 um keep-outs, 324 um2 below the 3 um                                                          layout of run R35.
       kept free at its top. The routed channels of
       pairs 0 to 3 hold 82.8, 92.2, 115.1 and 76.5
       um2 of cells, 24% to 36% of those rows,
       against about 85 um2 and 25% in section 14.3.
       Pair 2's channel has 516 hold buffers against
       189 to 275 in the others, and the worst hold
       path at FF lies there. The network band holds
       cells on 46.3% of its area and the south band
       on 49.5%, as section 14.3 expects.
CD-7   Section 14.3 divides the height below the bank  Low       Section 14.3 states that the columns      Network band congestion report and
       row into a 24 um network band and a 24.84 um              share the network and south bands, and    routed picture of the derivative.
       south band and gives the array band no height,            gives 70% for the registers' room. No
       although section 8 puts the 16 columns between            layout change.
       them. In the routed layout the columns'
       registers lie 40% in the network band (591
       um2) and 60% below it (890 um2), so the band's
       demand includes part of the array, and the
       band is 46% full against 26% in release 2.0.
       The same section says that the gap keeps 77%
       of its width for the stream registers. The gap
       does (34.20 against 44.38 um), but the room
       west of the queue stack keeps 70% (23.84
       against 34.02 um), and its cells rise from 38%
       to 50% of its area.
CD-8   The centre gap is 34.202 um wide, 712 M5        Low       Section 14.4 gives x = 85.88 to 117.28    Pin-order check of the derivative,
       tracks at 0.048 um, and 277 pins on every                 um.                                       and the pins of the routed layout
       second track need 26.50 um. Release 2.0's                                                           (277 north, on M5).
       order makes 32 of the 276 steps wider (21 of
       0.192, 6 of 0.288, 2 of 0.384 and 3 held to
       0.48 um), so the pins span 31.392 um, from x =
       85.884 to 117.276 um, every pin on an M5
       track, with 1.38 and 1.43 um to spare at the
       ends. That fits. Section 14.4 quotes the span
       as x = 85.87 to 117.29 um, which is 0.03 um
       wider.
CD-9   17,328.1 um2 at 65% needs 26,658.6 um2. 3,703   None      None.                                     Floorplan check of the derivative
       sites of 0.054 um and 492 rows of 0.27 um give                                                      (65.23%, 63.17% and 67.40%).
       199.962 x 132.84 um, 26,562.95 um2, 1.505:1
       and 65.23%. The outlines one step away (2.16
       um higher and 3.24 um wider, or lower and
       narrower) give 63.17% at 203.202 x 135.0 um
       and 67.40% at 196.722 x 130.68 um, so the core
       is the largest at 65% or more. The height is
       12 steps below release 2.0's 158.76 um, and
       the bank row's bottom edge (49.92 um, 1,040 M4
       pitches) keeps the banks' pins on the tracks.
       The die is 27,432.3 um2, under the 27,530 um2
       goal and 70.6% of 38,842.9 um2.
CD-10  Section 14.1 holds against the requirements.    None      None.                                     Sign-off of the R35 layout (slack,
       SLVT is 1.6% of cells at synthesis and 1.1%                                                         bench, gatesim), the SLVT check,
       routed (437 of 39,089), against 28%. The 12                                                         the scan shift simulation and the
       chains hold at most 723 flip-flops, and 38                                                          gating report.
       clock gates drive 7,137 of the 8,020
       flip-flops. The workload takes 10,836 cycles a
       block against 18,382. The LVT base of release
       2.0 leaves setup at +56.4 ps at SS, on the
       window skid's second entry, and 38 RVT cells.
=====  ==============================================  ========  ========================================  ==================================

Only CD-1 changes the layout. CD-2 to CD-5, CD-7 and CD-8 change the wording of section 14, and CD-6, CD-9 and
CD-10 show with their figures that the rest of section 14 holds.

5. Review of the power-grid ECO
-------------------------------

Release 2.2 adds M5 supply straps, with their vias, over the queue macros and on two hot rows of release 2.0's final
routed database, specification section 15. The review worked the ECO's script and settings, the two sign-off
configurations of the ECO and sections 10, 13 and 15 of the specification through that database. Only the script's
plan step was run, which gave the 3 VDD and 7 VSS straps, 557 vias and 63 displaced nets of section 15. The
displacement test and the via landing were then repeated on the database by read-only queries, with the spacing rules
of the kit's technology file. The drop figures come from the sign-off records of run R28 and the estimates of run
R39, and the timing figures from release 2.0's routed reports. No ECO build, no sign-off run and no timing analysis on
extracted parasitics were made for the review, which was made before the ECO's first build (run R40).

The table gives each case with its figures, its severity on the scale of section 3, the fix and the run or check that
covers it.

=====  ==============================================  ========  ========================================  ==================================
Item   Failing case                                    Severity  Fix                                       Covered by
=====  ==============================================  ========  ========================================  ==================================
PG-1   The stream pins' wires end at their skid        None      None. Section 15.6 holds for the ports.   Run R40, the first ECO build: the
       buffers near the north edge, and no port net                                                        router's report and the network
       has a shape over the stack (x = 134.52 to                                                           band's congestion report.
       142.88 um, y = 75.84 to 131.97 um) on M3 to
       M7, among 119 nets on M5, 408 on M4, 177 on M6
       and 47 on M7 there. Of the 174 M5 tracks over
       the stack, the three old and six new straps
       block 46 once the wide-metal spacing of PG-2
       is counted, which leaves 128. The plan
       displaces 16 nets on M5 (32 by PG-2), and none
       of them is a port net.
PG-2   The displacement test bloats each new shape by  High      The test takes each shape's spacing from  The plan step after the fix, and
       the layer's plain spacing (0.024 um on M5).               the layer's spacing table at the shape's  run R40: the router's report with
       The kit requires 0.072 um beside metal wider              width, the end-to-end rule and the        no violation, and the
       than 0.025 um on M4 and M5 and wider than                 cut-class spacing, and the plan step is   ``nets_rerouted`` figure of the
       0.032 um on M6 and M7, 0.040 um between facing            run again. Section 15.6 then gives the    frozen check equal to the plan's
       line ends on M4 to M7, and 0.034 um between               new count and names any clock net, and    count.
       cuts on V3 to V6, where the layer's plain                 the clock weight chooses the stack's VSS
       spacing reads 0 because the rule stands only              site again.
       in a cut-class table. Each 0.12 um strap
       therefore closes five M5 tracks, not three.
       With these rules the new shapes displace 79
       nets, not 63, and the 16 more are found on M5
       (15), M6 (1) and M4 (1). One of them is the
       clock leaf net ``clknet_leaf_3__09202_`` (14
       pins, 49.1 um), beside the VSS strap at x =
       135.132 um, a site that the clock weight would
       have avoided had the net been counted. Nets
       left in place would stand in a spacing
       violation, so the build either stops on the
       router's report or reroutes nets outside the
       plan, a clock net among them, against section
       15.6.
PG-3   A via is taken where its lowest and highest     Medium    The landing test requires the whole pad   The plan step after the fix, and
       layers cover one point, the via's origin. The             of the lowest and highest layers, and     sign-off DRC and LVS of run R40.
       VDD strap at x = 142.764 um takes 36 M4-M5                every cut, to lie on the net's shapes,
       vias on stripes that end at x = 142.784 um.               and a site where a stripe's via fails it
       Each via's M4 pad reaches 142.816 um and its              is not legal. The strap then moves one
       east cut spans 142.781 to 142.805 um, so the              track west, to x = 142.716 um, which
       cut lies mostly beyond the pin stripe, over               keeps the reach (1.176 um midway to the
       the macro's own M4 area.                                  strap at 140.364 um) and the 0.3 um
                                                                 clearance.
PG-4   The estimates of run R39 give 1.79% on VDD and  Low       No layout change. Section 15.5 gives the  Run R40: the sign-off IR check at
       1.83% on VSS at the fast grade, 1.5 and 1.2 mV            margin at each grade and states that the  both grades, and its worst nodes
       below the 2.0% limit, and 1.61% and 1.64% at              worst nodes of both rails lie outside     on both rails.
       the standard grade. The worst nodes are no                the ECO's reach, so a miss at the first
       longer at the stack (1.70% on VDD at queue                build calls for straps there (around
       macro 1) but away from it, where the ECO adds             (152, 48) for VDD and (101, 75) for
       no metal: cells at (152.6, 47.8) on VDD, 12.55            VSS), not at the stack.
       mV in run R28 and 12.51 mV after, and a
       register of the window writer at (101.33,
       75.06) on VSS, 13.0 and 12.78 mV. At the fast
       grade 37 VDD and 96 VSS nodes exceed 1.7%. The
       63 rerouted nets hold 1,998 um of the 358,020
       um of signal wire, so even a detour that
       doubled them would change the drop by less
       than 0.002 points.
PG-5   None of the 63 displaced nets has its driver    Low       The clock leaf net is kept out by the     Run R40: routed hold at FF in both
       on the 40 worst hold paths at FF in the routed            fix of PG-2. Section 15.7 states that a   modes and sign-off timing at both
       reports of release 2.0 (+6.1 to +12.7 ps in               hold miss at FF is met by moving a site   grades.
       the flow's timing, +5.5 ps in sign-off), which            of the plan, since the router takes no
       start mostly at the stream and APB pins, nor              detour target, and the routed timing is
       on the 60 worst setup paths at SS. Eight of               read at every view before sign-off.
       them are read data of queue macro 0, 18 leave
       SAD group registers, two the aligned-row
       register, and the rest gates and buffers. The
       clock leaf net of PG-2 is the exception:
       rerouted, it moves the clock arrival at its 13
       sinks. Section 15.7 also promises a detour as
       the hold repair, but the script has no step
       that makes one.
PG-6   The frozen tables list M1 to M8 and V1 to V7.   Low       M1 is taken off both lists, to be added   Run R40: the frozen check at both
       The new shapes use M2 to M8 and V2 to V7 (the             only if the first build's frozen report   grades, with its layer report.
       chains to M8 place pads on M8), and the                   shows it, and ``netlist`` and
       rerouted nets M2 to M7 with V1 at the cells'              ``clock_tree`` are added to its keep
       pins. Release 2.0 routes no wire on M1 (0.0               list. The comment gives M2 to M7 and V1.
       um), so listing M1 lets the check pass a
       change there that nothing in the ECO makes.
       The keep list also leaves out the netlist and
       the clock tree, which section 15.1 says do not
       change. The tables' comment gives M1 to M7 for
       the rerouted nets, against the routing layers
       M2 to M7.
PG-7   The abstract's writer blocks M1 to M7 over the  None      None.                                     The abstract comparison with
       outline with a gap round each pin, and M8                                                           release 1.1's in make signoff, on
       whole, from the pins and the outline alone,                                                         run R40.
       and the supply pins are the M9 straps, which
       do not change. Release 2.0's abstract has one
       M1 to M4 and M6 to M8 obstruction each and 456
       on M5 round the north and south pins. No new
       shape enters it.
PG-8   The reroute removes the displaced nets' wires   Medium    Before the save, the script compares the  Run R40: the script's comparison
       between the two halves of the incremental                 nets whose wires changed with the plan's  and the frozen check's
       global route, and then runs the detailed                  list and stops on any other. The first    ``nets_rerouted`` figure.
       router over a fully routed layout. That the               build reads the frozen check's
       global route takes up nets whose wire alone               ``nets_rerouted``.
       was removed, and that the detailed router
       leaves every other net as it was, was not
       shown, and the script does not check it.
       Section 15.7's timing argument rests on it.
PG-9   The short check finds overlap only, and the     Low       The short check also tests the spacing    The ``queue-straps-self-test``
       self-test plants one VDD strap on a VSS strap             of PG-2 against the other supply. The     target, and the plan step after
       in the plan step. Neither covers spacing                  self-test stays as it is.                 the fix.
       between the supplies or the build step. On
       this plan no new shape comes within 0.072 um
       of the other supply's shapes on any layer, so
       nothing is missed now.
PG-10  The reach rule holds: over the stripes (x =     None      The empty loop is removed.                The plan step.
       134.616 to 142.784 um) no point lies more than
       1.197 um from a VDD strap or 1.178 um from a
       VSS strap. The hot cells are found by instance
       name, which fits a database that make rebuilds
       byte for byte, and a missing name stops the
       script. The stage reruns when the database,
       the script or its settings change. The plan
       report holds an empty loop, and one block of
       the via loop is indented a level too deep.
=====  ==============================================  ========  ========================================  ==================================

PG-2 and PG-3 change the script's plan and must be fixed before the first build, and PG-8 and PG-9 add checks to the
script. PG-4 to PG-6 change the wording of section 15 and the frozen tables. PG-1, PG-7 and PG-10 show with their
figures that the rest of section 15 holds.

After the review, and before the first build, the script was changed for PG-2, PG-3 and PG-10, and section 15 and
the frozen tables for PG-4 to PG-6. The plan step then gave 3 VDD and 7 VSS straps, 557 vias and 123 displaced nets,
two of them clock leaf nets in the hot rows that no site within 1.0 um avoids, and the VDD strap at x = 142.716 um.
For PG-8 the build lists the nets whose wires the router changed besides the displaced ones and stops if a displaced
net is left without a wire; it does not stop on the others, because the router may move a neighbour's wire, and the
first build listed three, one of them the clock leaf net ``clknet_leaf_3__09202_`` (run R40). For PG-9 the short
check was left at overlap, and no spacing test between the supplies was added; the sign-off DRC and the router's
report stand for it. The first build then met two faults that the review had not named: the copied via chains lacked
the grid's own patch rectangles on M3 and M6, which the rect-only rule asks for (198 and then 30 router violations),
and the frozen check's layer list names the layers held unchanged, not those changed (run R40).


6. Review of the compact derivative at the fast grade
-----------------------------------------------------

Release 2.3 closes the compact derivative of release 2.1 at the fast grade's 800 ps, specification section 16. The
review was given the requirements and section 16, with sections 13 and 14 that it builds on, and read the variant's
settings and sign-off configuration, the stage scripts, the locked limits, release 2.1's routed reports and run
records R28 and R33 to R36, and the reading of release 2.1's layout at 800 ps (run R44, at margins of 0 and 20 ps).
No layout, timing or sign-off run was made for it, and it was made before the first layout at 800 ps. The figures
below were recomputed from those reports. The repair command's choice of buffer sites was not read from its source.

The table gives each case with its figures, its severity on the scale of section 3, the fix and the run or check that
covers it.

=====  ==============================================  ========  ========================================  ==================================
Item   Failing case                                    Severity  Fix                                       Covered by
=====  ==============================================  ========  ========================================  ==================================
CF-1   The cause of the skid failures is inferred.     High      The reading of release 2.1 is extended    Run R44's second reading: hold at
       The reading times setup at SS only, so it                 to hold at FF and to the window pins'     FF and the window pins' setup at
       does not show which hold check needed the                 own paths to the skid's inputs, and       800 ps.
       buffers on the skid registers' inputs (four               section 16.2 states which check the
       buffers and 96.1 ps on ``skid_data[46]``), nor            buffers serve and the pins' room.
       the window pins' setup room at 800 ps, which
       section 13.2 gives as +0.8 ps in release 1.1's
       layout. At 889 ps the inputs still had about
       161 ps, and the repair chose them anyway.
CF-2   The hold repairs after the tree and on global   High      The hold repairs of the variant keep 30   Attempt 1, read at the tree and at
       routes take a hold margin only, so they may               ps of setup slack where they place a      the global route: hold buffers on
       spend all setup slack. Without its buffers                buffer, which covers the 24 ps lost from  the skid's worst paths and the
       ``skid_data[46]`` would have +72 ps and                   the tree to the route in release 2.1.     skid classes' slack.
       ``out_data[105]`` +31 ps at 800 ps, room for
       one to three buffers again. In release 2.1
       setup fell by 23.6 ps from the tree to the
       first global route, and the routed ECO does
       not remove buffers.
CF-3   The 46 to 50 ps by which the launch is later    Medium    Section 16.2 gives nominal arrivals and   The clock report at SS and FF.
       than the capture is mostly the 5% derate.                 the net penalty, and attempt 2 is sized
       The worst path's arrivals are 264.9 and 244.1             from them.
       ps nominal, 20.8 ps apart, and the net
       penalty after the common-path credit is 26.5
       ps. Every class shows the same pattern, so it
       is not special to the skid. Attempt 2 would
       need about 36 ps nominal.
CF-4   Attempt 2 moves the failure to paths that no    High      Attempt 2 is bounded to 35 ps from the    The reading of paths from the skid
       reading lists. A later skid clock costs the               mean, and before it is chosen the setup   registers, the clock report and
       same on every path that the skid launches,                of paths from the skid registers and the  sign-off timing.
       and each of the 145 window input pins needs               window pins' hold at FF are read.
       about 23 ps more hold delay at FF. The plan
       allows 40 ps from the mean where sections 9
       and 13.1 keep the port registers within 35.
CF-5   Nothing fails if hold at FF falls below the     High      The variant's sign-off configuration has  The variant's sign-off run.
       6 ps that section 16.4 promises. Release 2.0              a goal of at least 6 ps of hold.
       signed off at +5.5 ps with the same ECO, and
       at 800 ps the ECO's setup repair acts after
       its hold repair.
CF-6   The congestion budget of about 60 um2 has no    Medium    Section 16.5 sets out what is measured:   Attempt 1's global-route stage,
       basis. In release 2.1 the repair on global                the cells that each repair adds, and      which stops on any overflow.
       routes alone added 1,228 cells and 121.8 um2,             the band's overflow after each of the
       and run R33's overflow appeared only after                two global routes.
       that repair. Hold buffers land in the band
       too.
CF-7   The three attempts are not three for each       Medium    Section 16.8 lists the attempts for each  Attempts at the global route.
       target, and attempt 3 has no known passing                target. The lever for congestion is
       setting: at a 25% reservation every density               padding of the cells under the centre
       of run R33 overflowed, and only 0.55 at 20%               gap, read at the global route only.
       passed, which is attempt 1's own setting.
CF-8   The cost select's minimum gate (-9.6 ps) is     Medium    Its path is read in attempt 1. If the     Attempt 1's routed timing.
       the RTL's RVT clock-gate cell, which the                  enable logic cannot gain the 10 ps, the
       repairs may not swap, so sizing acts only on              gate is placed nearer its leaf.
       its enable logic.
CF-9   Section 16.8 judges the classes at placement    Medium    ``make reading`` reads a stage's          Attempt 1, read at the tree and at
       and at the global route, but the reading                  database with estimated wires             the global route.
       opens only the final database, and hold                   (``READ_STAGE``) and hold views
       buffers exist only from the tree on.                      (``READ_VIEW``).
CF-10  The SLVT check reads the placed netlist,        Low       The check also reads the final netlist    The own checks of the variant.
       before the repairs that add SLVT.                         once the layout writes it.
CF-11  Global placement repairs no timing; 52 to 77    Low       Section 16 is corrected.                  None.
       ps are class means and the worst path
       carries 96.1 ps; the overflow arises after
       the repair on global routes; the FF clock
       figures are missing.
=====  ==============================================  ========  ========================================  ==================================

CF-1, CF-2, CF-4 and CF-5 change the plan or the configuration before the first layout, CF-6 to CF-9 change how
attempts are judged, and CF-3, CF-10 and CF-11 correct figures and wording. The review found the endpoint counts of
section 16.2, the drop estimate (the same scaling reproduces release 2.0's fast-grade drop from its standard one), the
clock margins, the starting utilization, the pin and abstract comparisons and the period of every stage sound.

After the review, and before the first layout at 800 ps, the reading of release 2.1 was extended for CF-1 and CF-9
(run R44: the window pins keep +16.5 ps of hold at FF through the skid's buffers and +43.9 ps of setup at 800 ps),
the hold repairs of the variant were given a setup margin of 30 ps for CF-2, the configuration a goal of 6 ps of hold
for CF-5, and the SLVT check the final netlist for CF-10, and section 16 was corrected for CF-3, CF-4 and CF-6 to
CF-11. The first layout met timing at its first placement: the skid's worst paths kept 14.5 and 21.6 ps of hold
buffers on average against 52.0 and 76.6 ps before, the cost select's gate had +42.0 ps, and setup was +32.9 ps
after the tree and +15.6 ps on global routes (run R45). It met one fault that the review had not named, a
one-track M6 overflow at queue macro 1's south-west corner in the first global route, on the bank read select's
wires along the band's top edge, which the review's congestion case (CF-6) had placed after the repair instead. Of
three trial global routes, only 10% of M4 held back in place of 20% cleared it, and the variant takes that setting;
the band's planned attempts 2 and 3 were not tried (section 16.8). The band's zero overflow is then measured with
less of M4 held back than in release 2.1 (an M4 resource of 450,626 against 403,290), so the room on M4 at that corner
rests on the detailed router's clean result (run R45) and on sign-off, not on the global route's margin (section
16.5). Hold at FF signed off at +8.2 ps against the goal of 6 ps (run R46). Attempt 2 of section 16.8 for setup,
which CF-3 and CF-4 bound, was not needed and not tried.
