R13 Flow against sign-off at SS and FF
======================================

Run R7 read the hold of ``scan_in[1]`` into a SAD column register's scan input at -6.4 ps at FF, where the flow's
own routed timing read +5.7 ps on the same layout. Run R13 put the flow's routed timing and the sign-off command's
slack check side by side on two layouts, found where the difference comes from, and changed the flow's routed timing
to read the layout as sign-off does (commit ddc6f3e).

The layouts were the current one, built by ``make handoff`` at commit d17cf22 (38,553 cells; the same DEF, byte for
byte, is built at ddc6f3e and d2e83dc), and the layout of commit 9cc84b5, rebuilt from an empty build folder with
the flow of that commit. That rebuild reproduced R7: 38,205 cells, the flow's FF hold +5.7 ps, and the sign-off
command's slack check on it read -6.4 ps on ``scan_in[1]`` at FF in both modes, as R7 did. The sign-off figures
below are from ``signoff run --only slack`` on each layout.

1. What each side reads
-----------------------

The table compares the timing set-up of the sign-off command, read from the scripts and logs that its slack check
leaves, with that of the flow before and after the change.

======================  ================================  ===============================  =============================
Item                    Sign-off                          Flow before (finish stage)       Flow after
======================  ================================  ===============================  =============================
Sessions                one mode at one corner            both corners, one constraint     one mode at one corner
                                                          file
Constraints             ``func.sdc`` (``scan_en`` 0),     ``layout.sdc`` (``scan_en``      ``func.sdc``, ``shift.sdc``
                        ``shift.sdc`` (``scan_en`` 1)     free)
Extraction              OpenRCX on the final DEF, the     the layout tool's own            sign-off's: ``flow/extract.tcl``
                        kit's rules (one model, for       extractor, same rules file       gives a SPEF identical to it
                        every corner), the kit's via                                       but for its date line
                        resistances
SPEF and constraints    SPEF read before the SDC and      SDC read first, SPEF once        SPEF read before the SDC
                        again after                       for both corners
Libraries               SS and FF NLDM, LVT, RVT, SLVT;   the same files                   the same files
                        SRAM views typical; a copy of
                        the sequential libraries without
                        the ICG's ``when`` on GCLK
Drivers, loads          BUFx2 on every input (clock       from the same SDC lines          from the same SDC lines
                        ports too), 5 fF on outputs
Derates, uncertainty    5% early and late, 10% on the     the same                         the same
                        SRAMs; 27 ps setup, 8 ps hold
Clocks                  propagated, with recovery,        propagated                       propagated
                        removal and gating checks
Port delays             from the register nearest the     from a register chosen on bare   as sign-off
                        mean arrival on routed wires at   pins over both corners
                        this corner
======================  ================================  ===============================  =============================

2. Where the 12 ps of R7 came from
----------------------------------

The constraints give every port delay against the register whose clock arrival lies nearest the mean
(``at_mean_arrival``). The flow's finish stage read the constraints on the routed database before any parasitics,
so that register was chosen on bare pins: ``g_bank[1].u_win_bank.data_q[102]``, a bank register at the north edge,
whose arrival on sign-off's wires at FF lies 10.2 ps after the mean. Every port's input arrived about that much
later, and the scan input's hold looked that much better. Sign-off reads the SPEF first and chose a register in the SAD
columns. The table takes the flow's reading of R7's FF hold step by step to sign-off's.

====================================================================  ==========  ==========
Reading of the R7 layout, ``func``, FF                                Hold (ps)   Step (ps)
====================================================================  ==========  ==========
Flow as it stood (both corners, ``layout.sdc`` read before the SPEF)  +5.7
SPEF read before the constraints, both corners                        -2.5        -8.3
One corner a session                                                  -3.1        -0.6
Sign-off's extraction in place of the layout tool's                   -6.3        -3.2
Sign-off                                                              -6.4        -0.1
====================================================================  ==========  ==========

