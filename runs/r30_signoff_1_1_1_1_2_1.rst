=========================================
r30: sign-off of releases 1.1.1 and 1.2.1
=========================================

Releases 1.1.1 and 1.2.1 are the pairing ECO of run r29 on the layouts of releases 1.1 and 1.2. This run signed both off from a clean clone of commit fe0c1b9, with an empty build folder (a link to ``/var/cache``), on the machine of r29: ``make signoff SIGNOFF_OPTIONS=--record RUN_NAME=r30``. It exited 0 after 4,356 s (1 h 13 min). The two chains ran side by side, with the sign-off runs one at a time under the lock.

Verdicts
========

::

   SIGNOFF PASS telluride_jd_mmse_paired: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS telluride_jd_122m88_paired: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-offs took 1,312 s and 1,352 s. With ``--record`` the ``record`` check wrote 19 figures of each configuration into ``runs/signoff.csv``, which is committed from this run. The sign-off command reported version 1.6d.

In the same clone after ``make signoff``, ``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME`` of each configuration, one after the other, applied the release bars, with nothing open::

   SIGNOFF PASS telluride_jd_mmse_paired: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS telluride_jd_122m88_paired: 31 passed; not applicable: rebuilt, levels, faults

They took 1,067 s and 887 s. Their notes say that they left out the kit's extra DRC rules, because the design has over 10,000 cells, and did not check density.

Layouts
=======

The layouts that the ECOs start from came out bit for bit as they were signed off, and the ECO layouts as in r29:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF SHA-256, first 12 digits
     - as
   * - release 1.0
     - c089612744bd
     - r17
   * - release 1.1
     - 43e0e752a60d
     - r22
   * - release 1.2
     - 1943349713d5
     - r24, r25
   * - release 1.1.1
     - d5ead27d5f4e
     - r29
   * - release 1.2.1
     - a97fa6997d14
     - r29

Own checks
==========

Every own check of both chains passed, and each check's bad input failed as it must: the frozen exceptions (10 and 12 entries, as the ECO stage listed them), the pin table of 1.2.1 (123 pins) and its abstract against that of 1.1.1, scan shift through all eight chains, the four-state reset check, the hand-off views and constraints, the slot-number check, the power ratios and gated flops, the integration tables, the hand-off, the power-up probes, the timing agreement with the sign-off and electromigration.

- The constraint check agrees within 0.57 ps at the slow corner and 0.79 ps at the fast one on 1.1.1 (bounds 0.69 and 0.91 ps), and within 0.94 and 0.90 ps on 1.2.1 (bounds 1.09 and 1.04 ps). Each hand-off reference shares no clock gate with a port register.
- Electromigration: worst 0.119 of the limit on 1.1.1 and 0.110 on 1.2.1.
- Flops behind clock gates: 4,765 of 4,843 and 4,778 of 4,856, 98.4% on both.
- Power-up probes: 150 of 150 RTL starts and 11 of 11 netlist starts on both, and on the bad copies 10 of 10 RTL starts and 3 of 4 netlist starts failed.
- The timing agreement table puts the sign-off's worst setup endpoint of 1.1.1 at +0.429 ns against +0.428 ns in the flow.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2.1
   * - setup, func, slow / typical / fast
     - +0.429 / +3.017 / +3.367 ns
     - +0.344 / +2.398 / +2.909 ns
   * - hold, func, slow / typical / fast
     - +0.274 / +0.170 / +0.108 ns
     - +0.273 / +0.167 / +0.101 ns
   * - setup shift slow, hold shift fast
     - +26.101, +0.108 ns
     - +26.178, +0.101 ns
   * - mean clock arrival, slow / fast
     - 1.669 / 0.745 ns
     - 1.756 / 0.746 ns
   * - port skew
     - 0.115 ns
     - 0.083 ns
   * - slot time, eight users
     - 36,628 cycles
     - 36,628 cycles
   * - idle and partial-load power, full load
     - 9.0%, 22.5%, 27.14 mW
     - 7.7%, 21.9%, 29.60 mW
   * - static IR drop
     - 0.064% (0.768 mV)
     - 0.061% (0.735 mV)
   * - coverage, lines and branches
     - 99.3%, 96.2%
     - 99.3%, 96.2%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - cells synthesized (counted), placed
     - 42,539 (40,402), 49,468
     - 43,554 (41,685), 49,788
   * - cells added, removed, moved, resized by the ECO
     - 69, 0, 0, 0
     - 72, 0, 0, 0
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

Notes
=====

- The integration tables of 1.1.1 written in this run differ from those written in the r29 checkout from the same DEF by 1 ps in a few clock entries and the port skew at the fast corner and by 0.01 mW in the clock tree's power at full load. Those of this run are committed.
- The surviving mutants are 15 and 27 of the 30 and 90, 92, 97, 103 and 104 of the control 20 on both releases. Mutant 27, which release 1.1's draw caught, is the one that r13 argues equivalent.
