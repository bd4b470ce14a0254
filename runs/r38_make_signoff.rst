R38 make signoff on a clean clone, three configurations
=======================================================

``make signoff`` ran in the working tree at commit 57e87bc, with runs/signoff.csv holding the figures of runs R28 and
R36. It cloned the commit into build/flow/checkout, synthesized once, and built the full-size macro (8 threads) and
the compact derivative (6 threads) side by side from synthesis to their hand-off views and pictures. It then ran the
whole sign-off of the three configurations, the full-size macro's two grades one after the other beside the
derivative's, and the own checks of each layout, with the ECO scripts' self-test on the full-size one. It ended with
status 0 after 50 min 34 s.

Both final DEFs are byte for byte those of the recorded layouts:

.. code-block:: text

   8380767af5a3134e902e16c3cea6924ce2310754ab253b3b4a849e5c2a14b3d7  build/flow/final/balsa_me.def     (run R28)
   36b480aeae512053fc800d68b976291408e4cc63c5620889a142b86852376da2  build/compact/final/balsa_me.def  (run R36)

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balsa_me_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balsa_me_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, since no locked copy sits beside it. It passed in the release run of
the derivative (run R37) and in the runs of release 2.0 (run R29).

Every own check passed on each layout: floorplan and scan targets, SLVT (0.6% of the derivative's placed cells, 2.7% of
the full-size macro's), four-state, scan shift through 12 chains of 8,020 flip-flops, the clock report at SS and FF,
the view read-back, clock gating, the bound assertions (12 runs), and the network band's congestion (no overflow on
M2 to M7, M4 usage 32.9% of the die in the derivative and 20.4% in the full-size macro). The pin-order check passed
on the derivative (north 277, south 176, in release 2.0's order) and the LEF comparison with release 1.1 on the
full-size macro. The ECO self-test found no changed point on the full-size macro's routed database against its own
synthesis, and refused the planted register input, as it must:

.. code-block:: text

   compare: FAIL after the change, 1 points are not proved equal to the new netlist, such as [('g_bank\\[0\\].u_win_bank.data_q\\[0\\]', 'D')]
   eco self-test: PASS

