==============================================================================
r28: make signoff of the three releases under the planned size of 31,000 cells
==============================================================================

A clean clone of commit 66817bd, whose limits set the planned size at 31,000 cells (run r26), with an empty build folder on a new machine, ran ``make signoff SIGNOFF_OPTIONS=--record RUN_NAME=r28`` from 22:39 to 00:46 (7,652 s, 2 h 8 min), and make exited 0. The sign-off command reported version 1.6d. The grade's ``--release`` run was not repeated in this run.

Verdicts
========

::

   SIGNOFF PASS telluride_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record        (22:46 to 23:27)
   SIGNOFF PASS telluride_jd_mmse: 30 passed; not applicable: rebuilt, levels, faults, record           (23:27 to 00:04)
   SIGNOFF PASS telluride_jd_122m88: 30 passed; not applicable: rebuilt, levels, faults, record         (00:04 to 00:45)

The size check of each read ``39671 cells (at most 46500), buffers and ties aside; 31000 planned`` (1.0), 40,250 (1.1) and 40,638 (the grade), as in r26.

Layouts and figures
===================

The three final DEFs have the SHA-256 sums of r25: c089612744bd... (1.0, as r17), 43e0e752a60d... (1.1, as r22) and 1943349713d5... (the grade, as r23 to r25). The ``--record`` runs left ``runs/signoff.csv`` byte for byte as committed, so every sign-off figure of the three layouts is r24's and r25's. Every own check of the three chains passed, each bad input failing; they printed 194 ``FIGURE`` lines, among them 9.0% and 22.5% idle and partial power for 1.0 and 1.1 and 7.7% and 21.9% for the grade. The generated integration tables differ from the committed ones (r25) in their run name alone, so they were not committed again.

The whole run took 2 h 8 min against r25's 1 h 36 min, each sign-off 37 to 41 minutes against 29 to 31; this machine is a new one, and the run was not repeated to tell why.
