R3 Clean build through placement
================================

The continuous-integration script ran on a fresh clone of commit 3149197 in 5 minutes 1 second, with every step
passing. The layout picture runs/placed.png comes from this run.

=====================================  ==============================================
Step                                   Result
=====================================  ==============================================
Bench, 11 runs on the RTL              15 of 15 items passed, block_cycles 10,836
Synthesis                              33,208 cells, 8,019 flip-flops, met by estimate
Outline                                core 237.76 x 158.49 um, utilization 46.02%
Placement at SS                        WNS +33.1 ps, TNS 0, 35,292 cells, 5,798.1 um2
Equivalence, placed netlist to RTL     equivalent, scan_en held at 0
Early sign-off on the placed DEF       partial, every judged item passed
Floorplan and scan targets             pass, utilization 46.45% after placement
SLVT share                             2.0% at synthesis, 2.4% after placement
Own checks' self-tests                 every planted fault reported
=====================================  ==============================================

The report's worst path ends at edge 5 of the pipeline:

::

  Startpoint: g_group[1].u_sad_group.block_q[64]$_DFF_P_
  Endpoint: g_group[1].u_sad_group.g_column[1].u_column.difference_q[8][7]$_DFF_P_
                                33.1   slack (MET)

The lock comparison was not applicable in this clone, which had no locked files beside it.
