R35 Denser M5 straps over the compact derivative
================================================

Two grids were built side by side in two clones of commit 151f5bc, each through the hand-off views at 6 threads, and
timed with ``signoff run --only power,ir`` at 4 jobs. Only the M5 straps changed. Pitches are of a VDD and VSS pair.

=====================  =================  =========================  =========  =========  =========  ===========
M5 pitch, offset       Straps across the  Global route               VDD drop   VSS drop   Power      Routed WNS
                       queue macros                                                                   at SS
=====================  =================  =========================  =========  =========  =========  ===========
10.8 um, 1.35 (R34)    1 VDD, 1 VSS       no overflow                2.90%      3.26%      46.93 mW   +72.8 ps
5.4 um, 4.05           1 VDD, 2 VSS       1 edge over, (124.3,       -          -          -          -
                                          44.5) um, stage stopped
3.6 um, 1.35           2 VDD, 3 VSS       no overflow                1.56%      1.15%      46.77 mW   +56.4 ps
=====================  =================  =========================  =========  =========  =========  ===========

At 3.6 um the worst nodes are still the queue macros' pins (0.689 V on VDD, 8.0 mV on VSS), with 1.44 points of
the limit left on VDD. The straps take 6.7% of M5, and the router finished without violations. The 5.4 um grid moved
the placement, and its global route overflowed by one track in the band. The derivative takes the 3.6 um grid
(commit 33c78f5), whose rebuild in the main tree gave the same final DEF as the clone's.

The rebuilt layout's first recorded sign-off then failed only the port-buffer check (run R36).
