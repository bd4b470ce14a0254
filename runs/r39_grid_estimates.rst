R39 Drop estimates for the power-grid ECO
=========================================

Before the ECO was built, the drop of candidate supply shapes was estimated on copies of release 2.0's final
database (final DEF sha256 8380767a…, as in run R28), with ``signoff run --only ir`` at 4 jobs on configurations that
differed from the release ones only in the DEF. Signal wires were left as they were, so the shapes overlap some of
them. The drop check reads only the supply nets and the cells' power, which does not change. The first four rows were
drawn by a scratch script, not kept in the repository, that copied the existing VDD strap at x = 137.97 um or VSS
strap at x = 138.68 um to other places over the stack and VSS strap at x = 154.17 or 121.77 um to the hot rows. The
last two rows are the ECO script's own estimate step (``STEP=estimate``) as committed in 5ba74b2, whose places are
those of specification section 15.3.

=========================================================================  ==========  ==========  ================
Supply shapes added to release 2.0                                         VDD drop    VSS drop    Worst VDD node
=========================================================================  ==========  ==========  ================
None (run R28)                                                             2.86%       2.00%       Queue macro 1
A: 3 VDD straps and 1 VSS strap over the stack, no chains to M8            2.44%       2.00%       Queue macro 1
B: A and 4 VSS straps on the two hot rows                                  2.44%       1.85%       Queue macro 1
E: B and the three VDD M8 straps widened to 3 um between the M9 straps     2.16%       1.85%       Queue macro 1
D: B with the stack straps' via chains to M8                               1.79%       1.84%       Cells (152.6,
                                                                                                   47.8)
Estimate step of the ECO script, fast grade                                1.79%       1.83%       Cells (152.6,
                                                                                                   47.8)
Estimate step of the ECO script, standard grade                            1.61%       1.64%       As above
=========================================================================  ==========  ==========  ================

Straps over the stack alone lowered the VDD drop by only 2.9 mV. Their current reached M8 only through the M6 straps
and the one old strap with its chain, and widening the M8 straps did less than the chains. With chains to M8 at every
crossing of an M8 strap of the net, the queue macros' pins read 1.70% on VDD and 1.30% on VSS, and the worst nodes
are a clock buffer at (152.60, 47.79) on VDD and a register of the window writer at (101.33, 75.06) on VSS, neither
touched by the ECO. The ECO therefore takes the chains and the hot rows' straps, and not the widened M8.

These figures are estimates for the plan. The ECO's own drop is the sign-off of its routed layout.
