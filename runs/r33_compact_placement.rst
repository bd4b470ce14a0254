R33 Compact derivative at placement and global route
====================================================

The derivative's outline of the specification, section 14.2, was built through the global route with
``make VARIANT=compact global_route`` at 6 threads, from the floorplan settings of commit 151f5bc and the settings
changes listed below. Each run took about 30 s. The floorplan stage gave the outline's starting utilization:

.. code-block:: text

   Outline: cells 5624.1 um2, macros 11704.0 um2, core 199.96 x 132.84 um, die 203.20 x 135.00 um, utilization 65.23%

The first global route after the clock tree had no overflow in every run, and the route after repair on its wires
overflowed in the network band in four of the five. The table gives each run, with the slack at SS after the clock
tree (889 ps).

==========================================  =========  ===========  ===================================================
Settings                                    WNS, CTS   Overflow     Overflowing gcell edges
==========================================  =========  ===========  ===================================================
Density 0.60, channels 8 um                 +35.0 ps   2 (M2, M6)   (83.2, 38.8), (88.9, 46.7)
Density 0.55, channels 8 um                 +57.2 ps   2 (M2, M6)   (104.9, 38.8), (126.5, 42.8)
Density 0.50, channels 8 um                 +13.7 ps   4 (M4)       (83.2, 38.8), (121.4, 43.9), (110.6, 45.0),
                                                                    (110.6, 49.6)
Density 0.55, channels 6 um                 +52.4 ps   6 (M4)       four at y = 38.2 to 39.3 um, x = 94 to 116 um
Density 0.55, channels 8 um, M2 to M5       +57.2 ps   0            none
adjustment 0.20
==========================================  =========  ===========  ===================================================

Every overflowing edge was horizontal and lay in the network band under the centre gap, at most one track over. The
router's congestion file names the nets across them: the bits of ``u_align_net.aligned_row``, which fan out to all 16
columns, the block rows of ``u_block_queue`` to the column groups' ``block_q`` registers, and the write data of the
banks. The aligned-row registers sit at x = 78 to 140 um and y = 29 to 47 um (median y = 39 um), where the edges lie.
In release 2.0 they spread over y = 53 to 72 um in a band that was 38 um wider. The clock trunk's end stands there too
(106.4, 43.6 um), but no clock net crossed an overflowing edge.

A lower density spread the cells but moved the overflow and cost setup. Narrower channels widened the gap but crowded
the band under it. The router's usage over the die was at most 33% on any layer (M4), so the layers' capacity is
not short, only the local demand at the aligned row's fan-out. The derivative therefore keeps density 0.55 and 8 um
channels, and its global route reserves 20% of M2 to M5 for the detailed router in place of 25%. The detailed router
then finished without violations (run R34).
