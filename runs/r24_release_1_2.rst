==================================================================
r24: release 1.2, make signoff of the three releases at 053aef6
==================================================================

A clean clone of commit 053aef6 with an empty build folder ran ``make signoff SIGNOFF_OPTIONS=--record RUN_NAME=r24`` from 13:00 to 14:33 (5,555 s), and make exited 0: release 1.0 and the ECO layout of release 1.1 were rebuilt bit for bit and signed off, the 122.88 MHz grade was synthesised, laid out and signed off, and every own check of the project passed on the three layouts, each bad input failing. In the same checkout ``signoff run signoff/telluride_jd_122m88.toml --release --out build/signoff/release_122m88`` then gave ``SIGNOFF PASS telluride_jd_122m88: 31 passed; not applicable: rebuilt, levels, faults`` with nothing open (14:32 to 14:49, 996 s). The race that this run showed in ``make signoff`` (Noticed) was mended in a10c309, and release 1.2 is made from that commit in run r25, which gave every figure of this run again (``runs/r25_release_1_2.rst``).

The three chains ran side by side (``make -j 3``), each layout stage at four threads, and the sign-offs one at a time under the lock. The simulator's bench builds now split their C++ into files and compile with six jobs (baaa320): the RTL power-up bench built in 43 to 66 s and the gate-level bench in 188 to 199 s, where each bench build took about 20 minutes in one process in r22. ``make signoff`` of two releases took 3 h 35 min in r22; of three, 1 h 33 min here.

Verdicts
========

::

   SIGNOFF PASS telluride_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record        (13:04 to 13:32)
   SIGNOFF PASS telluride_jd_mmse: 30 passed; not applicable: rebuilt, levels, faults, record           (13:32 to 14:03)
   SIGNOFF PASS telluride_jd_122m88: 30 passed; not applicable: rebuilt, levels, faults, record         (14:03 to 14:32)
   SIGNOFF PASS telluride_jd_122m88: 31 passed; not applicable: rebuilt, levels, faults                 (--release, 14:32 to 14:49)

The ``--record`` runs left the rows of 1.0 and 1.1 in ``runs/signoff.csv`` byte for byte as r22 wrote them and added the grade's 19 rows.

Releases 1.0 and 1.1
====================

``make check-release-1.0`` found ``build/flow/10_final.def: OK`` against r17's SHA-256 (c089612744bd...), and ``make check-release-1.1`` ``build/mmse/10_final.def: OK`` against r22's (43e0e752a60d...); each failed on its DEF with one line added. Every own check gave the figures of r22: timing agreement within 1 ps on the 20 worst endpoints, diagonal step 5, scan shift 8 of 8 chains with 0 wrong bits, four-state reset with no unknown output, electromigration 0.1105 (1.0) and 0.1181 (1.1) of the limit, stand-alone constraints 0.60 and 0.71 ps (1.0) and 0.46 and 0.28 ps (1.1) apart, power 9.0% idle and 22.5% partial (27.07 and 27.10 mW at full load), gated flops 98.4%, the frozen exceptions equal to the ECO stage's list, power-up probes 11 of 11 netlist and 150 of 150 RTL starts, their bad inputs failing in 3 of 4 and 10 of 10.

The 122.88 MHz grade
====================

Synthesis (``tools/grade/synth.tcl``) took 107 s, and the layout stages: floorplan 0, scan swap 1, grid 0, global placement 13, scan stitching 0, placement 3, clock tree 82, global route 18, detailed route 10, extraction 28, ECO 10, extraction 28, final 4, GDS 8, abstract 1, stand-alone constraints 5, views 8 seconds. The final DEF has SHA-256 1943349713d5..., the same as the second layout of r23, so the routed picture of r23 (``runs/r23_grade_routed.png``) is this layout. ``make grade-trial`` on the 1.1 layout gave the table of r23 again (-0.129 ns, 12 failing endpoints), since that layout is r22's bit for bit.

