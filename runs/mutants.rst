Surviving mutants of the bench
==============================

The sign-off mutants check (``--only lock,design,bench,coverage,mutants``, four threads, at commit 730eacf) draws 30
mutants over all modules and 20 more in control logic, and replaces a mutant that it proves equivalent. The bench
catches 28 of the 30 (two were replaced) and 18 of the 20, which meets both bars. Four mutants survive. The proof that
the check attempts for each of them did not finish within its time limit, so none of them was set aside, and each stays
open below.

Each survivor was studied by simulating the bench on the mutated netlist that the check builds, once with the mutant
selected and once with no mutant selected, and comparing a hash of every port of ``balsa_me`` taken at every rising
edge of ``clk`` (inputs and outputs, so that a change in the bench's own reaction shows too). Where a further check
was needed, a copy of the RTL outside the repository carried the change and an extra assertion. Neither the bench nor
the RTL in the repository was changed for this study.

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
