Surviving mutants of the bench
==============================

The sign-off mutants check (``--only lock,design,bench,coverage,mutants``) draws 30 mutants over all modules and 20
more in control logic, and replaces a mutant that it proves equivalent or sets aside by rule. The draw depends on the
RTL. The sections below were first written for the draw on the RTL of commit 730eacf, whose survivors were numbered
16, 27, 92 and 93. The clock gating of run R11 changed the RTL, and the draw on the RTL and bench of commit 54b9ec8
(8 threads, twelve bench runs) catches 28 of the 30 and 18 of the 20, which meets both bars. Its four survivors are
listed below with their old numbers. The old survivor 93 was not drawn again, because ``query_centre`` now sits behind
its own clock gate, and the new survivor 11 was drawn in its place. The proof that the check attempts for each
survivor did not finish within its time limit, so none of them was set aside, and each stays open.

The repair of run R51 changed the RTL again. The draw on the RTL of commit 5d8677b catches 27 of the 30 drawn over
all modules and 19 of the 20 in control logic, which the check reports as 90% and 95%, both with the design's twelve
runs alone and with the four repair tests of the extra bench (runs R51 and R52). Its survivors are 11, 15 and 93 as
before, and 30, which makes the same change as survivor 28 of the earlier draw: bit 1 of ``state`` is inverted in
the CLAIM term of ``search_busy``, so the term matches RELEASE, which the RELEASE term already covers. The table and
the sections below keep the numbers of the earlier draw, and the section on survivors 27 and 92 (28 and 93 in that
draw) covers survivor 30.

The mend of run R55 (commit 9e46c68) changed the RTL once more. Its draw, with the five repair tests of the extra
bench, catches the same 27 of 30 and 19 of 20 in every configuration, and its survivors are the same four changes
under the same numbers, 11, 15, 30 and 93 (run R56).

==========  ==========  ===================================================================================
Survivor    Old number  Change
==========  ==========  ===================================================================================
11          none        ``u_apb_bridge.armed`` stuck at 1 (``rtl/apb_bridge.sv``, the core side)
15          16          reset value of ``clock_enable`` inverted in column group 2 (``rtl/sad_group.sv``)
28          27          ``state == CLAIM`` in ``search_busy`` of slot 2 reads another state (``rtl/search_ctl.sv``)
93          92          ``state == CLAIM`` in ``search_busy`` of slot 3 stuck at 0 (``rtl/search_ctl.sv``)
==========  ==========  ===================================================================================

The sections below keep the old numbers 16, 27, 92 and 93, under which the survivors were studied, and add survivor
11.

