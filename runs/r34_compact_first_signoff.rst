R34 First routed compact layout and its sign-off
================================================

The settings of run R33's last row were routed with ``make VARIANT=compact handoff pictures`` (commit 151f5bc, 6
threads, 1 min 35 s from the floorplan). The layout flow's routed figures:

.. code-block:: text

   func  slow setup_wns_ps     72.8  setup_tns_ps        0.0  hold_wns_ps     21.3  hold_tns_ps        0.0  electrical 0
   func  fast setup_wns_ps    238.0  setup_tns_ps        0.0  hold_wns_ps      6.7  hold_tns_ps        0.0  electrical 0
   func  slow clk sinks 7955  insertion_ps 257.1  earliest_ps 235.7  skew_ps 21.4  mean_ps 248.8
   router_violations 0

The whole sign-off of ``signoff/balsa_me_compact.toml`` then ran at 8 jobs (14 min). Every check passed except the
drop and the record, which had no row yet:

.. code-block:: text

   FAIL  ir     1 of 2 items passed, 569 s
         fail drop/VSS: 3.2617 % (at most 3), 22.8 mV at u_block_queue.g_macro[0].u_queue.u_macro (114.522, 91.968)
   figures: ... die_area_um2=27432 ... power_mw=46.928 period_ns=0.889 setup_slack_ns=0.074855 hold_slack_ns=0.007006
   SIGNOFF FAIL balsa_me_compact (not signed off): 27 passed; failed: ir, record

The drop on VDD was 2.90%, also at a queue macro's pin. The cells' own worst node was 14.7 mV (2.1%). The macros'
M4 supply stripes run from x = 110.44 to 118.61 um, and release 2.0's grid crosses them with one M5 strap of each
supply, VSS at 110.97 um, 0.5 um from their west end, and VDD at 116.37 um. The macros' current runs along the narrow
stripes to those two crossings. Run R35 makes the M5 straps denser.
