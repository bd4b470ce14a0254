R2 First placement on the designed floorplan
============================================

Commit 97f2e23 went through floorplan, scan flip-flop swap, power grid, global and detailed placement. The outline was
computed from the netlist for 46% starting utilization at 1.5:1: core 237.76 x 158.49 um, die 241.00 x 160.65 um.
Timing at SS with ideal clocks met the period.

The worst paths, all met, were the window-write address (ring place to bank word, 18 levels), the supply query over
the ten ring places, and edge 5 of the search pipeline (the absolute differences fed by the register copy that four
columns share):

::

  +34.7 ps  u_win_writer.newest_place -> write_addr
  +37.3 ps  u_search_ctl.slot -> supply_never_q
  +45.3 ps  g_group[1].u_sad_group.block_q -> u_column.difference_q
  +70   ps  difference_q -> row_sum_q (edge 6)
  +71   ps  first_row -> accumulator (edge 7)

No slew, capacitance or fanout limit was broken after a second repair that followed legalization (four pins had been
1.4 ps over the 320 ps slew limit).

Seen in the layout picture: the placer packs the logic into the middle 110 um of the core. The 16 columns are not
spread from west to east as the floorplan draws them, and the bank-pair registers sit away from their channels. A trial
global route, not kept, showed 20 cell edges over the derated capacity in the network band near x = 146 um, all with
free tracks left. Neither lower nor uniform placement density removed them. These are open for the clock-tree and
routing stages. No RTL change was needed for the placed timing target (WNS no worse than -45 ps).