Each survivor was studied by simulating the bench on the mutated netlist that the check builds, once with the mutant
selected and once with no mutant selected, and comparing a hash of every port of ``balsa_me`` taken at every rising
edge of ``clk`` (inputs and outputs, so that a change in the bench's own reaction shows too). Where a further check
was needed, a copy of the RTL outside the repository carried the change and an extra assertion. Neither the bench nor
the RTL in the repository was changed for this study.

Run R12 added the bound assertions of ``tb/balsa_me_assertions.sv``, which state the design rules that the
survivors touch, on internal signals. They cannot kill a mutant in the sign-off check, for two reasons. The design
check refuses a bench that reaches inside the design (a ``bind`` in the bench failed its ``bench/inside`` item), so the
assertions stay out of the bench's file list. The mutants check also simulates a flattened netlist whose internal nets
have lost their names, so no assertion on them could be compiled there. The assertions were therefore run by hand with
the bench in Verilator, on the repository's RTL and on copies of it that carry each change, and the table gives the
outcome. Since commit aa385eb, ``make assertions`` runs them on the repository's RTL in CI and among the own checks.

=========  ====================================================  ===========================  =================
Mutant     Rule stated by the assertion                          RTL copy with the change     Sign-off check
=========  ====================================================  ===========================  =================
16         A column group's clock gate is closed from the first  caught at the first reset    survives
           core reset edge until one cycle after the reset       of every run
27, 92     None, the specification leaves the wait free          not run                      survives
93         The supply query's centre is held outside IDLE        not caught, in seven runs    survives
=========  ====================================================  ===========================  =================

Survivor 16, group clock enable out of reset
--------------------------------------------

The mutant sets the reset value of ``clock_enable`` in column group 2 of the SAD array to 1 instead of 0
(``sad_group``, the ``if (rst)`` branch). The group's gated clock then runs in every core reset cycle after the first
and in the first cycle after the reset ends.

The ports cannot see it. The group's accumulate, hold-load and hold-shift controls are cleared at the first reset edge,
and that edge is still gated by the enable from before the reset, so the extra edges leave the accumulators and the
SAD hand-off registers unchanged. They load only the group's input register, difference register and row-sum
register, which have no reset. Those registers are consumed only by an accumulate in a cycle in which the group clock
runs, and that accumulate belongs to a window read whose own edges reload all three registers first. No window read
can be in the array pipeline at that time, because the pipeline's valid bits are cleared by the reset and a search
needs a descriptor and sixteen rows before it starts. The difference is a power difference only.

Simulated: all eleven runs pass with the mutant, and the port hash is the same as without it in every run, including
the mid-traffic resets of ``test=core_reset`` and ``test=random``.

Run R12: the rule that a group's clock gate stays closed in reset is stated by ``group_gate_check``, bound to every
``sad_group``. On an RTL copy with the reset value of ``clock_enable`` set to 1 (in all four groups, where the mutant
changes group 2 alone) it fails at 1.0 ns in ``test=core_reset`` and ``test=apb_reset``, during the first reset, and it
holds on the repository's RTL in all twelve runs. The mutant still survives the sign-off check for the reasons above.

Survivors 27 and 92, bank pair claimed only from the first read
---------------------------------------------------------------

Both mutants drop the CLAIM state from ``search_busy`` of one slot (27 turns ``state == CLAIM`` into
``state == RELEASE`` for slot 2, which the RELEASE term already covers, and 92 holds the term at 0 for slot 3). Beats
for that slot are then taken during the five CLAIM cycles before the first window read of its search, where the RTL
holds them.

The ports see it, but only in a choice that the interface specification leaves free. ``win_ready`` stays 1 for a few
more cycles before a search of that slot. In ``test=lost_frame`` with mutant 92, for example, ``win_ready`` falls at
cycle 4469 instead of 4465, and four more beats of column 75 transfer first (rows 5 and 6 of slot 3, rows 6 and 7
of slot 2). The interface specification (section 4.3) requires beats for slot s to wait from the search's first
window read to its last, and section 12 states that the order of a beat for slot s and the start of a search of slot
s is free and never changes a result. The
mutants still hold beats from the first read on. A beat taken in the last CLAIM cycle writes its bank one cycle before
the first read reaches the bank, and a beat can replace only a place that no queued block needs, so the search reads
the columns that it judged complete. A bench written from the specification has no cycle at which it could require
the wait to begin earlier, so no test is added.

Simulated: all eleven runs pass with either mutant, and both change the port hash of several runs (six for 92, seven
for 27) by this timing alone. A copy of the RTL with CLAIM removed from ``search_busy`` of every slot, built with
assertions on, took between 3 and 123 beats per run during their own slot's CLAIM cycles. The bank pair's assertion
that a write never meets a read in the same cycle held in all eleven runs, and every result matched the reference
model. The same assertion fails in ``test=workload`` when READ is removed as well, which shows that it is live.

Run R12: no assertion was added for these two. The one rule that a mutant could break, that the bank pair takes no
write while it is read, holds with them as shown above. Holding beats from the supply decision on is a choice of the
RTL, and an assertion of it would only restate ``search_busy``. The new ``test=edges`` moves an invalidation across
the search start one cycle at a time and does not see them either.

Survivor 93, query centre loaded in every state
-----------------------------------------------

The mutant makes the ``IDLE`` case item always match for ``query_centre`` in ``search_ctl``, so the supply query's
centre is reloaded from the search entry's descriptor in every cycle instead of only while the search is idle.

The ports cannot see it, because the value loaded is always the one already held. The search leaves IDLE only for a
live, fully loaded entry, and it loads ``query_centre`` from that entry at the same edge. The search entry then
changes only at a withdrawal, which returns the search to IDLE at the same edge, or at the result load, which happens
only in IDLE because the selection stage stays busy from the block start until the result is loaded (a discard also
clears its done pipeline). An entry's centre is written only when a descriptor is taken into a free entry or into the
entry of a partial block, neither of which can be searched, and the searched entry stays live until its result
transfers, which is after the search entry has moved on.

Simulated: all eleven runs pass with the mutant, and the port hash is the same as without it in every run. A copy of
the RTL with an assertion that ``query_centre`` equals the search entry's centre, and that the entry is live and
loaded, in every cycle outside IDLE held in all eleven runs. The assertion fails in ``test=workload`` when the IDLE
load is pointed at the next entry.

Run R12: ``query_centre_check``, bound to ``search_ctl``, states that the centre does not change while the search is
outside IDLE. On an RTL copy that reloads the centre in every state it held in ``test=workload``, ``lost_frame``,
``withdraw``, ``core_reset``, ``random`` (seeds 2 and 4) and ``edges``, because every reload writes the value already
held. The mutant is equivalent in every state that these runs reach, and it stays open because the check's proof does
not finish.


Survivor 11, APB request served without first being seen low
------------------------------------------------------------

The mutant holds ``armed`` in the APB bridge's core side at 1. In the RTL the flag is cleared by the core reset and set
only once the synchronized request has been seen low, so that a request raised before or during a core reset is never
served when the reset ends. With the flag at 1, such a request would be served in the first cycle after the reset.

The ports cannot see it at the specified clocks. When the APB side sees the core reset through its synchronizer, it
drops a waiting request and ends the access with ``apb_pslverr`` = 1, and in IDLE it answers every new access with an
error without raising the request. The core domain's internal reset lasts at least 32 core cycles (28.4 ns) after
``rst_n`` rises, more than the two to three ``apb_clk`` cycles (up to 15 ns at 200 MHz) that the APB side takes to see
it, and the core side sees the request fall two core cycles later. The request is therefore low before every core
reset ends, and the flag is set in the first cycle after it, as with the mutant. Only an APB clock slower than about
9 ns, which the specification does not allow, would let a request outlast the reset, and the real design would then
wait for the request to fall rather than serve it, which no specified run can reach. This reason rests on the
power-up order of the integration notes, section 5. If the core domain left reset before the APB domain had taken its
first reset, a request that the APB side's power-up state holds high when the core domain leaves reset would be
served by the mutant and not by the design.

Not simulated on the mutated netlist. The runs of ``test=core_reset`` and ``test=random``, which reset the core in
mid-traffic with APB accesses in flight, pass with the mutant in the sign-off check. It stays open because the check's
proof does not finish.
