R15 Hand-off views and their read-back check
=============================================

The hand-off views were rebuilt and read back against the layout that this worktree built at commit d17cf22
(``make handoff pictures``, 3 threads, from synthesis). The view changes and the check came in commits 9f1f14f,
26d518d and 1eb27a3, which change no input of a layout stage, so the layout is the same at 1eb27a3. The finish
stage of that layout reported::

    slow   setup_wns_ps     29.7  setup_tns_ps        0.0  hold_wns_ps     24.8  hold_tns_ps        0.0
    fast   setup_wns_ps    199.1  setup_tns_ps        0.0  hold_wns_ps      9.0  hold_tns_ps        0.0
    cells 38553  cell_area_um2 6086.7  utilization_pct 47.06

``make check-views`` and ``make check-views-self-test`` then ran at commit 1eb27a3, and again with the same figures
at 69f611d after a clean-up of the check script. ``make own-checks``, which now includes ``check-views``, ended
with exit status 0.

Views
-----

``make handoff`` writes the views below into ``build/flow/final/`` from ``build/flow/final.odb``.

============================= ============== ==============================================================
File                          Make target    Content
============================= ============== ==============================================================
``balsa_me.gds``              ``gds``        merged GDS, with the SRAM cells empty as the kit has them
``balsa_me.lef``              ``lef``        abstract: outline, 453 signal pins on M5, VDD and VSS on M9
``balsa_me_slow.lib``         ``liberty``    timing model at SS (0.63 V, 100 C), one corner in its session
``balsa_me_fast.lib``         ``liberty``    timing model at FF (0.77 V, 0 C), one corner in its session
``balsa_me.v``                ``netlist``    final netlist, written by the finish stage
``balsa_me.slow.spef``        ``spef``       parasitics for the slow corner (maximum RC)
``balsa_me.typical.spef``     ``spef``       parasitics for the typical corner
``balsa_me.fast.spef``        ``spef``       parasitics for the fast corner (minimum RC)
``balsa_me.func.sdc``         ``sdc``        functional constraints as the routed block reads them
``balsa_me.shift.sdc``        ``sdc``        scan shift constraints as the routed block reads them
============================= ============== ==============================================================

Sign-off times a slow corner with maximum RC, a fast one with minimum RC and a typical one, and takes each from the
kit's one set of ASAP7 extraction rules. The SPEF stage therefore extracts once with those rules and writes the
file of each corner, so the three files hold the same parasitics.

What changed
------------

The table compares the views before and after these commits.

=============== ========================================================= =========================================================
View            Before                                                    After
=============== ========================================================= =========================================================
LEF             every layer from M1 to M9 and the implant layers blocked  M1 to M4, M6 and M7 blocked whole, M5 blocked but for a
                over the whole outline, the pins and the M9 supply pins   gap of one spacing round each pin (456 rectangles), M8
                included                                                  blocked whole, M9 left to the 22 supply straps
SPEF            one file from the finish stage                            one file for each sign-off corner, from a stage of its own
Liberty         written from func.sdc, so ``scan_en`` (held at 0)         written from the routed stages' constraints, in which
                had no arc                                                ``scan_en`` is free and bounded; it has setup arcs to both
                                                                          clocks
=============== ========================================================= =========================================================

Both Liberty models are written from a copy of the constraints without ``set_driving_cell``, with the files that
they source copied in, since the layout constraints source func.sdc, which sets the driving cell.

The check
---------

``check-views`` reads the views back with its own parsers and fails on a missing file or a line that it cannot
parse. It reads every line of the LEF and the Liberty models, every statement of the netlist, and the units, die
area and pins of the DEF. It holds them to the design as follows:

- The LEF's pins, their shapes, layers and edges equal the DEF's, and its signal pins equal the netlist's ports
  with their directions. The signal pins lie on the edges (277 north, 176 south, all on M5), the supply pins on M9.
- Every gap in the obstruction of M1 to M7 lies within 0.1 um of a pin on that layer, no obstruction covers a pin,
  and M8 is closed.
- Every signal port of the netlist has an arc or a constraint in both models, related to its own clock. The 14
  ports without one are those that the netlist shows unread (``apb_pwdata[31:19]``) or tied (``res_data[63]``);
  sign-off allows the same ports.
- Each port of the five groups below is timed twice at SS and at FF. The routed timing is the finish stage's
  session: the final database, both corners, the routed stages' constraints and each corner's SPEF. The model
  timing is one instance of the corner's Liberty model in a top whose ports get the budgets of func.sdc, counted
  from the clock times that the routed block's port delays count from.

The model shares no clock path with the reference register inside the block, so it cannot get back the common
clock pessimism that the routed output paths get (up to 16.3 ps at SS on the stream and result ports, 33.1 ps on
``scan_out[3]``). Each port's model slack is therefore held to its routed slack less that credit, within 3 ps. The
largest gap seen was 1.2 ps, which comes from table interpolation in the model and from the load that its pin
capacitance puts on the top's ports in place of the routed wire.

The top's clock times were taken from the routed session. Budgets count from the reference register that sits
nearest the mean clock arrival, at its late arrival for input setup and its early arrival for input hold, and the
other way round for outputs.

========= ======== ============== ============== ============== ==============
Corner    Clock    Input setup    Input hold     Output setup   Output hold
========= ======== ============== ============== ============== ==============
SS        clk      276.1 ps       236.9 ps       236.9 ps       276.1 ps
SS        apb_clk  60.6 ps        50.5 ps        50.5 ps        60.6 ps
FF        clk      173.0 ps       150.0 ps       150.0 ps       173.0 ps
FF        apb_clk  36.8 ps        31.4 ps        31.4 ps        36.8 ps
========= ======== ============== ============== ============== ==============

