R46 Recorded sign-off of the compact derivative at the fast grade
=================================================================

The layout of run R45 (final DEF SHA-256 90c099a1…) was signed off whole with
``signoff/balsa_me_compact_fast.toml`` at 8 jobs. The first run, at commit c1b2545, passed every check but the
record, since ``runs/signoff.csv`` had no row for the new configuration yet. The run was then repeated with
``--record`` at commit 047d033 (17 min):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: ... cell_area_um2=6180.1 wire_length_um=3.5195e+05 power_mw=51.828 period_ns=0.8
            setup_slack_ns=0.035784 hold_slack_ns=0.008191 timed_endpoints=34900
   SIGNOFF PASS balsa_me_compact_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table sets the new product beside release 2.1 (run R36) and the fast grade of release 2.2 (run R41). Figures are
sign-off's unless the row names the project's own report.

========================================  =======================  =======================  =======================
Figure                                    Release 2.1, 889 ps      Release 2.2, fast        Release 2.3
========================================  =======================  =======================  =======================
Die area                                  27,432.3 um2             38,842.9 um2             27,432.3 um2
Setup at SS                               +65.6 ps at 889 ps       +38.9 ps at 800 ps       +35.8 ps at 800 ps
Hold at SS, TT, FF                        +17.1, +11.2, +8.6 ps    +20.7, +12.1, +6.2 ps    +21.5, +14.6, +8.2 ps
Clock mean at SS, skew, port registers    248.0, 24.1, 9.1 ps      261.9, 28.0, 14.7 ps     248.3, 21.9, 7.3 ps
Every sink at SS, FF, own report          277.4 / 29.9, 178.0 /    290.4 / 25.4, 192.0 /    281.7 / 22.7, 177.9 /
(insertion / skew)                        21.8 ps                  19.0 ps                  14.6 ps
Cells routed, SLVT of the final netlist   39,014, 1.1%             38,714, 2.1%             38,881, 1.5%
Power at TT                               46.66 mW, 1.125 GHz      51.83 mW, 1.25 GHz       51.83 mW, 1.25 GHz
IR drop VDD, VSS (goal 2.0% for 2.2/2.3)  1.56%, 1.14%             1.79%, 1.83%             1.73%, 1.27%
Network band, global-route overflow       0                        0                        0
DRC on the sampled windows, router        0 on 59 of 294, 0        0 on 85 of 425, 0        0 on 59 of 294, 0
========================================  =======================  =======================  =======================

The drop's worst nodes are the queue macros' supply pins, 12.1 mV on VDD at queue macro 1 and 8.9 mV on VSS at queue
macro 0, as section 16.6 of the specification estimated (1.73% and 1.27%). The goals of at most 2.0% drop and at least
6 ps of hold pass.

Every own check passed on this layout (``make VARIANT=compact_fast own-checks``, at commit c1b2545): floorplan and scan
targets (65.23% starting utilization), SLVT (3.0% placed, 1.5% final), four-state, scan shift through the 12 chains,
the clock report at SS and FF, the view read-back, clock gating, the bound assertions, the network band's congestion
(no overflow on M2 to M7), the LEF comparison with release 2.1 (equal in size, origin and all 455 pins; the file is
byte for byte release 2.1's) and the pin order against release 2.1 (north 277, south 176). The mutants that survive
are 11, 15, 28 and 93, as in the other products. DRC ran on the deck's sampled windows only, and LVS traces metal and
vias, as for every product of the project.
