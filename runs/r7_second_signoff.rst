R7 Second whole sign-off run
============================

The sign-off command ran in full, on 8 cores, on a copy of the layout that the flow built at commit 9cc84b5 (clock
trunk buffers renamed, M8 straps narrowed to 0.544 um, scan ports given a zero budget in ``func``). It took 31
minutes. The verdict was SIGNOFF FAIL with 24 checks passed; frozen, antenna, rebuilt, levels and faults were not
applicable.

Passed
------

======================  ===============================================================================================
Check                   Figure
======================  ===============================================================================================
bench                   11 runs, 10,836 cycles a block
coverage                lines 98.78% (810 of 820), branches 98.42% (311 of 316)
mutants                 28 of 30 caught (93.3%), control 18 of 20 (90%); survivors 16, 27, 92 and 93 are listed below
gatesim, equiv, rtl     final netlist equal to the RTL with ``scan_en`` at 0; gate simulation from four start states
drc                     0 markers on 85 of 425 windows; 21,980 markers in 14 rules that stock blocks break too
lvs, grid, routing      clean
power                   46.97 mW on ``test=workload`` at TT
ir                      2.59% (18.2 mV) on VDD, 2.03% on VSS, limit 3%
clocks                  latency 263 ps, skew 20.5 ps, port-register skew 12.4 ps, slew 35.9 ps
slack, setup            +42.6 ps at SS in ``func``, +203.8 ps at FF
======================  ===============================================================================================

Failed
------

* structure: bit 63 of ``res_data``, constant 0 by the interface specification, and the 13 write-data bits above bit
  18, which no register reads, were not listed. Both are listed in the configuration from commit 0222ead on, which
  no whole run has judged yet.
* crossings: no crossing was listed. The run also showed the core reset, decoded from two registers, feeding the APB
  side's synchronizer through logic. The RTL registers it first from commit 640322c on, and the crossings are listed by
  scheme from 0222ead on; no whole run has judged either yet.
* slack: ``scan_in[1]`` to the scan input of a SAD column register misses hold by 6.4 ps at FF (4 endpoints) and by
  1.0 ps at TT (2 endpoints), in both modes. The flow's own FF hold read +5.7 ps on the same layout.
* sdc: the zero budget of the scan ports in ``func`` is refused, since the check wants a maximum above 0.
* record: no row in runs/signoff.csv yet.

Surviving mutants
-----------------

Survivor 16 sets a SAD group's clock enable for one cycle after reset. Survivors 27 and 92 drop the claim state from
the bank-busy signal that holds window beats off a bank pair under search. Survivor 93 reloads the query centre in
every state. They have no killing test yet and stay open.
