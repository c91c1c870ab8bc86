===========================================================
r22: release 1.1, make signoff of both releases at 8c5af71
===========================================================

A clean clone of commit 8c5af71 with an empty build folder ran ``make signoff SIGNOFF_OPTIONS=--record RUN_NAME=r22`` from 03:19 to 06:54, and make exited 0: release 1.0 was rebuilt bit for bit and signed off, the ECO of release 1.1 was rebuilt bit for bit and signed off, and every own check of the project passed on both layouts, each with its bad inputs failing. In the same checkout ``signoff run signoff/telluride_jd_mmse.toml --release --out build/signoff/release_mmse`` gave ``SIGNOFF PASS telluride_jd_mmse: 31 passed`` with nothing open. Release 1.1 is made from commit 8c5af71.

The run was started first at a4de826, where the 1.1 chain stopped before its first check: the two releases' sign-off makes refresh the same 1.0 stamps side by side, and both wrote the sums to one temporary name, so one of them found it gone (``mv: cannot stat 'build/flow/stamps/extract_9_route.sum.new'``). The stamp now goes through a file named by the shell's process number (dc5aa4f); ten pairs of concurrent refreshes of one stamp then ran clean. A second start at dc5aa4f was stopped within a minute to add the timing-agreement table of the ECO layout and its bad input to the 1.1 chain (8c5af71), the one own check that r20 ran on 1.0 only. The run then started again from an empty build folder at 8c5af71.

Release 1.0
===========

``make check-release-1.0``: ``build/flow/10_final.def: OK`` against the SHA-256 of r17 (c089612744bd...), and the DEF with one line added failed as it must. The whole sign-off (03:27 to 04:24) gave::

   SIGNOFF PASS telluride_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks of 1.0 (04:24 to 06:45), each as in r17 and r20: timing agreement with the sign-off on the 20 worst slow-corner setup endpoints (at most 1 ps apart); the model's self-test; the factor-unit bench (diagonal step 5); scan shift through 8 of 8 chains; four-state reset with no unknown output; electromigration, worst 0.1105 of the limit; hand-off views (clock-to-output 2.128 to 4.548 ns slow, 0.920 to 1.945 ns fast) and stand-alone constraints (0.46 and 0.28 ps apart); the slot-number check; power 9.0% idle and 22.5% partial (27.07 mW at full load), gated flops 98.4%; the integration tables and the hand-off; the netlist's power-up probe 11 of 11 and the RTL probe 150 of 150. The bad inputs failed: the netlist probe's in 3 of 4 starts and the RTL probe's in 10 of 10.

Release 1.1
===========

The ECO stage rebuilt the layout of r19 and r20 bit for bit (DEF SHA-256 43e0e752a60d...) in 19 s, with 47 s of extraction. Chain lengths from the stage: 600 600 600 600 600 600 600 599 before, 604 604 605 605 605 605 605 605 after.

The whole sign-off, under the lock that keeps the sign-off runs apart (05:54 to 06:53)::

   SIGNOFF PASS telluride_jd_mmse: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``--record`` wrote ``runs/signoff.csv`` byte for byte as r20 had, so every figure of the ECO layout is r20's:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r17, r22)
     - 1.1 (r22)
   * - setup, func, slow / typical / fast (ns)
     - +0.429 / +3.042 / +3.385
     - +0.429 / +3.020 / +3.369
   * - hold, func, slow / typical / fast (ns)
     - +0.263 / +0.163 / +0.104
     - +0.274 / +0.170 / +0.108
   * - setup, shift, slow (ns)
     - +26.146
     - +26.107
   * - TNS, setup and hold
     - 0
     - 0
   * - frozen: cells added, removed, resized, moved, nets rerouted
     -
     - 633, 13, 0, 0, 1,164 (every frozen item with 0 changes outside the exceptions, and no exception unused)
   * - chains
     - seven of 600, one of 599
     - six of 605, two of 604
   * - power idle, partial, full
     - 9.0%, 22.5%, 27.07 mW
     - 9.0%, 22.5%, 27.10 mW
   * - gated flops, IR drop, EM
     - 98.4%, 0.064%, 0.1105
     - 98.4%, 0.064%, 0.1181

The longest checks of the 1.1 sign-off were drc (3,558 s), rtl (1,720 s), lvs (1,486 s) and ir (1,129 s). It ran for 59 minutes, beside the 1.0 chain's bench builds, against 45 in r20.

Own checks of 1.1, in the patched copy on the ECO layout (03:27 to 05:54 before the sign-off, the last two after it): the frozen exceptions equal the ECO stage's list and the check fails with one dropped; the model's self-test; the factor-unit bench; scan shift through all eight chains (638 and 637 bits each, 0 wrong); four-state reset on RTL and netlist with no unknown output; hand-off views (clock-to-output 2.131 to 4.592 ns slow, 0.920 to 1.962 ns fast); the stand-alone constraints, 0.60 ps apart at the slow corner and 0.71 ps at the fast one (bounds 0.78 and 0.85 ps); the slot-number check; power 9.0% idle (1.77 of 19.62 mW) and 22.5% partial (6.11 of 27.10 mW), gated flops 98.4%, register clock arrivals 1.296 to 1.876 ns at the slow corner and 0.592 to 0.904 ns at the fast one; the hand-off with its sums; the netlist's power-up probe 11 of 11 and the RTL probe 150 of 150; the integration tables of the ECO layout. After the sign-off: the timing-agreement table, whose 20 worst endpoints lie at most 1 ps from the ECO flow's final figures, and whose bad input (a flow report with a line it can't read) failed; electromigration, worst 0.1181 of the limit. Every bad input failed as it must.

The release run, ``signoff run signoff/telluride_jd_mmse.toml --release --out build/signoff/release_mmse``, ran in the same checkout from 05:15 to 05:43, once the ECO layout was built and while the 1.1 chain ran its simulations, under the same lock::

   SIGNOFF PASS telluride_jd_mmse: 31 passed; not applicable: rebuilt, levels, faults

The record check passed its 21 items against ``runs/signoff.csv`` as committed, which the later ``--record`` run left unchanged.

Times
=====

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - 1.0 flow from synthesis to views (synthesis 29 s, tree 60 s, global route 25 s, detailed route 18 s, extractions 84 s)
     - 03:19
     - 03:25
   * - ECO stage, extraction, final stage, GDS, the patched synthesis and the ECO's views
     - 03:25
     - 03:34
   * - 1.0 sign-off
     - 03:27
     - 04:24
   * - 1.0 own checks
     - 04:24
     - 06:45
   * - 1.1 own checks before the sign-off
     - 03:27
     - 05:54
   * - 1.1 release run
     - 05:15
     - 05:43
   * - 1.1 sign-off
     - 05:54
     - 06:53
   * - 1.1 timing agreement and electromigration
     - 06:53
     - 06:54

The whole make took 3 h 35 min. The simulator's bench builds at -O1, one compiler process each, took about 20 minutes apiece and held both chains. Not run here: the seed-2 mutant draw and the mutant proofs, which r19 and r21 ran on release 1.1's RTL.
