R27 Sign-off of the first fast layout, and the queue macros' grid
=================================================================

The whole sign-off of ``signoff/balsa_me_fast.toml`` ran with ``--record`` on the layout of run R26 (commit
a89ed24, 8 jobs). Every check passed except two:

.. code-block:: text

   FAIL  power   3 of 4 items passed
         fail period/clk: the workload test=workload runs clk at 0.889 ns, and the mode func signs it off at 0.8 ns;
         pass the bench that period in power.workload
   ERROR ir      0 of 1 items passed
   SIGNOFF FAIL balsa_me_fast (not signed off): 26 passed; failed: power, ir

The bench runs at the period of ``design.json``, which is the standard grade's. The fast grade's configuration now
names the workload as ``test=workload +period_ns=0.8``, which the bench reads ahead of the period that sign-off adds,
so the power of the fast grade is taken at 1.25 GHz. The record that this run wrote was discarded.


1. IR drop with the queue macros' grid
--------------------------------------

``--only power,ir`` then gave the power and the drop. The drop was far over the limit, at the pins of the two queue
macros, although the grid of the specification, section 13.6, had been added to lower it there:

.. code-block:: text

   PASS  power  4 of 4 items passed
   FAIL  ir     0 of 2 items passed
         fail drop/VDD: 4.8113 % (at most 3), 33.7 mV at u_block_queue.g_macro[1].u_queue.u_macro (138.7, 89.76)
         fail drop/VSS: 6.0074 % (at most 3), 42.1 mV at u_block_queue.g_macro[0].u_queue.u_macro (138.7, 117.888)
   figures: power_mw=51.668

A count of the supply shapes over the queue stack (x 130 to 147 um, y 75 to 132 um) showed the cause. The grid tool
had taken the core's M5 and M6 straps out of the macro grid's 2 um halo, and with them every via from M5 up to M8.
The queue grid's three M5 straps of each supply met only the short M6 stubs of its own connections, so the macros'
current ran sideways to straps outside the halo. In release 1.1 the core's one VDD M5 strap over each macro was
stacked to M8 where it crossed it.

Two grids were then built and timed in the same way, side by side, each from the power-grid stage on at 8 threads:
the queue grid with its straps stacked to M8 as well (in this tree), and the grid of release 1.1 (in a second
worktree). The table gives the results, at the fast grade's power. Drops are sign-off's.

=====================================  =========  =========  ==========  ===========
Grid over the queue macros             VDD drop   VSS drop   Power (mW)  Routed WNS
=====================================  =========  =========  ==========  ===========
Queue grid, M5 and M6 only (R26)       4.81%      6.01%      51.67       +20.8 ps
Queue grid, straps stacked to M8       3.89%      2.39%      51.83       +34.0 ps
Grid of release 1.1                    2.86%      2.00%      51.83       +36.1 ps
=====================================  =========  =========  ==========  ===========

The queue grid was removed (commit 7f0e0dc), and the grid is again that of release 1.1, whose drop lies
within the 2.90% of the specification's estimate. The worst VDD node is still a queue macro's pin, at 2.86%, which
leaves 0.14 points of the limit. Denser core straps might lower it, but were not tried.
