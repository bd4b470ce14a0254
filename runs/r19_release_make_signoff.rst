R19 make signoff on the release commit
======================================

``make signoff`` (8 threads) cloned commit 97f9b6d, tagged ``v1.0``, built it from synthesis through the ECO stage to
the hand-off views and pictures, ran the whole sign-off on the clone's layout and then every own check. It took 20
minutes 8 seconds and ended with exit status 0.

Verdict: SIGNOFF PASS, 28 checks passed; lock, frozen, antenna, rebuilt, levels and faults were not applicable. The
record check passed 17 of 17 items against runs/signoff.csv, so the release rebuilt the layout of run R17 exactly:
setup +41.9 ps at SS, hold +6.4 ps at FF, die 38,842.9 um2, 38,359 routed cells, 46.10 mW on the workload. The ECO
stage found no miss in any mode or corner and passed the routed database on unchanged.

Excerpt::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    four-state: PASS
    scan-shift: PASS
    clock-report slow: PASS
    clock-report fast: PASS
    check-views views: PASS
    check-views slack: PASS
    gating-report: PASS no unlisted ungated group of 8 or more bits shares an enable (0 listed)
    assertions: PASS 12 runs, no bound assertion failed

The own checks gave the same figures as in run R18: starting utilization 45.83%, SLVT 2.0% at synthesis and 2.7%
placed, 12 chains shifted, clock insertion 290.7 ps and skew 22.2 ps at SS (placement wires), 38 clock gates.

Hand-off views against the routed block
---------------------------------------

The view read-back (``check-views``) found the LEF, the DEF and the netlist equal on 453 signal ports and 2 supply
pins, all signal pins on M5 (277 north, 176 south), and an arc or constraint on every port in both models but the 13
unread ``apb_pwdata[31:19]`` and the constant ``res_data[63]``. It then timed one instance of each Liberty model
against the port budgets and compared every port with the routed block's own timing of it. The table gives, for each
port group, the worst slack from the model and the worst routed slack, the range of the common clock credit that the
routed paths get and the model cannot, and the largest gap of one port after that credit. All figures are in ps.

======  =============  =====  =====  ======  ======  =====  ============  =======
Corner  Group          Check  Ports  Model   Routed  Diff   Credit        Largest
======  =============  =====  =====  ======  ======  =====  ============  =======
SS      window stream  setup  146    84.4    84.5    -0.1   0.0 to 18.2   -0.6
SS      window stream  hold   146    52.7    63.7    -11.0  0.0 to 18.2   0.6
SS      block stream   setup  131    209.2   209.3   -0.1   0.0 to 18.2   -0.2
SS      block stream   hold   131    77.9    78.4    -0.5   0.0 to 18.2   0.1
SS      result         setup  65     68.6    69.5    -0.9   0.0 to 28.5   -0.9
SS      result         hold   65     68.3    68.0    0.3    0.0 to 28.5   -0.4
SS      APB            setup  68     2580.4  2580.6  -0.2   0.0 to 19.8   -0.4
SS      APB            hold   68     39.2    39.2    0.0    0.0 to 19.8   -0.2
SS      scan           setup  24     420.9   443.3   -22.4  0.0 to 22.9   -0.5
SS      scan           hold   24     29.9    29.9    0.0    0.0 to 22.9   -0.3
FF      window stream  setup  146    225.5   225.5   0.0    0.0 to 11.4   -0.5
FF      window stream  hold   146    18.4    18.3    0.1    0.0 to 11.4   0.5
FF      block stream   setup  131    375.3   375.3   -0.0   0.0 to 11.4   -0.2
FF      block stream   hold   131    22.6    22.6    -0.0   0.0 to 11.4   -0.3
FF      result         setup  65     248.9   250.1   -1.2   0.0 to 18.3   -1.2
FF      result         hold   65     24.1    23.6    0.5    0.0 to 18.3   0.5
FF      APB            setup  68     2783.3  2783.4  -0.1   0.0 to 9.0    -0.4
FF      APB            hold   68     9.8     9.9     -0.2   0.0 to 9.0    -0.2
FF      scan           setup  24     550.6   558.5   -7.9   0.0 to 14.2   -0.4
FF      scan           hold   24     8.8     8.8     -0.1   0.0 to 14.2   -0.2
======  =============  =====  =====  ======  ======  =====  ============  =======

Where the worst figures of a group differ by more than a few ps (window stream hold at SS, scan setup), the worst
port of the model and the worst routed port are different ports, because the credit differs from port to port; each
port agrees within 1.2 ps once its own credit is counted, inside the check's 3 ps tolerance.

Not covered, as in run R17: SRAM paths, power and IR drop on typical-only views (estimates), DRC on 85 of 425
windows, LVS as a metal and via trace, equivalence and the RTL comparison with ``scan_en`` held at 0. The check of
the views does not compare the resets' and ``scan_en``'s maximum delays or the clock pins' own arcs (run R15).
