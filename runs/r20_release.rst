R20 Release run of the sign-off command
=======================================

The sign-off command's release run, ``signoff run signoff/balsa_me.toml --release`` on 8 cores, judged the layout of
release 1.0 in the working tree: the build folder held the layout of commit 97f9b6d (tag ``v1.0``), which ``make
handoff`` found up to date, and the working tree was at commit e2765bb, which differs from the tag only in two run
records. It took 16 minutes.

Verdict: SIGNOFF PASS, 29 checks passed, lock among them; frozen, antenna, rebuilt, levels and faults were not
applicable. No release bar failed. The record check passed 17 of 17 items against runs/signoff.csv, so every figure
equals run R17's.

Excerpt of the run's summary::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 864 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS balsa_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list held its one row, ``repeated_search``, which no check fails. The release run did not refuse it, and
it stays open as the README lists. The configuration lists no project faults (``[[fault]]``) and no committed views
to compare (``[[rebuilt]]``), so those two checks had nothing to judge; the project's own checks of its views ran in
run R19.

Not covered, as in run R17: SRAM paths, power and IR drop on typical-only views (estimates), DRC on 85 of 425
windows, LVS as a metal and via trace, equivalence and the RTL comparison with ``scan_en`` held at 0. Four mutants
survive (runs/mutants.rst).
