R52 Layouts of the repaired RTL
===============================

The RTL of commit 5d8677b (run R51) was synthesized once and laid out for all four products with the settings of
their releases, unchanged: the full-size macro of release 2.0 at 800 ps, the compact derivative of release 2.1 at
889 ps, the compact derivative of release 2.3 at 800 ps, and release 2.2's power-grid ECO on the new full-size
layout. Each layout met timing at its first placement and routed without overflow, and the timing ECO stage found
nothing to repair. Synthesis gave 32,840 cells (8,024 registers), against 32,914 for the RTL of release 2.0, and
placed the latest path of its estimate on ``win_ready``, from the reset synchronizer's second stage, at 18 ps short
of 800 ps, which the layouts met.

The routed layouts are pictured in routed_r52_full.png, routed_r52_compact.png and routed_r52_compact_fast.png.
The table gives the flow's routed figures (SS for setup, SS and FF for hold, in ps) and the final DEF of each
layout.

=====================  ======  ===============  ============  ==========  ======  ========  ====================
Product                Period  Setup at SS      Hold SS, FF   Band         Cells  Area      Final DEF SHA-256
                                                              overflow            (um2)
=====================  ======  ===============  ============  ==========  ======  ========  ====================
Full-size (2.0)        800 ps  +38.1            +16.2, +6.2   0           39,119  6,196.2   990cd617518ebcfc5533
Compact (2.1)          889 ps  +66.8            +19.7, +8.1   0           39,219  6,193.6   4a0f39847025294ca69e
Compact, fast (2.3)    800 ps  +33.1            +18.7, +7.9   0           39,123  6,198.1   2f24a2e6d947147f11a7
Power-grid ECO (2.2)   800 ps  +38.0            +16.0, +6.0   0           39,119  6,196.2   67e781717f0fd3c9730c
=====================  ======  ===============  ============  ==========  ======  ========  ====================

Sign-off
--------

Three configurations were signed off whole with ``--record`` at commit d2ab49b, three at a time, at 8, 6 and 4
jobs: the full-size layout at the fast grade, and both compact derivatives. Their ``runs/signoff.csv`` rows are those
runs' figures.

.. code-block:: text

   SIGNOFF PASS balsa_me_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS balsa_me_compact_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS balsa_me_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ======================  ======================  ======================
Figure                                     Full-size, 800 ps       Compact, 889 ps         Compact, fast, 800 ps
=========================================  ======================  ======================  ======================
Setup at SS                                +38.4 ps                +70.0 ps                +43.8 ps
Hold at SS, TT, FF                         +16.0, +11.6, +6.2 ps   +19.7, +12.5, +8.2 ps     +18.7, +12.3, +8.0 ps
Clock mean at SS, skew, port registers     261.9, 28.3, 11.1 ps    243.2, 27.6, 17.3 ps      245.4, 18.2, 4.7 ps
IR drop VDD, VSS                           2.86%, 2.19%            1.56%, 1.15%             1.73%, 1.27%
Power at TT                                51.86 mW                46.62 mW                51.90 mW
Mutants, all and control                   27 of 30, 19 of 20      27 of 30, 19 of 20      27 of 30, 19 of 20
=========================================  ======================  ======================  ======================

The goals of release 2.3's configuration pass: drop 1.73% against 2.0%, hold 8.0 ps against 6 ps, die 27,432 um2.
The mutants' survivors are 11, 15, 30 and 93 in each run, with the four repair tests among the runs
(runs/mutants.rst). The full-size layout's standard grade, both grades of release 2.2's ECO and ``make signoff`` on a
clean clone were not run: the first run of the standard grade was stopped after 68 min, once the view read-back below
had failed, so that the other runs and CI had the machine.

Own checks
----------

``make VARIANT=NAME own-checks`` passed on both compact derivatives: floorplan and scan targets, SLVT (1.5% of the
final cells at the fast grade), four-state, scan shift, the clock report at SS and FF, view read-back, clock gating,
the bound assertions in all sixteen runs, the network band's congestion (0 overflow on M2 to M7), the pin order
against release 2.0, and for release 2.3's layout the LEF against release 2.1's (equal in size and all 455 pins). On
the full-size layout every own check passed but the view read-back: SLVT 1.8% of the final cells, the LEF equal to
release 1.1's, 0 band overflow. Release 2.2's ECO on it was built, with 0 band overflow, and its own checks were
not run.

View read-back of the full-size layout
--------------------------------------

The project's view read-back (``make check-views``) fails on the full-size layout by 0.1 ps:

.. code-block:: text

   check-views: FAIL fast setup: port scan_in[10] has slack 493.2 ps from the model, 496.2 ps routed with a
                credit of 0.0 ps, -3.0 ps apart
   check-views: FAIL fast hold: port scan_in[10] has slack 33.9 ps from the model, 30.8 ps routed with a credit
                of 0.0 ps, 3.1 ps apart

The check holds each port's slack from the Liberty model to its routed slack within 3 ps. The routed hold path of
``scan_in[10]`` at FF starts on a port wire of 8.5 fF, because the post-clock-tree repair replaced the port buffer
that the scan stitching had put at the pin with an inverter pair (``rebuffer2002``) 48 um from it. The model puts
only its pin capacitance on the parent's driver in place of that wire, so its hold slack reads 3.1 ps better than the
routed one. The same repair leaves port wires of 40 to 80 um on some scan and window inputs in every layout, and the
compact derivatives' gaps stay within 3 ps. The cure is in the flow, which must keep a buffer at every input pin
through the later repairs, and it changes every layout. It was not made in this run, so the full-size layout, and
release 2.2's ECO on it, fail this own check.
