R25 First layout of the fast grade
==================================

The first layout at the fast grade's 800 ps was built from commit 2b47062 with ``make place timing``, ``make
global_route`` and ``make handoff pictures`` at 8 threads. Its inputs were the RTL and testbench of release 1.1 and
the first class of fixes of the specification, section 13: logic cells in LVT and SLVT only, and the queue macros'
own power grid. The release 1.1 layout, timed at 800 ps, had 145 endpoints short by up to 41.7 ps (specification,
section 13.3).


1. Timing by stage
------------------

Every stage met setup at SS, at 800 ps. The table compares this run's figures with those that the release 1.1
layout gives at 800 ps. All figures are in ps, and hold is the worse of SS and FF.

=====================================  ======================  =========  ===========
Stage                                  Release 1.1 at 800 ps   This run   Hold
=====================================  ======================  =========  ===========
Synthesis, the tool's estimate         not run                 +3         -
Detailed placement, ideal clocks       not run                 +38.9      +11.6
Global route, clock tree built         not run                 +18.5      +9.2
Routed, extracted, after the ECO       -41.7                   +28.7      +4.7
=====================================  ======================  =========  ===========

Synthesis mapped 32,914 cells, 98.3% of them LVT, 1.6% SLVT and 38 RVT, which are the clock gates that the RTL
instantiates. The placed netlist held 2.5% SLVT. Global routing left no overflow on any layer, over the die or in
the network band, and detailed routing ended with no router or antenna violation. A timing query of the routed layout
gave the worst paths: the window pins into the skid buffer (+28.7 ps, inside budget 303 ps), ``res_ready`` into the result state (+38.5 ps)
and the cost selection's minimum registers (+30.5 ps). The SAD reduction, the worst class of release 1.1, was no
longer among the 20 worst endpoints.


2. The pins moved
-----------------

The drop-in check (``make check-lef``) failed on this layout's abstract with 376 differences. Size, layers and pin
names were unchanged, but 376 signal pins stood elsewhere along their edges (``apb_clk``, for one, at x = 150.624 um
in place of 149.568 um). The floorplan
placed the pins inside the regions of the specification, section 8, and the pin placer chose each position within
its region from the new netlist, so a new synthesis moved them. Commit 9c9bb59 places every signal pin at release
1.1's position from a pin table that ``scripts/pin_table.tcl`` writes from release 1.1's abstract. The layout of run
R26 was built with it.

Not run on this layout: sign-off and the own checks, since the pins made it unusable as a drop-in.
