R16 Placement density
=====================

Global placement ran at a target density of 0.60, which packed the logic into the centre of the core below the bank
row (runs/routed.png of R8). Static IR drop on VDD read 2.63% against the specification's 3%. The IR drop map and the
slack report of run R9 were read first, to see whether either limit came from the packed region.

IR drop. The worst VDD drop of R9 lies at the supply pins of the two queue macros in the centre gap (18.4 mV at
(138.7, 89.8) um), and the next worst points lie along the core's top edge in the centre gap, among the clock leaf
buffers and the window skid buffer. In the packed array band the worst drop of each 20 um square is 1.0% to 1.7%.
The drop is set by the queue macros' estimated 1.0 mW each and the centre gap, not by the cell density, so no change
of the strap pitch over the array band was tried.

Timing. The worst setup path at SS is the window stream's input (``win_valid`` to the skid buffer, +35.4 ps). The next
ones are the array's own: ``window_q`` and ``block_q`` of sad group 2 and 1 to the difference registers of their
columns (+39.9 ps and +44.9 ps), seven full adders deep, inside the packed region.

Because the worst internal paths lie in the packed region, one change was judged: density 0.50 in place of 0.60,
every other setting and the netlist unchanged (commit 6898ac6 with the one setting changed, built from synthesis to
GDS on 4 threads in its own build folder). Its figures against those of the R8/R9 layout follow.

==========================================  =====================  =====================
Figure                                      Density 0.60 (R9)      Density 0.50
==========================================  =====================  =====================
Setup WNS at SS, global route (flow)        +32.2 ps               +81.3 ps
Setup WNS at SS, routed (flow)              +29.7 ps               +88.0 ps
Setup WNS at SS (sign-off, func)            +35.4 ps               +84.3 ps
Setup WNS at FF (sign-off, func)            +200.5 ps              +222.0 ps
Hold at SS / TT / FF (sign-off)             +26.7 / +15.5 / +9.1   +27.8 / +17.4 / +9.7
Network-band overflow, M2 to M7             0                      0
Network-band usage, busiest layer (M4)      18.5%                  21.0%
IR drop VDD / VSS (sign-off)                2.63% / 1.80%          2.57% / 1.94%
Worst VDD drop in the array band            1.67%                  1.49%
Routed cells / cell area                    38,553 / 6,086.7 um2   39,247 / 6,138.1 um2
Router and antenna violations               0 / 0                  0 / 0
==========================================  =====================  =====================

The sign-off figures of the 0.50 layout come from ``signoff run --only slack,ir,electrical`` (electrical passed 13 of
13, slack 36 of 36, ir 2 of 2, 9 minutes on 4 cores). The worst VDD point did not move (the queue macros), and the
VSS drop rose by 0.14 points, at the window skid buffer, still far inside 3%. The 0.50 layout spreads the array over
about a third more of the core's width, and the flow's repair added 694 cells, most of them buffers on the longer nets.
With more room the worst array paths lost their place among the worst five of the clock group, and the worst path at
SS is again the window stream's input, at +84.3 ps.

Density 0.50 was kept (flow/settings/place.tcl). The clock gating of run R11 later changed the netlist, and the
comparison was repeated there with the flow's timing of that time (its own extraction, before run R13): routed setup
WNS at SS +25.7 ps at 0.60 (R11's layout) against +30.9 ps at 0.50, hold at FF +9.6 ps against +9.2 ps. The gain is
smaller on that netlist, whose worst paths moved to the column reduction trees and the window writer, and sign-off
read +41.9 ps on it (run R17). Not checked on the 0.50 layout in this run: DRC, LVS, clocks, power
and the bench on the netlist; the next whole sign-off run checks them on the layout of the head.
