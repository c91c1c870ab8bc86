=====================================================
r20: make signoff of both releases, the 1.1 candidate
=====================================================

A clean clone of commit e41f724 with an empty build folder ran ``make signoff SIGNOFF_OPTIONS=--record RUN_NAME=r20``, which rebuilds release 1.0 and the 1.1 ECO and signs both off side by side, from 23:39. Release 1.0 rebuilt its r17 layout bit for bit and signed off again. The ECO's whole sign-off passed. The 1.1 chain of own checks stopped at its stand-alone constraints, which were then mended, and its remaining checks were run by hand at the same commit.

Release 1.0
===========

``make check-release-1.0`` found the rebuilt DEF equal to r17's (SHA-256 c089612744bd...), and its bad input, the DEF with one line added, failed as it must. The whole sign-off gave ``SIGNOFF PASS telluride_jd: 29 passed`` in 55 minutes, with every figure as in r17, so ``runs/signoff.csv`` kept its 1.0 rows. The 1.0 chain of own checks went on beside the 1.1 one and passed each check it reached: timing agreement with the sign-off on the 20 worst endpoints, the model's self-test, the factor-unit bench (diagonal step 5), scan shift (8 of 8), four-state reset (0 unknown), electromigration (worst 0.1105 of the limit), hand-off views, stand-alone constraints (0.46 and 0.28 ps apart, as in r17), the slot-number check, power (9.0% idle, 22.5% partial, gated flops 98.4%), the integration tables and the hand-off, the netlist's power-up probe (11 of 11) and its bad input (3 of 4 failing), and the RTL probe (150 of 150). The RTL probe's bad input failed 10 of 10. Each check's bad inputs failed as they must, and the chain ended at 02:29 with every 1.0 check passed.

Release 1.1
===========

The ECO stage rebuilt the layout of r19 bit for bit (DEF SHA-256 43e0e752a60d...), in 19 s, with 36 s of extraction.

The whole sign-off, ``signoff run signoff/telluride_jd_mmse.toml --record`` (as ``make signoff`` runs it, under the lock that keeps the two sign-offs apart), 45 minutes::

   SIGNOFF PASS telluride_jd_mmse: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r17)
     - 1.1 (r20)
   * - setup, func, slow / typical / fast (ns)
     - +0.429 / +3.042 / +3.385
     - +0.429 / +3.020 / +3.369
   * - hold, func, slow / typical / fast (ns)
     - +0.263 / +0.163 / +0.104
     - +0.274 / +0.170 / +0.108
   * - setup, shift, slow (ns)
     - +26.146
     - +26.107
   * - TNS
     - 0
     - 0
   * - clock insertion delay, skew, port skew, worst slew
     - 1.660 ns, 0.278 ns, 0.115 ns, 61 ps
     - 1.667 ns, 0.281 ns, 0.112 ns, 81 ps
   * - cells placed, cell area, utilisation
     - 48,779, 708,082 um2, 55.2%
     - 49,399, 715,973 um2, 55.4%
   * - frozen: cells added, removed, resized, moved, nets rerouted
     -
     - 633, 13, 0, 0, 1,164
   * - coverage, lines and branches
     - 99.3%, 96.1%
     - 99.3%, 96.1%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - IR drop, DRC, LVS, router markers
     - 0.064%, 0, clean, 0
     - 0.064%, 0, clean, 0
   * - slot cycles of the workload
     - 36,628
     - 36,628

The longest checks were drc (3,212 s with the kit's extra rules), rtl (1,679 s), lvs (1,424 s) and ir (1,096 s). ``--record`` added the ECO's 19 rows to ``runs/signoff.csv``.

Own checks of the 1.1 chain, in the patched copy on the ECO layout: the frozen exceptions equal the stage's list (46 entries) and the check fails with one dropped; the model's self-test and the factor-unit bench pass; scan shift through all eight chains (604 and 605 flops); four-state reset with no unknown output on RTL and netlist; hand-off views. Then ``check-sdc`` failed::

   FAIL  func_slow: worst slack within the reference's offset of the source constraints, 0.71 ps
         (setup +0.4281, hold +0.2738 ns; apart at output_hold_ns +0.3994 against +0.4528 ns)

The stand-alone SDCs count the port budgets from one register, the one nearest the mean clock arrival at both corners. On the ECO layout that was ``u_output_unit.g_entry[3].entry[10]``, whose clock passes the output unit's gate and two of its buffers, as the ``m_soft`` output registers' does. Timed from it, the output paths get the removal of common-path pessimism for that share, 53 ps of hold at the slow corner and 29 ps at the fast one, which the source constraints' per-corner register (and the mean itself) do not give. In 1.0 the register was in a lane and shared only the top of the tree. ``flow/standalone_sdc.tcl`` now passes over a register that shares a clock gate with a port register (commit 2bf2365). On the ECO layout it takes ``u_factor_unit.operand_y[31]`` (0.62 and 0.68 ps from the mean), and ``check-sdc`` passes 0.60 and 0.71 ps apart. The 1.0 SDCs stay byte for byte those of r17, because 1.0's register is kept.

The rest of the 1.1 chain was run by hand at e41f724 in the same checkout, each step as ``make RUN_NAME=r20 mmse-TARGET``: the bad inputs of the scan, reset and view checks and the slot-number check failed as they must; power 9.0% idle (1.77 of 19.62 mW) and 22.5% partial (6.11 of 27.10 mW), gated flops 98.4%, clock skew and insertion as above; the netlist's power-up probe 11 of 11 and its bad input 3 of 4 failing; the RTL probe 150 of 150 and its bad input 10 of 10 failing; the integration tables of the ECO layout; after the sign-off, electromigration (worst 0.1181 of the limit) with its four bad inputs failing.

After the mend, in the same checkout moved to commit 6724458, which holds it: ``make RUN_NAME=r20 mmse-check-sdc mmse-check-sdc-fault mmse-handoff`` passed. The constraints agree within 0.60 ps at the slow corner and 0.71 ps at the fast one (bounds 0.78 and 0.85 ps), both bad copies fail, and the hand-off of release 1.1 was collected with its sums::

   pass  func_slow: worst slack within the reference's offset of the source constraints, 0.78 ps
         (setup +0.4281, hold +0.2738 ns; at most 0.60 ps apart, output_hold_ns)
   constraint faults: both bad copies failed as expected

Then ``signoff run signoff/telluride_jd_mmse.toml --release --out build/signoff/release_mmse`` gave ``SIGNOFF PASS telluride_jd_mmse: 31 passed`` with nothing open, in 26 minutes, its record among them.

Times
=====

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - 1.0 flow from synthesis to views
     - 23:39
     - 23:47
   * - ECO stage, extraction, final stage, GDS and the patched synthesis
     - 23:47
     - 23:50
   * - 1.0 sign-off
     - 23:45
     - 00:40
   * - 1.0 own checks
     - 00:40
     - 02:29
   * - 1.1 own checks up to the failing one
     - 23:50
     - 00:14
   * - 1.1 own checks by hand
     - 00:14
     - 02:30
   * - 1.1 sign-off (waited for the lock until 00:48)
     - 00:48
     - 01:34
   * - 1.1 release run
     - 01:35
     - 02:01

Not run at one commit: the whole ``make signoff`` of 1.1 after the mend. The ECO's own checks of the timing agreement do not exist, since that table is made for 1.0 only.
