Balsa-ME run records
====================

Each row below is a run that decided something. Placement figures are at the SS corner with 5% derates, 10% on the
typical-only SRAM views, ideal clocks and wire estimates, so hold before the clock tree says little. Figures that rest on
the SRAM models are estimates. A dash marks a figure that the stage does not give.

=====  ===============  ===========================  =========  ======  =======  ========  ==========  =====  ============
Run    Commit           Stage reached                WNS (ps)   TNS     Hold     Overflow  DRC count   Cells  Area (um2)
=====  ===============  ===========================  =========  ======  =======  ========  ==========  =====  ============
R1     97f2e23          Synthesis                    -          -       -        -         -           33343  16,525 with
                                                                                                              macros
R2     97f2e23          Detailed placement           +34.7      0       +36.3    -         -           35538  5,807 cells
R3     3149197          Detailed placement (CI)      +33.1      0       +30.4    -         -           35292  5,798 cells
R4     a67db4e          Bench, 11 runs               -          -       -        -         -           -      -
R5     5f43aef          Routed, fill, GDS            +38.6      0       +8.0     0         0           38324  6,081 cells
R6     adb4650          Whole sign-off (R5 layout)   +43.3      0       +6.5     0         79          38324  6,081 cells
R7     9cc84b5          Whole sign-off               +42.6      0       -6.4     0         0           38205  6,042 cells
R8     a66fcae          Clean rebuild, sign-off      +35.4      0       +9.1     0         0           38553  6,087 cells
R9     ad71e12          Recorded sign-off (R8 lay.)  +35.4      0       +9.1     0         0           38553  6,087 cells
R10    9a66be6          make signoff, clean clone    +35.4      0       +9.1     0         0           38553  6,087 cells
R11    ba70dd4          Clock gating, routed         +25.7      0       +9.6     0         0           37777  6,103 cells
R12    f06f2ba          Bench, 12 runs               -          -       -        -         -           -      -
R13    d17cf22,9cc84b5  Routed, timing correlation   +35.0      0       +9.0     0         0           38553  6,087 cells
R14    0e9316d          ECO stage, hold margin 12    +35.4      0       +12.1    0         0           38574  6,089 cells
R15    d17cf22          Hand-off views read back     +29.7      0       +9.0     0         0           38553  6,087 cells
R16    6898ac6 + 0.50   Routed; slack, IR sign-off   +84.3      0       +9.7     0         0           39247  6,138 cells
R17    4f236ba          Recorded sign-off, locked    +41.9      0       +6.4     0         0           38359  6,154 cells
R18    b9a8081          make signoff, clean clone    +41.9      0       +6.4     0         0           38359  6,154 cells
R19    97f9b6d (v1.0)   make signoff, release        +41.9      0       +6.4     0         0           38359  6,154 cells
R20    97f9b6d (v1.0)   Release run (--release)      +41.9      0       +6.4     0         0           38359  6,154 cells
R21    6cad012          Bench, test change on 1.0    -          -       -        -         -           -      -
                        and on the patched RTL
R22    22e4c59          Functional ECO, recorded     +47.4      0       +6.4     0         0           38384  6,157 cells
                        sign-off (release 1.1)
R23    22e4c59          Release run of the ECO       +47.4      0       +6.4     0         0           38384  6,157 cells
R24    22e4c59          make signoff, both releases  +47.4      0       +6.4     0         0           38384  6,157 cells
R25    2b47062          Routed at 800 ps, own pins   +28.7      0       +4.7     0         0           39073  6,196 cells
R26    9c9bb59,a89ed24  Routed at 800 ps, pins of    +20.8      0       +7.0     0         0           39106  6,178 cells
                        release 1.1
R27    a89ed24          Sign-off of R26; IR drop of  +21.6      0       +7.0     0         0           39106  6,178 cells
                        the queue grids
R28    7f0e0dc          Recorded sign-off, both      +38.9      0       +5.5     0         0           38714  6,161 cells
                        grades (release 2.0)
R29    7f0e0dc          Release runs, both grades    +38.9      0       +5.5     0         0           38714  6,161 cells
R30    22e4c59          Release 1.1 rebuilt from     +47.4      0       +6.4     0         0           38384  6,157 cells
                        its commit
R31    202dc3f (v2.0)   make signoff, clean clone,   +38.9      0       +5.5     0         0           38714  6,161 cells
                        both grades
