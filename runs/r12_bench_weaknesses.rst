R12 Bench against the known weaknesses
======================================

The README listed three weaknesses found by reading the RTL with no failing test: an invalidation is decided at
internal edges that the bench could not aim at, a result that transfers at the invalidation edge repeats the next
block's search, and the 3-bit generation count relies on the spacing of APB writes. Four mutants also survived. Run
R12 adds a twelfth bench run, ``test=edges`` (commits b05a38c and f06f2ba), and bound assertions on internal rules
(``tb/balsa_me_assertions.sv``, commit d5e5417). The sign-off command's lock, design, bench, coverage and mutants
checks were run on the twelve runs with four threads, and every one passed.

1. Invalidation across the internal edges
-----------------------------------------

The run derives the core edge at which a lost-frame write takes effect from the APB edge of the write's access phase.
One withdrawal calibrates the count, 4 core edges after the first core edge that follows that APB edge, and every
later withdrawal is checked against the prediction. A block's last row transfers 17 cycles after the bench offers its
descriptor, and its result loads 2,692 cycles after the last row. Each trial shifts the block's offer by up to seven
cycles, so that one APB edge puts the invalidation exactly on the target edge, and the sweep steps the target by one
cycle. From the last row it covers offsets -4 to 20 (search start, slot decision, supply check, claim and first read).
From the result load it covers offsets -40 to 3, with ``res_ready`` low and high (last reads, drain, done pipeline,
result load and transfer).

::

   edges calibration: last row to result load 2692 cycles, offer to last row 17, access edge to invalidation edge 4 core edges
   edges sweep: offsets -4 to 20 from the last row, -40 to 3 from the result load (ready low and high), 0 missing; 110 re-queued, 3 stood, 4 withdrawals, 3 edges checked

All 113 offsets were reached, and no check failed. Every result was compared bit for bit with the bench's scoring,
which is cross-checked with the reference model's vectors. Its searched mask and requeued flag were checked against
the re-queue rule, and with the exact edge known, no result named a slot that was invalid at its transfer edge. An
invalidation at or before the load edge re-queued the block to slot 2. A transfer at the invalidation edge (offset 1,
ready high) stood and named slot 0, and with ready low the waiting result was withdrawn at the predicted edge.

Two faults of the bench showed while aiming. The APB master drove its signals at the APB edge, and in Verilator the
bridge saw a setup at that edge or at the next, so the invalidation edge moved by one core cycle between otherwise
equal trials. In ``test=edges`` the master drives 0.1 ns after each APB edge, from reset on. The other runs still drive
at the edge. Verilator also truncates ``$realtime`` to whole nanoseconds inside a product, so the bench reads it into a
variable first.

2. Generation count
-------------------

The master keeps ``apb_psel`` high between transfers, so each setup phase follows the last access phase, the highest
rate that APB3 allows. The bridge's handshake still adds wait states, and the writes run one every 28 to 34 core
cycles (5 to 6 APB clocks) instead of two APB clocks. Three rounds of six writes each mix lost-frame and slot writes,
and three writes of each round hit the searched block's slot set one write apart while its search reads.

``generation_check`` states the rule that no candidate read before a discard updates a minimum. It counts discards
without wrapping and follows each read beat through the same stages as the design's generation. The assertions were
compiled in Verilator with the bench and the RTL, with the sign-off bench's options and ``tb/balsa_me_assertions.sv``
added to the files. They held in all twelve runs of commit b05a38c, and in ``test=edges`` and ``test=withdraw`` again
after commit f06f2ba, whose line of ``test=edges`` was:

::

   generation check: 117 discards at least 33 cycles apart, 175 stale candidates dropped (at most 1 discards old), 2167 minimum updates, longest flight from read to minimum 30 cycles

