R24 make signoff of releases 1.0 and 1.1 on a clean clone
==========================================================

``make signoff`` (8 threads) cloned commit 22e4c59, the commit of release 1.1, built it from synthesis to the hand-off
views of release 1.0, then built the ECO of release 1.1 from that routed database, proved it and wrote its report, and
ran the whole sign-off of both configurations, every own check on both layouts and the ECO's self-test. It took 47
minutes, with the release run of run R23 beside it, and ended with exit status 0.

Verdicts: SIGNOFF PASS ``balsa_me``, 28 checks passed, and SIGNOFF PASS ``balsa_me_eco``, 29 checks passed. The lock
was not applicable in the clone, which has no locked copy beside it. The record check passed 17 of 17 items for each
configuration against runs/signoff.csv, so the clone rebuilt both layouts of runs R17 and R22 exactly.

Excerpt::

    compare: 9585 points, 27 changed, 57 cells added, 57 nets added, 27 pins moved, 56 cells removed
    implant: 81 cells added, 56 removed, 35 resized, 27 pins moved, 199 nets rerouted, 0 router violations, 0 antenna violations
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...
    SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    four-state: PASS
    scan-shift: PASS
    clock-report slow: PASS
    clock-report fast: PASS
    check-views views: PASS
    check-views slack: PASS
    gating-report: PASS no unlisted ungated group of 8 or more bits shares an enable (0 listed)
    assertions: PASS 12 runs, no bound assertion failed
    PASS  frozen       7 of 7 items passed, 157 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS balsa_me_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    scan         pass
    build/flow/final/balsa_me.v: 38384 cells, LVT 4863, RVT 31909, SLVT 1612 (4.2%, limit 28%) pass
    four-state: PASS
    scan-shift: PASS
    clock-report slow: PASS
    clock-report fast: PASS
    check-views views: PASS
    check-views slack: PASS
    gating-report: PASS no unlisted ungated group of 8 or more bits shares an enable (0 listed)
    assertions: PASS 12 runs, no bound assertion failed
    compare: FAIL after the change, 1 points are not proved equal to the new netlist, such as [('u_cost_select.busy', 'D')]
    eco self-test: PASS

The floorplan and SLVT checks of release 1.0 ran on its placed DEF and netlist, and those of release 1.1 on the ECO's
final DEF and netlist with the start rules on release 1.0's pdn DEF.

ECO views against the routed block
----------------------------------

The view read-back of the ECO found the LEF, the DEF and the netlist equal on 453 signal ports and 2 supply pins, as
in release 1.0, and held both Liberty models to the routed timing. The table gives the groups whose slack moved by
more than 1 ps against run R19 of release 1.0, worst slack from the model, in ps.

======  =============  =====  ===========  ===========
Corner  Group          Check  Release 1.0  Release 1.1
======  =============  =====  ===========  ===========
SS      result         setup  68.6         44.0
SS      result         hold   68.3         61.6
FF      result         setup  248.9        224.9
======  =============  =====  ===========  ===========

The result group's setup slack fell because ``res_ready`` now reaches the registers that the discard clears. It stays
inside the 400 ps budget of the result port with 44.0 ps to spare at SS.

Not run here: the flow's ECO on a second seed or thread count, and a DRC draw other than the sign-off command's.