Comparison
----------

The table gives, for each port group, the worst slack from the model and the worst routed slack, their difference,
the range of the routed credit, and the largest gap of one port between its model slack and its routed slack less
its credit. All figures are in ps.

======= ============== ===== ===== ======= ======= ====== ============ ========
Corner  Group          Check Ports Model   Routed  Diff   Credit       Largest
======= ============== ===== ===== ======= ======= ====== ============ ========
SS      window stream  setup 146   29.6    29.7    -0.0   0.0 to 16.3  -0.4
SS      window stream  hold  146   65.1    65.2    -0.0   0.0 to 16.3  0.3
SS      block stream   setup 131   90.8    90.8    -0.0   0.0 to 16.3  -0.4
SS      block stream   hold  131   83.2    83.0    0.2    0.0 to 16.3  0.3
SS      result         setup 65    113.3   113.3   -0.1   0.0 to 16.3  -0.5
SS      result         hold  65    57.8    57.7    0.1    0.0 to 16.3  -0.3
SS      APB            setup 68    2568.3  2568.4  -0.1   0.0 to 10.1  -0.3
SS      APB            hold  68    32.0    32.0    0.1    0.0 to 10.1  0.1
SS      scan           setup 24    315.3   331.9   -16.6  0.0 to 33.1  -1.0
SS      scan           hold  24    34.2    34.2    -0.0   0.0 to 33.1  1.1
FF      window stream  setup 146   199.1   199.1   0.0    0.0 to 9.8   -0.4
FF      window stream  hold  146   28.5    28.3    0.2    0.0 to 9.8   0.3
FF      block stream   setup 131   301.7   301.7   0.0    0.0 to 9.8   -0.3
FF      block stream   hold  131   25.6    25.4    0.1    0.0 to 9.8   0.3
FF      result         setup 65    276.2   276.4   -0.2   0.0 to 9.8   -0.4
FF      result         hold  65    22.7    22.6    0.1    0.0 to 9.8   -0.3
FF      APB            setup 68    2779.6  2779.5  0.0    0.0 to 5.4   -0.3
FF      APB            hold  68    9.4     9.5     -0.0   0.0 to 5.4   0.1
FF      scan           setup 24    511.1   521.1   -10.0  0.0 to 19.5  -1.1
FF      scan           hold  24    9.4     9.5     -0.1   0.0 to 19.5  1.2
======= ============== ===== ===== ======= ======= ====== ============ ========

The scan group's worst setup slack differs by 16.6 ps at SS because its worst port from the model (a
``scan_out`` with a large credit) is not its worst routed port. The scan ports are timed at the fifth of the
period that func.sdc leaves outside (178 ps).

The timing model's clock-to-output arcs
---------------------------------------

The first comparison had the outputs 20 to 30 ps better from the model than routed, at setup and at hold alike,
while the inputs agreed within 1 ps. The model's setup and hold arcs carry the block's derates, but its
clock-to-output arcs are nominal: ``res_valid`` at SS read 476.3 ps from the clock pin, and 476.3 ps x 1.05 is
500.1 ps, against 500.0 ps in the routed block once the clock port's driver is taken off. A top that sets the
specification's 5% derates applies them to these arcs as it does to its own cells, so the model timing sets them
too, and with the common clock credit counted every port then agreed within 1.2 ps. An integrator who times the
block without derates would read its outputs about 5% fast.

Self-test
---------

``make check-views-self-test`` planted seven faults, and each failed with its own message::

    check-views self-test: planted moved_pin fails: pin win_data[5]: LEF shapes {M5 102.288 160.836 102.312 160.920} differ from the DEF's {M5 102.240 160.836 102.264 160.920}
    check-views self-test: planted pin_layer fails: pin res_valid: LEF shapes {M4 134.496 0.000 134.520 0.084} differ from the DEF's {M5 134.496 0.000 134.520 0.084}
    check-views self-test: planted open_layer fails: layer M3 is open at 231.38 0.000 241.380 160.920, away from every pin
    check-views self-test: planted unread_line fails: build/checks/views/planted/unread_line.lef line 1759: unparsed line 'PORTS cur_valid ;'
    check-views self-test: planted dropped_arc fails: slow model: port win_valid has no arc or constraint
    check-views self-test: planted missing fails: build/checks/views/planted/missing.lib is missing
    check-views: FAIL slow setup: port cur_valid has slack 70.8 ps from the model, 90.8 ps routed with a credit of 0.0 ps, -20.0 ps apart
    check-views self-test: PASS

The last fault is a copy of the SS model whose setup times on ``cur_valid`` are 20 ps longer, timed in its own
session.

Not checked
-----------

- The resets (``rst_n``, ``apb_rst_n``) and ``scan_en`` carry maximum delays rather than budgets, and their model
  slack was not compared. Their arcs were only seen to exist.
- The clock ports' own arcs (clock tree paths, pulse width, minimum period) were not compared with the routed
  clock tree.
- No model was written for scan shift mode or for the typical corner, and the typical SPEF is read by no check.
- The GDS was not read back against the LEF, nor the mode SDCs read again in a session. The netlist was compared
  with the LEF and the DEF by its ports only.
- No top router was run on the abstract, so access to the pins through the gaps in M5 was not tried. The LEF was
  read once by OpenROAD's ``read_lef`` with the kit's technology LEF, by hand and without a warning (one cell,
  455 pins, 463 obstruction shapes).
- The figures rest on the SRAMs' typical-only views and are estimates where a path touches them. The sign-off
  command was not run on this layout.