Its sign-off figures beside 1.1's from the same run:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.2 grade at 8.138 ns (r24)
     - 1.1 at 8.695 ns (r24, as r22)
   * - setup, func, slow / typical / fast (ns)
     - +0.344 / +2.400 / +2.911
     - +0.429 / +3.020 / +3.369
   * - hold, func, slow / typical / fast (ns)
     - +0.273 / +0.167 / +0.105
     - +0.274 / +0.170 / +0.108
   * - setup, shift, slow / typical / fast (ns)
     - +26.181 / +26.820 / +27.173
     - +26.107 / +26.725 / +27.074
   * - hold, shift, slow / typical / fast (ns)
     - +0.273 / +0.167 / +0.105
     - +0.274 / +0.170 / +0.108
   * - TNS, setup and hold, both modes, every corner
     - 0
     - 0
   * - mean clock arrival slow / fast, clock skew, port skew, worst clock slew
     - 1.749 / 0.742 ns, 0.238 ns, 0.083 ns, 54 ps
     - 1.667 / 0.745 ns, 0.281 ns, 0.112 ns, 81 ps
   * - cells synthesised, registers, placed cells, utilization
     - 42,536, 4,851, 49,716, 55.9%
     - 42,270, 4,838, 49,399, 55.4%
   * - wire length, vias
     - 2,485,853 um, 371,527
     - 2,422,596 um, 363,728
   * - static IR drop
     - 0.061% (0.73 mV)
     - 0.064% (0.77 mV)
   * - coverage lines, branches; mutants all, control
     - 99.3%, 96.1%; 29 of 30, 15 of 20
     - 99.3%, 96.1%; 29 of 30, 15 of 20

The grade's ``[frozen]`` table against the 1.1 DEF passed with 0 changes in ports, pins, pin order and outline. Its other counts (7,587 cells added, 7,270 removed) only say that the grade is a new netlist and placement, which the table does not hold.

Own checks of the grade, in its copy of the sources (``build/grade/src``) at ``PERIOD_NS=8.138``:

- pin table: ``make check-grade-pins`` found ``grade/flow/pins.txt`` equal to what the 1.1 DEF gives (123 pins); the DEF with one pin moved failed.
- abstract against 1.1's: ``make check-abstract`` passed (outline, 28 VDD and 29 VSS TopMetal1 shapes, keep-out 1621.08 967.68 2161.44 1451.52 open, no obstruction over it); the abstract with one VDD stripe a pitch west failed on VDD.
- the model's self-test; the factor-unit bench, diagonal step 5 cycles.
- scan shift through the netlist: 8 of 8 chains, 607, 607, 607, 606, 606, 606, 606, 606 flops, 0 wrong bits; its bad inputs failed.
- four-state reset: no unknown output in the RTL or the netlist.
- views: clock-to-output 2.104 to 4.423 ns slow, 0.898 to 1.836 ns fast; all seven bad inputs failed. Stand-alone constraints 0.21 ps (slow) and 0.24 ps (fast) from the source constraints' slacks in both modes; their bad inputs failed.
- slot-number check and its bad input; floorplan check and its bad input.
- power at 8.138 ns (``+period_ns=8.138``), typical corner, seed 1: full load 29.56 mW (standard cells 21.56, clock tree 4.59, SRAMs 7.99, estimated), partial 6.47 mW, idle 1.66 mW; idle standard cells 7.7% and partial load 21.9% of full load (limits 15% and 45%); every pin annotated.
- gated flops 98.4%; clock insertion over every register and SRAM clock pin 1.389 to 1.897 ns at the slow corner (spread 0.509 ns) and 0.622 to 0.890 ns at the fast corner (0.268 ns); over the registers alone 1.519 to 1.886 ns with a mean of 1.749 ns, and 0.639 to 0.827 ns (integration notes' clock table). The sign-off reports a clock skew of 0.238 ns by its own measure.
- electromigration from the sign-off's currents: worst 0.1093 of the technology LEF's limit (Metal1); the four bad inputs (currents twice the limit, an unparsed line, an empty file, no Via4 limit) failed.
- the integration tables of the grade (``doc/generated/grade/``) and their bad input; the hand-off views in ``build/grade/work/handoff/``.
- power-up probes: 11 of 11 netlist and 150 of 150 RTL starts passed at 8.138 ns; the bad inputs failed in 3 of 4 and 10 of 10.
- timing agreement: the grade's 20 worst slow-corner setup endpoints in the sign-off and in the flow's final report differ by at most 1 ps; the report with an unparsed line failed.

Full-load power rises from 27.10 to 29.56 mW, 9% for 7% more clock; the grade's fresh netlist and tree account for the rest, and its idle power is lower than 1.1's (1.66 against 1.78 mW), since its clock tree at idle draws 1.23 against 1.37 mW.

Noticed
=======

- ``make grade-check-em grade-check-em-fault`` under ``-j 3`` started the current-density check twice side by side, once for each target, each writing the same log; both gave 0.1093 and the fault target then ran its bad inputs. The 1.1 pair has the same shape. The result stands, but the two writers of one file are a race; a10c309 runs the two one after the other (r25).
- The sign-off's own power figure (25.43 mW) is its own estimate; the project's ratios come from the gate-level testbench above.
