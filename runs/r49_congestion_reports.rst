R49 Congestion reports of the released layouts
==============================================

A clean clone of commit d32fa53 ran ``make synth``, then ``make -j 2 -O layout-full layout-compact`` and ``make -j 2
-O layout-compact_fast layout-grid`` (8, 6, 6 and 8 threads, as ``make signoff`` runs them). The whole build took
307 s with exit status 0, and every final DEF equals the recorded one byte for byte:

===========  ================================  ==================
Product      Final DEF, SHA-256                Recorded in
===========  ================================  ==================
Release 2.0  8380767af5a3134e902e…             Run R28
Release 2.1  36b480aeae512053fc80…             Run R36
Release 2.2  6ca692af1bfcfa30289e…             Runs R40 to R42
Release 2.3  90c099a1d93cc9d646f3…             Runs R45 to R47
===========  ================================  ==================

In that clone, still at d32fa53 with no changes, scripts/keep_congestion_report.tcl (committed next, in f2bccf8, with
the target ``make VARIANT=NAME keep-congestion-report RUN=Rnn`` that passes it the same arguments) copied each
layout's network-band congestion report to runs/, headed by a line that names the script that wrote the report, the
product, its final DEF, this run and the commit:

* ``network_band_congestion_release_2.0.rpt``, from ``build/flow/reports``, written by flow/global_route.tcl;
* ``network_band_congestion_release_2.1.rpt``, from ``build/compact/reports``, written by flow/global_route.tcl;
* ``network_band_congestion_release_2.2.rpt``, from ``build/grid/reports``, written by eco/queue_straps/straps.tcl,
  the power-grid ECO's own congestion check;
* ``network_band_congestion_release_2.3.rpt``, from ``build/compact_fast/reports``, written by
  flow/global_route.tcl.

Each shows no overflow on M2 to M7, in the band or over the die, and the congestion check
(scripts/check_congestion.tcl) passes on each committed copy. Release 1.0's report of run R17 was renamed
``network_band_congestion_release_1.0.rpt``. The copy refuses a final DEF whose SHA-256 is not the recorded one; given
release 2.1's DEF against release 2.3's recorded prefix, it failed as it must (the SHA-256 is shortened here):

.. code-block:: text

   keep-congestion-report: FAIL build/compact/final/balsa_me.def has SHA-256 36b480aeae512053fc80…, not the
   recorded 90c099a1d93cc9d646f3…

It also refused the main tree while the copy and the target were uncommitted ("the checkout has uncommitted
changes"). After commit f2bccf8, ``make VARIANT=compact keep-congestion-report RUN=R49`` in the main tree wrote the
same file apart from the commit in its first line, and that output was not kept.

M4 in the two compact layouts' reports, the figures that the specification's section 16.5 sets side by side:

=============  ===================  ===========  ===========  ========
Layout         M4 held back         Resource     Demand       Usage
=============  ===================  ===========  ===========  ========
Release 2.1    20%                  403,290      132,697      32.90%
Release 2.3    10%                  450,626      133,372      29.60%
=============  ===================  ===========  ===========  ========

DRC at queue macro 1's corner
-----------------------------

The M6 edge that overflowed in release 2.3's first global route, (110.58, 49.59) to (111.15, 50.16) um (run R45),
lies in none of the 59 windows of release run R47: read from the bounding box of the vias in each window's GDS, the
nearest window ends 13.2 um away. The sign-off command's DRC check alone was run three more times on release 2.3's
final layout (the working build, final DEF 90c099a1…), each with another draw of windows:
``signoff run signoff/balsa_me_compact_fast.toml -j 4 --only drc --seed N`` for N = 1, 2 and 3, each with an
``--out`` of its own. Each ran on 59 of the die's 294 windows and passed with no violation (586, 600 and 630 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 630 s
   note: the deck ran on 59 of the die's 294 windows; --seed draws others
   SIGNOFF PARTIAL balsa_me_compact_fast (not signed off): 1 passed; not run: lock, design, ...

The draws of seeds 1 and 2 come within 3.5 um of the edge, and that of seed 3 holds a window, (105.8, 47.6) to
(116.7, 58.5) um, over it. These are partial runs and sign nothing off; the release's sign-off stays run R47. The
rest of the die is still judged on sampled windows only.
