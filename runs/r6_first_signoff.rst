R6 First whole sign-off run
===========================

The sign-off command ran in full, on 4 cores, on a copy of the R5 layout (final DEF, merged GDS and synthesized
netlist of commit adb4650, which carries the R5 flow). It took 40 minutes, 38 of them in DRC. The verdict was SIGNOFF
FAIL, and every check ran once.

Passed
------

lock, design, bench (11 runs, 10,836 cycles a block), coverage (lines 98.8%, branches 98.4%), size (33,183 logic
cells), placement, macros, grid, routing, LVS, corners, slack, clocks, electrical, constrained, exceptions and goals.
``slack`` read setup +43.3 ps and hold +28.5 ps at SS, hold +6.5 ps at FF, in both modes. ``clocks`` read a latency of
230 ps, skew 19.4 ps, port-register skew 9.5 ps and a clock slew of 35.9 ps. antenna, frozen, rebuilt, levels and
faults were not applicable.

Failed and their causes
-----------------------

======================  =====================================================================  ====================
Check                   What it found                                                          Fix
======================  =====================================================================  ====================
equiv, rtl, structure,  The netlist reader stopped: the clock trunk's buffer ``clk_trunk_0``   Buffers renamed
crossings, power, ir,   had the name of a net                                                  ``clk_trunk_buffer_*``
gatesim
parasitics              The five trunk nets had no parasitics, for the same reason             As above
sdc                     No port budget for the scan ports in ``func``                          Zero budget added
drc                     71 markers of M6.W.2 (M6 wider than 640 nm across its length) at the   M8 straps narrowed
                        M6 pads of the M5-to-M8 via stacks under the 1.6 um M8 straps, and 8   from 1.6 to 0.544 um
                        of V7.M7.EN.1 (V7 enclosure by M7) in the same stacks
mutants                 24 of 30 mutants caught (80%, bar 85%)                                 Bench trials added
record                  No row in runs/signoff.csv yet                                         Recorded at the end
======================  =====================================================================  ====================

The DRC deck ran on 85 of the die's 425 windows, the draw of the command's default seed. 24,741 further markers lie
in 13 rules that the kit's stock blocks break too, which the command does not judge. The two SRAM models have no
layout and enter DRC and LVS as their LEF pins.

Not run or open
---------------

Equivalence, structure, crossings, power, IR drop and the gate-level simulation did not judge the design in this run;
the next whole run (R7) does.
