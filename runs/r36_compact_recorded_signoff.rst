R36 Recorded sign-off of the compact derivative
===============================================

The layout of run R35's 3.6 um grid, rebuilt in the main tree at commit 33c78f5, gave a first recorded sign-off
that failed one check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
   SIGNOFF FAIL balsa_me_compact (not signed off): 27 passed; failed: electrical

Global placement had buffered 312 inputs, and the placed netlist kept 311. The timing-driven placer had taken out the
buffer of ``res_ready``, which in this placement drove an AND2 and an OA211 directly. The layouts of release 2.0 and
of run R34 kept theirs. Global placement now notes which ports have a buffer before it places, and gives any that lost
it a new one at its pin (commit f7857ec). Release 2.0's final DEF is unchanged by it (run R32). The record of that
attempt was discarded.

The derivative was rebuilt from the floorplan (``make VARIANT=compact handoff pictures``, 6 threads, under 2 min), and
the whole sign-off of ``signoff/balsa_me_compact.toml`` ran with ``--record`` at 8 jobs (14 min):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed, 727 s
   PASS  ir           2 of 2 items passed, 834 s
   figures: bench_block_cycles=10836 ... die_area_um2=27432 core_area_um2=26563 cell_area_um2=6191.1
            wire_length_um=3.5935e+05 power_mw=46.656 period_ns=0.889 setup_slack_ns=0.065603 hold_slack_ns=0.008636
   SIGNOFF PASS balsa_me_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table sets the derivative beside the standard grade of release 2.0 (run R28). Figures are sign-off's unless the
row names the project's own report.

========================================  =======================  =======================
Figure                                    Release 2.0, standard    Derivative
========================================  =======================  =======================
Die area                                  38,842.9 um2             27,432.3 um2 (70.6%)
Starting utilization (floorplan check)    45.83%                   65.23%
Setup at SS, 889 ps                       +127.9 ps                +65.6 ps
Hold at SS, TT, FF                        +20.7, +12.1, +5.5 ps    +17.1, +11.2, +8.6 ps
Clock mean at SS, skew, port registers    261.9, 28.0, 14.7 ps     248.0, 24.1, 9.1 ps
Every sink at SS, own report              290.4 ps, 25.4 ps        277.4 ps, 29.9 ps
Cells routed, SLVT of the final netlist   38,714, 2.1%             39,014, 1.1%
Power at TT, 1.125 GHz                    46.75 mW                 46.66 mW
IR drop VDD, VSS                          2.58%, 1.80%             1.56%, 1.14%
Network band, global-route overflow       0                        0 (M4 usage 33.0% of the die)
DRC on the sampled windows, router        0, 0                     0 on 59 of 294 windows, 0
========================================  =======================  =======================

Every own check passed on this layout (``make VARIANT=compact own-checks``): floorplan and scan targets, SLVT, four-state,
scan shift through the 12 chains, the clock report at SS and FF, the view read-back, clock gating, the bound
assertions, the network band's congestion (no overflow on M2 to M7) and the pin order against release 2.0 (north 277,
south 176). The mutants that survive are 11, 15, 28 and 93, as in release 2.0. The routed picture is
routed_compact.png.
