R9 Recorded sign-off run
========================

With the pending list emptied (commit ad71e12), the sign-off command ran in full with ``--record`` on 8 cores, on the
layout that the flow built at commit a66fcae (the layout of R8, in ``build/flow``). It took 14 minutes.

Verdict: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record were not applicable
(the record check writes runs/signoff.csv in such a run and compares nothing).

Every figure equals R8's (runs/r8_third_signoff.rst): setup slack +35.4 ps at SS, hold slack +9.1 ps at FF, 33,161
cells at synthesis, 6,086.7 um2 of cells, core 37,807.1 um2, die 38,842.9 um2, 342,634 um of wire, 46.85 mW on
``test=workload`` at TT, 10,836 cycles a block. The 14 figures that the record check compares were written to
runs/signoff.csv by the command itself.

Excerpt of the run's summary::

    PASS  slack        36 of 36 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 437 s
    PASS  sdc          21 of 21 items passed, 438 s
    PASS  drc          3 of 3 items passed, 753 s
    PASS  mutants      2 of 2 items passed, 823 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS balsa_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the pass does not cover, as the run's notes say: paths, power and IR drop that touch the two SRAM macros rest on
their typical-only views and are estimates; DRC ran on 85 of the 425 windows that the command draws; LVS traced metal
and vias to the cells' pins, since the kit has no LVS deck; equivalence and the RTL comparison hold ``scan_en`` at 0
and do not compare ``scan_out``, which the project's scan shift simulation covers. The surviving mutants 16, 27, 92
and 93 (runs/mutants.rst) stay without a killing test.