The reference register and the session's corners account for 8.9 ps of the gap and the extraction for 3.2 ps
(the middle rows read ``func.sdc``, which gives the same figures as ``layout.sdc`` here). The layout tool's
extractor gives 6.8% more capacitance than sign-off's over all nets (median 8.8% a net) but 0.93 to 1.03 times
sign-off's on the clock tree's nets and 0.79 times on the last trunk net (``clk_trunk_4``), so it reads the clock
earlier and data later. The two
timers differ by 0.1 ps on this path. The layout constraints, which free ``scan_en``, gave the same worst figures as
``func.sdc`` on both layouts. The SS setup of R7 moved the same way: the flow read +33.6 ps, sign-off +42.6 ps, and
the changed flow +42.6 ps.

3. Figures on the current layout
--------------------------------

The worst setup and hold slack of each view on the current layout, before and after the change, against the
sign-off command's. The flow timed only ``layout.sdc`` before the change, so its one reading per corner stands for
both modes.

=====  ======  ========================  ========================  ========================
Mode   Corner  Flow before, setup/hold   Flow after, setup/hold    Sign-off, setup/hold
=====  ======  ========================  ========================  ========================
func   SS      +29.7 / +24.8             +35.0 / +26.7             +35.4 / +26.7
func   FF      +199.1 / +9.0             +200.3 / +9.0             +200.5 / +9.1
shift  SS      (+29.7 / +24.8)           +551.5 / +26.7            +551.5 / +26.7
shift  FF      (+199.1 / +9.0)           +679.3 / +9.0             +679.3 / +9.1
=====  ======  ========================  ========================  ========================

Before the change the worst setup path (``win_valid`` into the window skid buffer) counted its input delay from
``u_cost_select.distance3[3]``, a register behind a clock gate whose SS arrival is 5.7 ps after the mean, and so read
5.7 ps short. The worst endpoints now agree with sign-off's: ``win_valid`` to ``u_win_skid.out_data[90]`` for setup
in ``func``, ``rst_n`` to the core reset synchronizer in ``shift``, a SAD accumulator's scan input at SS and
``apb_pwdata[1]`` at FF for hold.

Every endpoint within 60 ps (hold) or 120 ps (setup) of failing was also compared, the flow's end report against the
slacks that sign-off lists, in ``func``.

==========================================================  ====================  ====================
Flow reading                                                FF hold, ps           SS setup, ps
==========================================================  ====================  ====================
Own extraction, both corners, SPEF first                    +7.3 to -10.4         +2.5 to -23.8
Sign-off's extraction, both corners                         +5.8 to -9.8          +1.4 to -16.7
Sign-off's extraction, one corner a session (the change)    +0.1 to -10.1         +0.0 to -16.7
==========================================================  ====================  ====================

A positive figure is the flow reading better than sign-off. With both corners loaded, the layout tool leaves out
some early paths at FF, such as the fall of a SAD column register's QN into ``row_sum_q[1]`` (5.8 ps), so each view
now has a session of its own. SS hold on one corner a session lies between +0.1 and -0.6 ps.

4. The change
-------------

The finish stage now writes the final database, DEF, netlist and chains only. ``flow/extract.tcl`` extracts the DEF
in OpenROAD as sign-off does, and the SPEF is the hand-off view. ``flow/report_timing.tcl``, with a view such as
``func-fast``, times the final database on that SPEF with the mode's own constraints at one corner, reading the SPEF
before them, and writes reports/final_MODE_CORNER.txt with its paths; ``make final`` runs the four views and joins
their lines in reports/final.txt.

5. Remaining gap and what was not checked
-----------------------------------------

* The layout tool's timer reads some cell arcs differently from sign-off's, on this layout always to its own
  disadvantage, by up to 10 ps in hold and 17 ps in setup, and never more than 0.12 ps in its favour. For example
  the early delay of ``_57512_`` (AO32x1) into ``difference_q[9][0]`` at FF is 21.2 ps against sign-off's 31.0 ps
  at the same load and input slew, which leaves that endpoint 9.8 ps pessimistic. The worst figures of every view agree within 0.5 ps on this layout.
* The flow does not use sign-off's copy of the sequential libraries, whose clock gate arc has no ``when``
  condition. No view's figure differed for it here.
* Sign-off also times TT (``func`` hold +15.5 ps). The flow times SS and FF only.
* The stages before routing still repair on estimated wires with both corners and ``layout.sdc``; only the routed
  timing was changed.
