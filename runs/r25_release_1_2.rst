===================================================================
r25: release 1.2, make signoff of the three releases at a10c309
===================================================================

Run r24 passed as a whole at 053aef6 but showed a race in ``make signoff``: the electromigration check of the 1.1 and grade chains and its bad-input target ran as two sub-makes side by side, both writing the check's log, which the bad-input target then reads. Commit a10c309 runs them one after the other and changes nothing else. A clean clone of a10c309 with an empty build folder then ran ``make signoff SIGNOFF_OPTIONS=--record RUN_NAME=r25`` from 15:01 to 16:38 (5,765 s, 1 h 36 min), and make exited 0. In the same checkout ``signoff run signoff/telluride_jd_122m88.toml --release --out build/signoff/release_122m88`` gave ``SIGNOFF PASS telluride_jd_122m88: 31 passed; not applicable: rebuilt, levels, faults`` with nothing open (16:36 to 16:53, 1,020 s, under the sign-off lock). Release 1.2 is made from commit a10c309.

Verdicts
========

::

   SIGNOFF PASS telluride_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record        (15:06 to 15:35)
   SIGNOFF PASS telluride_jd_mmse: 30 passed; not applicable: rebuilt, levels, faults, record           (15:35 to 16:07)
   SIGNOFF PASS telluride_jd_122m88: 30 passed; not applicable: rebuilt, levels, faults, record         (16:07 to 16:36)
   SIGNOFF PASS telluride_jd_122m88: 31 passed; not applicable: rebuilt, levels, faults                 (--release, 16:36 to 16:53)

Layouts and figures
===================

The three final DEFs have the SHA-256 sums of r24: c089612744bd... (1.0, as r17), 43e0e752a60d... (1.1, as r22) and 1943349713d5... (the grade, as r23 and r24), and ``make check-release-1.0`` and ``make check-release-1.1`` passed with their bad inputs failing. The ``--record`` runs left ``runs/signoff.csv`` byte for byte as r24 wrote it, so every sign-off figure of the three layouts is r24's (``runs/r24_release_1_2.rst``, which also gives the grade's figures beside 1.1's and the time of each step).

Every own check of the three chains passed, each bad input failing, and the 193 ``FIGURE`` lines that the own checks printed are the same as r24's, compared sorted with their counts: among them scan shift 8 of 8 chains on each layout, diagonal step 5, power 9.0% and 22.5% (1.0 and 1.1) and 7.7% and 21.9% (the grade, 29.56 mW at full load), gated flops 98.4%, electromigration 0.1105, 0.1181 and 0.1093 of the limit, stand-alone constraints within 0.71 ps, no unknown output after reset, and every power-up start passing. The generated integration tables differ from r24's in their run name alone.

In the 1.1 and grade chains the log now shows the electromigration check, and after it the bad-input target, which runs the check again as its prerequisite and then its four bad inputs; in r24 the two had started together.

Noticed after the run
=====================

The grade's power table in the integration notes (``doc/generated/grade/power.rst``), as r24 and r25 wrote it, held release 1.0's figures (27.07 mW, 9.0% and 22.5%, at 8.695 ns) under the grade's heading. ``make grade-integration-tables`` copied it from the grade's copy of the sources, and a refresh of that copy, which follows any change in the 1.1 copy, had put back the 1.0 table that the sources hold. The grade's own power check and its hand-off power report (``build/grade/work/handoff/telluride_jd_power.rpt``) were right: they read the grade's netlist (sha256 8a6f084fd8ea) at ``+period_ns=8.138``. Commit 2d41efd writes the table from the grade's power results instead, and requires it to name the grade's netlist and period; both requirements fail on the stale table. The target was run again in this run's checkout with that rule (20 s), and the committed table is its output: 29.56 mW at full load, 7.7% idle and 21.9% partial, as above. The rule writes a document only, so the release stays a10c309, whose ``make signoff`` still writes the stale table.