R32    202dc3f,151f5bc  Release 2.0 rebuilt, final   +38.9      0       +5.5     0         0           38714  6,161 cells
                        DEF equal at both commits
R33    151f5bc + 0.55   Compact: placement and       +57.2      0       -        0 to 6    -           37662  6,059 cells
                        global route, 5 settings
R34    151f5bc          Compact: routed, whole       +74.9      0       +7.0     0         0           38474  6,141 cells
                        sign-off (IR over)
R35    151f5bc + grids  Compact: M5 grids, power     +56.4      0       +7.1     0         0           39089  6,198 cells
                        and IR drop
R36    f7857ec          Compact: recorded sign-off   +65.6      0       +8.6     0         0           39014  6,191 cells
                        (release 2.1)
R37    88bba3a          Compact: release run         +65.6      0       +8.6     0         0           39014  6,191 cells
R38    57e87bc (v2.1)   make signoff, clean clone,   +65.6      0       +8.6     0         0           39014  6,191 cells
                        three configurations
R39    5ba74b2          Drop estimates of the ECO    -          -       -        -         -           38714  6,161 cells
                        plan, IR check only
R40    caeb6b0          Power-grid ECO: first build  +38.9      0       +6.2     0         0           38714  6,161 cells
                        and whole sign-off
R41    ad17f56          Power-grid ECO: recorded     +38.9      0       +6.2     0         0           38714  6,161 cells
                        sign-off, both grades
R42    12c1124 (v2.2)   Power-grid ECO: release      +38.9      0       +6.2     0         0           38714  6,161 cells
                        runs, both grades
R43    a721093          make signoff, clean clone,   +38.9      0       +6.2     0         0           38714  6,161 cells
                        five configurations
R44    afe1740          Release 2.1's layout read    -23.7      -1346   +8.6     -         -           39014  6,191 cells
                        at 800 ps
R45    deeee9a          Compact at 800 ps: global    +31.4      0       +8.2     0         0           38881  6,180 cells
                        routes, routed layout
R46    047d033          Compact at 800 ps: recorded  +35.8      0       +8.2     0         0           38881  6,180 cells
                        sign-off
R47    111ae0a (v2.3)   Compact at 800 ps: release   +35.8      0       +8.2     0         0           38881  6,180 cells
                        run
R48    fdb4626          make signoff, clean clone,   +35.8      0       +8.2     0         0           38881  6,180 cells
                        six configurations
R49    d32fa53          Four layouts rebuilt from a  -          -       -        0         0           -      -
                        clean clone, congestion
                        reports kept
R50    a1650a4          Document check: 3 faults at  -          -       -        -         -           -      -
                        6ea3aa6, none at the head
R51    6723c81          Repair tests: 4 runs fail    -          -       -        -         -           -      -
                        before the repair, pass
                        after it
R52    d2ab49b          Repaired RTL, four layouts,  +43.8      0       +8.0     0         0           39123  6,198 cells
                        recorded sign-off of three
R53    75ea671          Release 2.4: four layouts,   +24.4      0       +7.7     0         0           39125  6,193 cells
                        recorded sign-off of six
R54    fb30128          make signoff, release 2.4,   +24.4      0       +7.7     0         0           39125  6,193 cells
                        two clean clones
R55    9e7fb32          Repair test: earlier_block   -          -       -        -         -           -      -
                        fails on release 2.4's RTL,
                        passes on the mend
R56    734b3b9,ec9b8e6  Release 2.5: four layouts,   +35.2      0       +7.5     0         0           39700  6,254 cells
                        recorded sign-off of six
R57    7f9ebc8          make signoff, release 2.5,   +35.2      0       +7.5     0         0           39700  6,254 cells
                        one clean clone
=====  ===============  ===========================  =========  ======  =======  ========  ==========  =====  ============

The power-grid ECO's runs add the frozen check's figures against release 2.0's final layout and the drop on each rail
at each grade. Release 2.0's row gives the drop before the ECO.

=====  ==========================  ===============  ========  =========  =========  =========  =========
Run    Layout                      Cells added,     Nets      VDD fast   VSS fast   VDD std.   VSS std.
                                   removed,         rerouted
                                   resized, moved
