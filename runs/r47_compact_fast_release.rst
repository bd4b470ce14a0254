R47 Release run of the compact derivative at the fast grade
===========================================================

``signoff run signoff/balsa_me_compact_fast.toml --release`` ran at 8 jobs at commit 111ae0a, on the layout of runs
R45 and R46 (final DEF SHA-256 90c099a1…), with the locked limits beside the repository (20 min):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=51.828 period_ns=0.8 setup_slack_ns=0.035784 hold_slack_ns=0.008191 ...
   SIGNOFF PASS balsa_me_compact_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run R46's, and ``signoff/pending`` is empty. Release 2.3 is commit 111ae0a. Later commits change
documents and run records only.
