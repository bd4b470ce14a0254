R10 Sign-off from a clean clone
===============================

``make signoff`` ran at commit 9a66be6: it cloned the repository into an empty folder, built it from synthesis to
the merged GDS, the hand-off views and the pictures (``make handoff pictures``, 8 threads), ran the sign-off command
in full on 8 cores, and then the project's own checks. It took 17 minutes 19 seconds and ended with exit status 0.

Excerpt of the run's output::

    PASS  slack        36 of 36 items passed, 178 s
    PASS  drc          3 of 3 items passed, 843 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS balsa_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    four-state: PASS
    scan-shift: PASS
    clock-report slow: PASS
    clock-report fast: PASS

The record check compared the run's figures with runs/signoff.csv of run R9 and found all 16 items within their
bounds; the figures line of the run equals R9's (setup slack +35.4 ps, hold slack +9.1 ps, 33,161 cells at
synthesis, 46.85 mW). The floorplan, SLVT and four-state own checks ran too and passed, as in R8.

The lock check was not applicable in the clone, which stands outside the working tree and so has no locked limits
beside it to compare; runs R8 and R9, made in the working tree, passed it (2 of 2 items).

A second draw of DRC windows
----------------------------

The DRC check alone was run once more on the same layout (``--only drc --seed 2``, 4 cores, 12 minutes), which makes
the command draw another 85 of the 425 windows. It passed with 0 judged markers; 22,463 markers lay in 14 rules that
stock blocks break too, which the command does not judge. Which windows the two draws share was not looked at, so
the two draws together cover at most 170 of the 425 windows.
