R45 Compact derivative at the fast grade: layout
================================================

The first layout of ``VARIANT=compact_fast`` was built at commit 3a26063 with ``make VARIANT=compact_fast
global_route`` (6 threads): the compact derivative's settings at 800 ps, with the hold repairs keeping 30 ps of setup
slack where they place a buffer (specification section 16.4). After the tree the placement's estimate gave +32.9 ps of
setup at SS and +9.4 ps of hold at FF, and every skid endpoint was more than 20 ps clear. The first global route then
stopped on one overflowing edge:

.. code-block:: text

   M6         594450     144403   24.29%              1      at most 1
   Horizontal overflow 1 at (110.58, 49.59) to (111.15, 50.16)
   comment: capacity:11 usage:11 congestion:1

The edge lies at the south-west corner of queue macro 1 (x = 110.342 um, y = 49.92 um). Eight of the eleven nets on
it are the bank read select's AND-OR stages, which take banks 0 and 1 at x = 58 to 71 um and banks 2 and 3 at x = 127
to 139 um, along the top of the network band. The macro blocks M2 and M4 above y = 49.92 um, so in the gcell row that
straddles its edge only M6 carries them east. Three global routes from the tree's database were read before any
change was committed. Each ran the committed global-route stage in a scratch worktree with one line of the route
settings changed, started by a shell script that is not kept in the repository. The last row is the setting that
was then committed and rebuilt through make.

==========================================  ===========================  ===========================  ===========
Route reservation                           First route                  Route after repair           Setup, GR
==========================================  ===========================  ===========================  ===========
M2 to M5 20%, M6 and M7 10% (attempt 1)     1 edge, M6, (110.6, 49.6)    not reached                  -
M6 and M7 5%                                1 edge, the same capacity    not reached                  -
M2 to M5 15%                                0                            1 edge, (112.3, 38.2)        -
M4 10%, M2, M3 and M5 20%, M6 and M7 10%    0                            0                            +15.6 ps
==========================================  ===========================  ===========================  ===========

A smaller reserve on M6 left the edge's capacity at 11, so the edge is set by the macro's corner, not by the
reservation. Less reserve on all of M2 to M5 moved the overflow into the band after the repair, as in run R33. M4
alone at 10% lets the horizontal demand stay below the macro's edge, and both routes are clean. The variant takes
that setting (commit deeee9a), and the layout was rebuilt from the floorplan with ``make VARIANT=compact_fast handoff
pictures`` in under 5 minutes. The detailed router and the ECO stage then reported:

.. code-block:: text

   router_violations 0
   antenna_violations 0
   func  slow setup_wns_ps     31.4  setup_tns_ps        0.0  hold_wns_ps     21.6  hold_tns_ps        0.0  electrical 0
   func  fast setup_wns_ps    160.7  setup_tns_ps        0.0  hold_wns_ps      8.2  hold_tns_ps        0.0  electrical 0
   No setup, hold, slew, capacitance or fanout miss in any view: nothing was changed

``make VARIANT=compact_fast reading`` read the layout at each stage. The table sets it beside release 2.1 read at
800 ps (run R44).

==============================================  ======================  ======================
Figure                                          Release 2.1 at 800 ps   Release 2.3 layout
==============================================  ======================  ======================
Setup at SS, worst, routed and extracted        -23.7 ps                +31.4 ps
Setup at SS after the tree, global route        -                       +32.9, +15.6 ps
``skid_data`` worst, hold buffers on its paths  -23.7 ps, 76.6 ps       +50.5 ps, 21.6 ps
``out_data`` worst, hold buffers on its paths   -22.0 ps, 52.0 ps       +38.4 ps, 14.5 ps
Cost select's minimum gate                      -9.6 ps                 +42.0 ps
Hold at FF, routed                              +8.6 ps                 +8.2 ps
Cells routed, SLVT of the final netlist         39,014, 1.1%            38,881, 1.5%
Clock at SS: insertion, skew, mean (flow)       258.4, 31.6, 248.0 ps   260.7, 21.9, 248.2 ps
Band overflow, both global routes               0 (at 889 ps)           0
==============================================  ======================  ======================

The worst setup endpoint is now ``u_search_ctl.supply_never_q`` (+31.4 ps), and the worst hold at FF is
``u_apb_bridge.response_data`` (+8.2 ps). The final DEF's SHA-256 begins 90c099a1. The routed picture is
routed_compact_fast.png. The layout's sign-off follows in run R46.
