R5 First routed layout and GDS
==============================

Commit 5f43aef took the design from the placed database through scan stitching, the clock tree, global and detailed
routing, fill, the final DEF and netlist, the merged GDS and the hand-off views (abstract LEF, SS and FF Liberty,
SPEF, the SDC of each mode). Every figure below is from that run on 8 threads; timing rests on the typical-only SRAM
views and is an estimate.

Scan stitching
--------------

The 8,019 scan flip-flops were stitched after global placement into 11 chains of 722 on ``clk`` and one of 77 on
``apb_clk``. Each chain runs north and back south through its own stripe of the core, so both ends lie near the scan
pins, and none ends on a synchronizer's first stage. The chains are traced back from the database into
``build/flow/final/scan_chains.txt``. The placed netlist stays equivalent to the RTL with ``scan_en`` at 0.

Faults found and their fixes
----------------------------

The first detailed route stopped at once (DRT-0073): none of the 2,552 SRAM pins had an access point. The bank row's
bottom at 75.57 um put the banks' M4 pins between M4 tracks. The floorplan now takes the row count (588) that puts
them on tracks, and stacks the upper queue macro where its pins meet the tracks too. A 0.032 um gap that this left
between the two queue macros broke M4 spacing once; they now stand 0.1 um or more apart.

The first global route overflowed by 27 tracks, nearly all on M6 over the bank row, where M6 is the only horizontal
layer. Global placement had put bank 0's registers in pair 1's channel and bank 3's in pair 2's, so their write data
crossed the banks. With each pair's registers held to its own channel during global placement, one track remained over
at an M5-to-M8 via stack of the top M8 strap, which registers in the channel's top rows fed. Keeping the registers 3 um
below the bank row's top removed it. Lower layer adjustments, more congestion rounds and other seeds had left the same
edge over.

The trunk's non-default rule of double width was written as taper along its whole length (184 um), since the kit's
width table for M6 and M7 has no width between 0.032 and 0.16 um. The trunk now uses 0.16 um with 0.144 um spacing,
and all four trunk nets route on M6 and M7 alone.

Routed and extracted, ``scan_in[11]`` reached chain 11's first flip-flop by the bare port wire and missed hold at FF by
3.2 ps. Every scan input now has a buffer at its pin.

Results
-------

The table gives the flow's own figures at each stage in ps, with both corners loaded and the scan enable free. Clock
figures are over all 7,954 sinks of ``clk``, SRAM clock pins included, midway between early and late arrival.

======================  ========  =======  ========  =======  ============  ===========
Stage                   SS setup  SS hold  FF setup  FF hold  Insertion SS  Skew SS, FF
======================  ========  =======  ========  =======  ============  ===========
Tree built              +30.0     -2.7     +209.7    -19.6    274.1         18.1, 20.0
Tree, repaired          +20.1     +27.8    +190.4    +10.0    274.1         18.1, 20.0
Global route            +18.1     +17.4    +184.0    -1.9     295.9         22.5, 20.6
Global route, repaired  +29.2     +28.6    +191.5    +10.2    295.9         23.1, 22.0
Routed, extracted       +38.6     +29.0    +201.9    +8.0     264.3         20.8, 16.8
======================  ========  =======  ========  =======  ============  ===========

TNS was 0 at every stage after repair. The SRAM clock pins arrive within the registers' range at both corners
(254.6 to 261.3 ps at SS, against 243.5 to 264.3 ps). The routed layout has 38,324 cells (6,080.8 um2, SLVT 7.2%),
utilization 47.04% with the macros, no global-route overflow on any layer (the network band's report stands
beside this record), and no violation after detailed routing. ASAP7's technology LEF states no
antenna rules, so the antenna check finds nothing and no repair was needed.

Sign-off's ``slack``, ``electrical``, ``clocks`` and ``routing`` checks passed on the final DEF with its own extraction
(``signoff run --only routing,antenna,slack,clocks,electrical``; antenna is not applicable on ASAP7). In ``func`` setup
was +43.3 ps and hold +28.5 ps at SS, setup +204.3 ps and hold +6.5 ps at FF, and ``shift`` held hold to the same
figures. Its clock figures were an insertion delay of 230 ps, skew 19.4 ps, port-register skew 9.5 ps and clock-pin slew
35.9 ps, and the router's checker found no marker, open or short.

Not run or open
---------------

The whole sign-off run, with DRC, LVS, power and IR drop, has not been made on this layout, and the GDS has not been
through the decks. The clock trunk's own delay, to the output of its last buffer, is 111 ps at SS against the plan's
budget of 100 ps, inside an insertion delay that has 86 ps to spare.
