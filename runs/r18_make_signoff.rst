R18 make signoff on a clean clone
=================================

``make signoff`` (8 threads) cloned commit b9a8081, which carries the figures of run R17 in runs/signoff.csv, built
it from synthesis through the ECO stage to the hand-off views and pictures, ran the whole sign-off on the clone's
layout, and then the project's own checks. It took 18 minutes 12 seconds and ended with exit status 0.

Verdict: SIGNOFF PASS, 28 checks passed; lock (a clone has no locked folder beside it; run R17 passed it in the
working tree), frozen, antenna, rebuilt, levels and faults were not applicable. The record check passed 17 of 17 items
against runs/signoff.csv, so the clone rebuilt the layout of run R17: every figure is the same, setup +41.9 ps at SS,
hold +6.4 ps at FF, 38,359 routed cells, 371,474 um of wire, 46.10 mW.

Excerpt of the run's summary::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks all passed on the clone. The table gives their figures.

=====================  ====================================================================================
Check                  Result
=====================  ====================================================================================
check-floorplan        outline fixed, starting utilization 45.83% (neighbouring outlines 44.61% and 47.11%),
                       macros, keep-outs, band, pins, layers, scan and settings pass; 46.31% placed
check-slvt             2.0% SLVT at synthesis (648 of 32,697), 2.7% placed (958 of 35,093)
four-state             no control output unknown from the third clock edge of each reset
scan-shift             8,020 scan flip-flops in 12 chains (10 of 723, one of 713 on ``clk``, 77 on
                       ``apb_clk``), each shifted through with the other clock frozen
clock-report           SS: insertion 290.7 ps, skew 22.2 ps; FF: 191.4 ps, 17.4 ps; port registers within the
                       44.5 ps limit of their mean (placement wires)
check-views            LEF, DEF and netlist agree on 453 signal ports and 2 supply pins; every port of the
                       model within 1.2 ps of its routed slack less the common clock credit, at SS and FF
gating-report          8,020 flip-flops, 38 clock gates, no unlisted ungated group of 8 bits or more
assertions             12 bench runs with the bound assertions, none failed
=====================  ====================================================================================

The clock report of this run read the routed database from before the ECO stage, which the stage passed on
unchanged. Commit 8f5c2c7 points it at the ECO stage's database, and the same report on that database gave the same
figures.

Not covered, as in run R17: SRAM paths, power and IR drop on typical-only views (estimates), DRC on 85 of 425
windows, LVS as a metal and via trace, equivalence and the RTL comparison with ``scan_en`` held at 0.
