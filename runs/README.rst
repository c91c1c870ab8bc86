====
Runs
====

One row for each run that decided something. Slack is the worst at the slow corner in functional mode unless noted, in ns. Area is the standard-cell area without fillers, in um2. Each run has a record beside this table. ``signoff.csv`` holds the main figures of the last passing whole sign-off, as its ``--record`` option writes them.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - r01
     - synthesis (``LANES`` 4 and 3)
     - -
     - -
     - -
     - -
     - -
     - 41,632 cells at 4 lanes, 38,143 at 3
   * - r02
     - legalised placement, ideal clocks
     - +0.179
     - 0
     - -0.606
     - -
     - -
     - 1,650,505 with macros (54%)
   * - r03
     - testbench, mutants, equivalence, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - r04
     - clock tree, routing, GDS
     - +0.350 (extracted, sign-off)
     - 0
     - +0.056 (fast)
     - 0
     - 0 router markers
     - 689,399 cells, 47,071 instances
   * - r05
     - whole sign-off (both modes, three corners)
     - +0.350
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 689,399
   * - r06
     - own checks, RTL gating, rebuilt layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - r07
     - whole sign-off after the freeze, SIGNOFF PASS
     - +0.120
     - 0
     - +0.026 (fast)
     - 0
     - 0
     - 684,537
   * - r08
     - clean rebuild, whole sign-off and own checks, SIGNOFF PASS
     - +0.120
     - 0
     - +0.026 (fast)
     - 0
     - 0
     - 684,537
   * - r09
     - second-review changes, rebuilt layout, whole sign-off, SIGNOFF PASS
     - +0.014
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 689,996
   * - r10
     - setup repair at maximum RC on a copy of the flow, slack only, not adopted
     - -0.001
     - -
     - +0.050 (fast)
     - 0
     - -
     - -
   * - r11
     - final testbench on the r09 netlists, power windows from seed 1, power-up states (1 of 11 fails)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r12
     - RTL simulation and gate-level simulation of the r09 netlist from random power-up states (0 of 150 and 0 of 11 fail)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r13
     - testbench with the output slot number, mutant survivors of both draws, 3 of 12 proved equivalent
     - -
     - -
     - -
     - -
     - -
     - -
   * - r14
     - integration figures and hand-off power on the routed layout of the frozen design, from scripts
     - -
     - -
     - -
     - -
     - -
     - -
   * - r15
     - slew limit and ECO stage on the RTL of r09, slack and electrical only
     - +0.398
     - 0
     - +0.109 (fast)
     - 0
     - 0
     - 706,068
   * - r16
     - make signoff from a clean checkout of 986df0d (whole sign-off SIGNOFF PASS, record written) and signoff run --release (SIGNOFF PASS); own checks up to the power-up probes
     - +0.429
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 708,082
   * - r17
     - release 1.0: make signoff from a clean checkout of 1cd0370 (whole sign-off SIGNOFF PASS, every own check passed, exit 0) and signoff run --release (SIGNOFF PASS); layout byte-identical to r16
     - +0.429
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 708,082
   * - r18
     - block-level mutant proofs: the unchanged copy proved and a seeded fault found; 8 block-level survivors without an answer in 600 s each
     - -
     - -
     - -
     - -
     - -
     - -
   * - r19
     - release 1.1 ECO on the routed 1.0 database: 633 cells added, 13 removed, none moved or resized; partial sign-offs of every check but bench, lock, design and record pass, frozen with the stage's list as exceptions
     - +0.429
     - 0
     - +0.108 (fast)
     - 0
     - 0
     - 715,973
   * - r20
     - make signoff of both releases from a clean checkout of e41f724: 1.0 SIGNOFF PASS (layout bit for bit as r17), 1.1 SIGNOFF PASS and --release PASS; make stopped at the stand-alone constraints' check of 1.1 (53 ps), mended in 2bf2365
     - +0.429
     - 0
     - +0.108 (fast)
     - 0
     - 0
     - 715,973
   * - r21
     - mutant proofs on release 1.1's RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - r22
     - release 1.1: make signoff of both releases from a clean checkout of 8c5af71, exit 0: 1.0 SIGNOFF PASS 29 (layout bit for bit as r17), 1.1 SIGNOFF PASS 30 and --release PASS 31 (layout bit for bit as r19), every own check passed on both layouts
     - +0.429
     - 0
     - +0.108 (fast)
     - 0
     - 0
     - 715,973
   * - r23
     - 122.88 MHz grade: the 1.1 layout timed at 8.138 ns (-0.129 ns, 12 failing endpoints), then the 1.1 RTL synthesised at 8.138 ns and laid out twice, the second time with the 1.1 pins from a table; partial sign-off passes, whole sign-off of the grade in a working build
     - +0.344
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 730,137
   * - r24
     - release 1.2: make signoff of the three releases from a clean checkout of 053aef6, exit 0 in 1 h 33 min: 1.0 SIGNOFF PASS 29 and 1.1 SIGNOFF PASS 30 (both layouts bit for bit as r17 and r22), the 122.88 MHz grade SIGNOFF PASS 30 and --release PASS 31, every own check passed on the three layouts
     - +0.344
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 730,136
   * - r25
     - release 1.2 from a10c309 (the electromigration check and its bad inputs one after the other): make signoff of the three releases from a clean checkout, exit 0 in 1 h 36 min, SIGNOFF PASS 29, 30 and 30, --release of the grade PASS 31; layouts and figures as r24
     - +0.344
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 730,136
   * - r26
     - synthesis of the three releases and the sign-off's lock and size checks under the planned size of 31,000 cells (bar 46,500): PASS for ``telluride_jd``, ``telluride_jd_mmse`` and ``telluride_jd_122m88``
     - -
     - -
     - -
     - -
     - -
     - 41,579, 42,270 and 42,536 cells synthesized (39,671, 40,250 and 40,638 counted)
   * - r27
     - RTL testbench workload run with a probe of the sample port: closed 31,305 cycles after a slot's last beats with four lanes, 45,367 with three
     - -
     - -
     - -
     - -
     - -
     - -
   * - r28
     - make signoff of the three releases from a clean checkout of 66817bd, planned size 31,000 cells: exit 0 in 2 h 8 min, SIGNOFF PASS 29, 30 and 30; layouts and figures as r25
     - +0.344
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 730,136
   * - r29
     - pairing ECO on the 1.1 and 1.2 layouts (releases 1.1.1 and 1.2.1), whole sign-off of both in the working checkout without ``--record``: 30 passed each, ``record`` open; own checks of both after the constraint check's mend
     - +0.429 (1.1.1), +0.344 (1.2.1)
     - 0
     - +0.108, +0.101 (fast)
     - 0
     - 0
     - 716,895 and 731,089
   * - r30
     - make signoff of releases 1.1.1 and 1.2.1 from a clean checkout of fe0c1b9: exit 0 in 1 h 13 min, SIGNOFF PASS 30 and 30, every own check passing; the 1.0, 1.1 and 1.2 layouts bit for bit and the ECO layouts as r29; both ``--release`` runs PASS 31
     - +0.429 (1.1.1), +0.344 (1.2.1)
     - 0
     - +0.108, +0.101 (fast)
     - 0
     - 0
     - 716,895 and 731,089
