R23 Release run of the ECO's configuration
==========================================

The sign-off command's release run, ``signoff run signoff/balsa_me_eco.toml --release`` on 4 cores, judged the ECO's
layout of run R22 in the working tree at commit 22e4c59, the commit of release 1.1, whose build folder held that
layout. It took 30 minutes, because ``make signoff`` of run R24 ran beside it.

Verdict: SIGNOFF PASS, 30 checks passed, lock and frozen among them; antenna, rebuilt, levels and faults were not
applicable. No release bar failed. The record check passed 17 of 17 items against the rows of ``balsa_me_eco`` that
run R22 wrote into runs/signoff.csv, so every figure equals run R22's.

Excerpt of the run's summary::

    PASS  lock         1 of 1 items passed
    PASS  frozen       7 of 7 items passed, 138 s
            note: placement: frozen.except allows 56 changes
    PASS  slack        36 of 36 items passed, 588 s
    PASS  drc          3 of 3 items passed, 1656 s
    PASS  mutants      2 of 2 items passed, 1766 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS balsa_me_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The configuration lists nothing pending. The project row ``repeated_search`` of signoff/pending belongs to release
1.0 and is read by no configuration.

Not covered, as in run R22: SRAM paths, power and IR drop on typical-only views (estimates), DRC on 85 of 425
windows, LVS as a metal and via trace, equivalence and the RTL comparison with ``scan_en`` held at 0. The four mutants
of release 1.0 survive (runs/mutants.rst).
