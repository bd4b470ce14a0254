Repeated search at the invalidation edge
========================================

This folder holds the change of release 1.1, which is built as a functional ECO on the routed database of release
1.0 (commit 97f9b6d). The RTL patch ``rtl.patch`` and the testbench patch ``tb.patch`` are applied to a copy of the
tree in ``build/eco/repeated_search/tree``. rtl/, tb/, constraints/ and flow/ of the tree stay those of release 1.0.

From release 2.0 on, both patches are applied to rtl/ and tb/, so they no longer apply to the head, and this folder
is the record of release 1.1. The make targets and the sign-off configuration named below are those of commit
22e4c59. At the head, ``make release-1.1-signoff`` rebuilds release 1.1 from that commit.

1. Cause
--------

In release 1.0, ``search_ctl`` discarded the search in progress whenever an invalidation hit the waiting result's
slot (``discard = inval_event && (port_hit || search_hit)``). The discard left ``res_ready`` out. A result that
transferred at the invalidation edge and named a slot in the mask therefore still discarded the next block's search,
although that block was not affected. The block was searched again from its own pixels and gave the same result, up
to 7,997 cycles later in the largest case that the bench measures (``FIGURE repeated_search_cycles``, run R12).

2. Change
---------

The discard now follows the withdrawal, which already left a transferring result alone, or a hit of the searched
block itself:

.. code-block:: systemverilog

   assign discard = withdraw || (inval_event && search_hit);

``withdraw`` is ``inval_event && port_hit && !transfer``. The new discard is 1 only where the old one was, and differs
only in a cycle with an invalidation, a port hit and a transfer and no hit of the searched block. No register is
added, so the clock tree and the scan chains stay as they are. ``res_ready`` now reaches the registers that the
discard clears, through the discard.

The review of the change against the interface specification is the Balsa-ME design review, section 2, with its
traces in ``review_traces.rst``. The test change is described in ``test_change.rst``.

3. ECO on the routed database
-----------------------------

``make release-1.1`` builds release 1.0 to its views and then the ECO (targets in ``eco/eco.mk``):

1. ``eco-tree`` copies the tree into the build folder, applies the patches and writes the copy's design description
   for sign-off, every path led by the copy's folder.
2. ``eco-synth`` synthesizes the patched RTL with the project's synthesis script.
3. ``eco-change`` dumps the cells and connections of release 1.0's routed database after its timing ECO
   (``build/flow/eco.odb``) and of the new netlist, and ``eco/compare_netlists.py`` compares them at every register,
   clock gate and SRAM input and every output port of the same name, scan held off. Random patterns, and rounds of
   patterns near the ones that showed a difference, give each net a signature. A point is taken as unchanged only
   where a SAT check of the two cones proves it. Each changed point's fan-in cone is copied from the new netlist back
   to nets that the database already has, each such match proved too, and the cells that then drive nothing are
   removed. The database with the change is proved equal to the new netlist at every point before the change list is
   written.
4. ``eco-implant`` runs ``eco/implant.tcl`` on the routed database: it adds the cells and nets of the change list,
   moves the changed inputs to their new nets, removes the dead cells and nets, places the new cells at the mean of
   their neighbours and legalizes them with every other cell locked, repairs setup at placement with only the new
   cells and the release's cells within eight levels ahead of them free to change (a cell of the release keeps its
   place and footprint), and reroutes the touched nets incrementally.
5. ``eco-layout`` runs the copy's own timing ECO stage in all four views, fill and the views, which are written into
   ``build/eco/repeated_search/tree/build/flow/final/``.
6. ``eco-equivalence`` proves the ECO's final netlist equal to the patched RTL, scan held off, and ``eco-report``
   writes ``build/eco/repeated_search/eco_report.txt`` with every added, removed and resized cell, every moved pin and
   rerouted net, and the slacks at each changed point in every view before and after.

``make eco-own-checks`` runs the project's own checks on the ECO's layout and views, and ``make eco-self-test``
plants one changed input left on its old net, which the comparison's closing proof must refuse.

4. Record of runs
-----------------

The table lists the runs of the change. Their records are in runs/.

=====  ============================================================================================================
Run    What was run and what it gave
=====  ============================================================================================================
R21    The test patch on the 1.0 RTL (``test=edges`` fails) and on the patched RTL (every run passes), coverage and
       mutants on the patched copy
R22    The ECO built from the 1.0 database, its proof, report and own checks, and the recorded sign-off of the ECO's
       configuration
R23    The sign-off command's release run on the ECO's configuration
R24    ``make signoff`` on a clean clone: both releases built and signed off, the own checks on both layouts
=====  ============================================================================================================