A candidate spans at most one discard. A stale candidate could pass the 3-bit compare only after eight discards, which
are at least 7 x 33 = 231 cycles apart at this rate, against a flight of at most 30 cycles. On an RTL copy with the
generation compare removed, the assertion failed in ``test=lost_frame``, ``withdraw`` and ``edges``. The count did not
fail, so no row was listed.

3. Repeated search
------------------

Block A waits at the port naming slot 0 while block B, whose slot set leaves out slot 0, is searched. ``res_ready``
rises so that A transfers exactly at the invalidation edge of slot 0, and in the paired trial one edge earlier.

::

   edges repeat: next block's result 2692 cycles after a transfer at the invalidation edge, 1489 one edge earlier (search under way)
   edges repeat: next block's result 2692 cycles after a transfer at the invalidation edge, 1 one edge earlier (search finished)
   edges repeat: next block's result 7998 cycles after a transfer at the invalidation edge, 1 one edge earlier (three slots, search finished)
   FIGURE repeated_search_cycles 7997

The transfer at the invalidation edge discards B's search, which is rerun and gives the same result with
``requeued`` 0. With B on slot 2 alone it costs 1,203 cycles when B is mid-search and 2,691 cycles when B has
finished. With B on slots 1 to 3 and finished it costs 7,997 cycles, which is the largest case, because a block whose
set holds the invalidated slot is re-queued by the rule anyway. The RTL is frozen, so the weakness stays open and is
listed in ``signoff/pending``, because the sign-off command refuses a second list in ``tb/pending``.

4. Surviving mutants
--------------------

The bound assertions state the rules that survivors 16 and 93 touch, and ``runs/mutants.rst`` gives the outcome for
each. The design check refused a ``bind`` in the bench (its ``bench/inside`` item), and the mutants check simulates a
flattened netlist with unnamed internal nets, so no internal assertion can kill a mutant in the sign-off check. On RTL
copies the clock gate rule caught survivor 16 at the first reset, and the query centre rule did not catch survivor
93, which writes the value already held. Survivors 27 and 92 break no stated rule and got no assertion. All four
survive.

5. Figures
----------

The table compares the sign-off checks before the new run (commit d17cf22) and after it (commit f06f2ba).

==============================  ==================  ==================
Figure                          Before, 11 runs     After, 12 runs
==============================  ==================  ==================
Bench runs passing              11                  12
Verilator time of all runs      11.4 s              13.8 s
Line coverage                   98.8% (812 of 822)  99.5% (818 of 822)
Branch coverage                 98.4% (311 of 316)  99.4% (314 of 316)
Mutants caught, all             28 of 30            28 of 30
Mutants caught, control         18 of 20            18 of 20
Survivors                       16, 27, 92, 93      16, 27, 92, 93
block_cycles                    10,836              10,836
repeated_search_cycles          none                7,997
==============================  ==================  ==================

``test=edges`` takes 3.6 s of the 13.8 s, and the times vary by about a second with the machine's load
(``test=cases`` took 4.3 s before, and 5.1 s and 4.6 s in two runs after). The lines newly covered are the bridge's
drain state, which the back-to-back writes reach. Still uncovered are the drain state's answer to a core reset and a
drain that lasts a second cycle.

6. Not checked
--------------

The new run was not simulated on the synthesized or final netlists, since the gate simulation check was not run. The
bound assertions run by hand on the RTL only, outside CI. The other runs keep the APB drive at the edge, so their aims
can move by a cycle. The repeated search was measured with A on one slot only. The generation count was not driven
at two APB clocks per write, which the bridge cannot take. Survivors 27, 92 and 93 have no killing test, and 93 no
completed proof.

Later runs: since commit aa385eb, ``make assertions`` runs the bound assertions with the bench in all twelve runs on
the RTL, in the four-state simulator, in CI and among the own checks, with a self-test on a planted reset value. The
gate simulation check of run R17 ran all twelve runs, ``test=edges`` included, on the synthesized and the final
netlists, and passed 24 of 24.
