R26 Fast grade on the pins of release 1.1
=========================================

The layout was rebuilt from the floorplan on at commit 9c9bb59, with every signal pin at its release 1.1 position,
by ``make handoff pictures`` at 8 threads. The drop-in check passed:

.. code-block:: text

   compare-lef: PASS balsa_me equal to tests/cases/release_1.1/balsa_me.lef in size 241.38 by 160.92 um, class,
   foreign, origin, symmetry and 455 pins (475 shapes); obstructions not compared


1. Timing
---------

The fixed pins cost setup slack in the early stages and less once routed. All figures are in ps, at 800 ps.

=====================================  ==============  ==============
Stage                                  R25 (own pins)  R26 (pins of
                                                       release 1.1)
=====================================  ==============  ==============
Clock tree built, setup at SS          +32.2           +2.2
Global route, setup at SS              +18.5           +11.8
Global route, hold at FF               +9.2            +9.7
Routed, setup at SS                    +28.7           +20.8
Routed, hold at FF                     +4.7            +2.4
Cells, routed                          39,073          39,105
=====================================  ==============  ==============

No layer overflowed at global route, and detailed routing ended clean.


2. Hold margin
--------------

The routed ECO kept 2 ps of hold, and the worst hold endpoint at FF held +2.4 ps, ``scan_in[11]`` into the first
stage of the APB reset synchronizer in shift mode. A parent that times the block flat reads hold inside a block up
to about 6 ps worse than the block alone, so 2.4 ps could become a miss at the top. Commit a89ed24 raised the ECO's
hold margin to 6 ps, and the ECO stage was run again on the same routed database:

.. code-block:: text

   View         Setup before  Setup after  Hold before   Hold after
   shift-fast          590.0        590.0          2.4          7.0
   func-fast           150.8        150.8          2.4          7.0
   shift-slow          468.7        468.7         12.7         22.2
   func-slow            20.8         20.8         12.7         22.2

   shift-fast added    hold6842   BUFx2_ASAP7_75t_L   hold  u_apb_reset.first_stage$_DFF_P_/SI   2.4   18.3

One buffer was added and the setup slack did not move. Run R27 signs off that layout.
