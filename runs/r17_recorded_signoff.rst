R17 Recorded sign-off on the locked outline
===========================================

The sign-off command ran in full with ``--record`` on 8 cores, on the layout that the flow built in the working tree
at commit 4f236ba. That layout carries the locked outline (die 241.38 x 160.92 um), the clock gating of run R11,
placement at a density of 0.50 (run R16), the routed timing on the sign-off extraction (run R13) and the ECO stage
(run R14), which found nothing to repair. The pending list held one row, ``repeated_search``, a measured weakness of
the RTL that no check fails. The run took 14 minutes.

Verdict: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record were not applicable.
The record check wrote 15 figures to runs/signoff.csv (commit b9a8081) and compared nothing. Both goals passed:
``bench_block_cycles`` 10,836 (at most 18,382) and ``die_area_um2`` 38,843 (at most 38,843).

Excerpt of the run's summary::

    PASS  slack        36 of 36 items passed, 174 s
    PASS  clocks       16 of 16 items passed, 468 s
    PASS  power        4 of 4 items passed, 565 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  drc          3 of 3 items passed, 795 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 20677 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 861 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS balsa_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the figures with those of run R9, the last recorded run, on the layout of commit a66fcae.

========================================  ========================  ========================
Figure                                    R9 (a66fcae)              R17 (4f236ba)
========================================  ========================  ========================
Setup slack, func, SS / TT / FF           +35.4 / +143.7 / +200.5   +41.9 / +179.7 / +227.6
Hold slack, SS / TT / FF                  +26.7 / +15.5 / +9.1      +24.0 / +13.1 / +6.4
Worst setup path at SS                    ``win_valid`` to the      ``u_win_writer.newest_column``
                                          window skid buffer        to the window skid buffer
Worst hold path                           ``apb_pwdata[1]``         ``scan_in[3]`` to a column's
                                                                    scan input
Clock latency, skew, port offset, slew    256 / 22.9 / 9.8 / 42.3   261.6 / 22.2 / 13.4 / 39.1
IR drop VDD / VSS                         2.63% / 1.80%             2.57% / 1.96%
Power on ``test=workload`` at TT          46.85 mW                  46.10 mW
Cells at synthesis / routed               33,161 / 38,553           32,697 / 38,359
Cell area, utilization                    6,086.7 um2, 47.45%       6,154.1 um2, 47.63%
Wire length                               342,634 um                371,474 um
Line and branch coverage                  98.78% / 98.42%           99.52% / 99.35%
Mutants, all / control                    28 of 30 / 18 of 20       27 of 30 / 19 of 20
DRC markers judged, 85 windows            0                         0
========================================  ========================  ========================

The wire length rose by 8%, because placement at 0.50 spreads the array over more of the core (run R16). Power fell
by 0.75 mW, most of it from the gated skid buffers (run R11). The worst hold path is again a scan input into a column
group's scan chain at FF, +6.4 ps, which the flow's routed timing reads within 0.5 ps (run R13), so the ECO stage's
2 ps margin would repair it if it fell below.

Not covered by the pass, as the run's notes say: paths, power and IR drop that touch the two SRAM macros rest on
their typical-only views and are estimates; DRC ran on 85 of the 425 windows; LVS traced metal and vias to the cells'
pins, since the kit has no LVS deck; equivalence and the RTL comparison hold ``scan_en`` at 0 and do not compare
``scan_out``, which the project's scan shift simulation covers. Four mutants survive (runs/mutants.rst).