=====  ==========================  ===============  ========  =========  =========  =========  =========
R28    Release 2.0                 -                -         2.86%      2.00%      2.58%      1.80%
R39    Estimate, no reroute        -                -         1.79%      1.83%      1.61%      1.64%
R40    First build                 0, 0, 0, 0       118       1.79%      1.83%      1.61%      1.65%
R41    Recorded sign-off           0, 0, 0, 0       118       1.79%      1.83%      1.61%      1.65%
R42    Release runs                0, 0, 0, 0       118       1.79%      1.83%      1.61%      1.65%
R53    Release 2.4, recorded       0, 0, 0, 0       67        1.77%      1.84%      1.59%      1.66%
R56    Release 2.5, recorded       0, 0, 0, 0       69        1.71%      1.74%      1.55%      1.57%
=====  ==========================  ===============  ========  =========  =========  =========  =========

From R5 on, WNS is routed and extracted at SS and hold is the worse of SS and FF, both from the layout flow; overflow is
the global route's over the die and the network band, and the DRC count is the router's. For R6 to R10 every figure is
the sign-off command's, from its own extraction, and the DRC count is the deck's on its sampled windows.

The records of the runs follow in r1_first_synthesis.rst, r2_placed.rst, r3_ci_placed.rst, r4_bench_apb_reset.rst,
r5_first_routed.rst, r6_first_signoff.rst, r7_second_signoff.rst, r8_third_signoff.rst, r9_recorded_signoff.rst,
r10_make_signoff.rst, r11_clock_gating.rst, r12_bench_weaknesses.rst, r13_correlation.rst, r14_eco.rst, r15_views.rst,
r16_placement_density.rst, r17_recorded_signoff.rst, r18_make_signoff.rst, r19_release_make_signoff.rst,
r20_release.rst, r21_edge_transfer_test.rst, r22_eco.rst, r23_eco_release.rst and r24_make_signoff.rst, and for release
2.0 in r25_fast_first_layout.rst, r26_fast_release_pins.rst, r27_queue_grid.rst, r28_fast_recorded_signoff.rst,
r29_release.rst, r30_release_1.1_rebuild.rst and r31_make_signoff.rst, and for release 2.1 in r32_release_2.0_equal.rst,
r33_compact_placement.rst, r34_compact_first_signoff.rst, r35_compact_grid.rst, r36_compact_recorded_signoff.rst,
r37_compact_release.rst and r38_make_signoff.rst, and for release 2.2 in r39_grid_estimates.rst,
r40_grid_first_build.rst and r41_grid_recorded_signoff.rst, r42_grid_release.rst and r43_make_signoff.rst, and for
release 2.3 in r44_compact_reading.rst, r45_compact_fast_layout.rst, r46_compact_fast_recorded_signoff.rst,
r47_compact_fast_release.rst and r48_make_signoff.rst, and for the network band's congestion reports of every release in
r49_congestion_reports.rst, and for the document check in r50_document_check.rst, and for the RTL repair in
r51_repair_tests.rst and r52_repaired_layouts.rst, and for release 2.4 in r53_release_2.4_layouts.rst and
r54_make_signoff.rst, and for the mended stall rule in r55_earlier_block_test.rst, and for release 2.5 in
r56_release_2.5_layouts.rst and r57_make_signoff.rst. From R25 to R32, WNS is at the fast grade's 800 ps, and the
standard grade's slack is 89 ps more. The compact derivative's runs (R33 on) are at 889 ps, and R33's WNS is after the
clock tree. Release 2.2's runs (R39 on) are at the fast grade's 800 ps, with the standard grade's slack 89 ps more, and
their overflow is that of a global route of the finished layout. Release 2.3's runs (R44 on) are at 800 ps; R44 times
release 2.1's routed layout at that period. R52's row gives the compact derivative at the fast grade, at 800 ps, and its
record the other layouts. R53's, R54's, R56's and R57's rows give the full-size macro at 800 ps, and their records the
other layouts. R49's overflow is that of the four layouts' committed congestion reports, and its DRC count that of three
further DRC draws on release 2.3. From R13 on, the flow's routed figures come from the sign-off extraction, one mode at
one corner a session, and agree with the sign-off command's within 0.5 ps (R13). runs/signoff.csv is written by the
sign-off command's ``--record`` option (run R17), not by hand. The ECO of release 1.1 (R22) is built from release 1.0's
routed database. Its report is r22_eco_report.txt, written by eco/write_report.py, and its routed layout routed_eco.png.
