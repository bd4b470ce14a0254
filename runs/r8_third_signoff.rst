R8 Third whole sign-off run
===========================

The layout flow rebuilt the design from synthesis to the hand-off views at commit a66fcae, from an empty build
folder, on 8 threads, in 63 s of wall time (``make handoff pictures``). This is the first layout of the RTL with the
registered core reset (commit 640322c) and of the scan ports' functional budget (commit d5430a7). The sign-off command
then ran in full on 8 cores on a copy of that layout (configuration ``signoff/balsa_me.toml`` with its paths pointed
at the copy). It took 14 minutes. The verdict was SIGNOFF FAIL with 27 checks passed, slack failed and record open;
frozen, antenna, rebuilt, levels and faults were not applicable.

What the rebuild found first
----------------------------

The first clean build stopped at the clock tree stage: the tree report was written into ``build/flow/reports``,
which only the placement timing stage had created until then, and CI never runs the tree stage. From commit a66fcae
the stage loader creates the folder.

Passed
------

======================  ===============================================================================================
Check                   Figure
======================  ===============================================================================================
structure               7 of 7: the constant result bit and the unread write-data bits are listed and matched
crossings               6 of 6: no unlisted crossing; the APB request synchronizer, the qualified address, write
                        data and response buses, and the core reset (``func`` only) are listed by scheme
sdc                     21 of 21 in both modes, the scan ports' functional budget included
bench                   11 runs, 10,836 cycles a block
coverage                lines 98.78% (812 of 822), branches 98.42% (311 of 316)
mutants                 28 of 30 caught (93.3%), control 18 of 20 (90%); survivors 16, 27, 92 and 93 as in R7
gatesim, equiv, rtl     synthesized and final netlists pass all 11 runs from four start states; final netlist
                        proved equal to the synthesized one with ``scan_en`` at 0 (8,026 registers, 101 outputs)
drc                     0 judged markers on 85 of 425 windows; 21,850 markers in 13 rules that stock blocks break too
lvs, grid, routing      clean; 0 of 44,138 nets open, 0 shorts
power                   46.85 mW on ``test=workload`` at TT (30.76 mW of it in the SRAM views)
ir                      2.63% (18.4 mV) on VDD, 1.80% on VSS, limit 3%
clocks                  latency 256 ps, skew 22.9 ps, port-register offset 9.8 ps (limit 44.5), slew 42.3 ps
slack, setup            +35.4 ps at SS in ``func`` (``win_valid`` to the window skid buffer), +200.5 ps at FF
slack, hold             +26.7 ps at SS, +15.5 ps at TT, +9.1 ps at FF (``apb_pwdata[1]`` to its hold register)
size                    33,161 cells at synthesis, 38,553 placed, 6,086.7 um2 of cells, utilization 47.45%
======================  ===============================================================================================

Failed
------

* slack: the four hold rows of the pending list (``scan_in[1]`` at TT and FF in both modes, from R7) had nothing
  failing under them, which the check fails until the rows go. They were removed in the next commit.
* record (open): no row in runs/signoff.csv yet.

The scan input hold miss of R7
------------------------------

R7 read ``scan_in[1]`` to a SAD column register's scan input at -6.4 ps at FF, where the flow read +5.7 ps. In this
layout the worst FF hold of the whole design is +9.1 ps on an APB input, so every scan input path has at least that.
A query of the project's own on the sign-off run's FF parasitics (OpenSTA, ``func.sdc``, paths from ``scan_in*``
only) read the scan inputs' worst hold at +10.9 ps (``scan_in[11]``) and +13.3 ps (``scan_in[1]``, now through two
hold buffers that the flow's repair inserted). The flow's settings (hold margin 10 ps at the tree and at global route)
did not change between R7 and R8: the path came out differently because the placement and chain order followed the
changed netlist. The cause of R7's 12 ps gap between the flow's and the sign-off command's FF figure on that path was
not established, so the same miss can come back with another placement; the next run that shows it gets a scripted
hold ECO on the routed database.

Own checks on the same layout
-----------------------------

``make own-checks`` on the layout of commit a66fcae (16 s): floorplan (utilization 45.87% on the synthesized
netlist, 46.33% placed), SLVT share (2.0% synthesized, 2.5% placed, limit 28%), four-state (no control output unknown
after reset in 686 ``clk`` and 120 ``apb_clk`` cycles), scan shift through all 12 chains on the final netlist, and the
clock report at SS (insertion 287.7 ps, skew 22.2 ps, port-register offset -10.3 ps worst) and FF (190.7 ps, 20.7 ps,
-5.7 ps), all PASS. The clock report estimates wires from the placement, so its figures differ from the sign-off
command's extracted ones.
