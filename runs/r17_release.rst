r17: release 1.0, make signoff from a clean checkout and the release run
========================================================================

Commit 1cd0370 is the release commit. It is the r16 candidate (986df0d) with the two Makefile fixes that r16 found (5d1dd93, f2ae937), the README and run records of r16, and the run name r17 as the default of the generated tables. No RTL, testbench, constraint or layout script changed after r16.

A clean clone of the commit, with an empty build folder, ran ``make signoff SIGNOFF_OPTIONS=--record RUN_NAME=r17``: synthesis and the flow to GDS and the hand-off views, the whole sign-off with ``--record``, and every own check. As soon as the whole sign-off had ended, the same checkout ran ``signoff run signoff/telluride_jd.toml --release --out build/signoff/release`` beside the own checks.

Verdicts
--------

.. code-block:: text

   make signoff:          SIGNOFF PASS telluride_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                          N/A record: 19 figures were written to runs/signoff.csv, not compared
                          every own check passed; make exit 0
   signoff run --release: SIGNOFF PASS telluride_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults
                          record 21 of 21 items passed

``runs/signoff.csv`` as written by this run is byte-identical to the committed one from r16. The final DEF has the SHA-256 c089612744bd..., as in r16: the flow is deterministic at its fixed thread counts, so the release layout is the r16 layout rebuilt, and every figure below equals r16's.

.. list-table::
   :header-rows: 1

   * - step (wall clock, UTC, 2026-12-20)
     - time
   * - synthesis and layout to GDS, views included (15:34:54 to 15:38:59)
     - 4 min (223 s of stages)
   * - whole sign-off with ``--record`` (15:38:59 to 16:26:42)
     - 48 min; DRC with the kit's extra rules is the longest check (2,862 s)
   * - own checks (16:26:45 to 18:16:54)
     - 1 h 50 min, most of it building the gate-level and RTL harnesses; the release run shared the cores for the first 24 min
   * - ``make signoff`` in all (15:34:54 to 18:16:54)
     - 2 h 42 min, exit 0
   * - ``signoff run --release`` (16:26:47 to 16:50:53)
     - 24 min (longest check: equivalence of the RTL, 1,439 s). Its DRC note: the kit's extra rules are not run at a release of over 10,000 cells; they ran, and passed, in the whole sign-off above

Timing
------

Worst slack in ns from the sign-off. TNS is 0 at every corner in both modes.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.429
     - +3.042
     - +3.385
     - +0.263
     - +0.163
     - +0.104
   * - shift
     - +26.146
     - +26.747
     - +27.090
     - +0.263
     - +0.163
     - +0.104

Worst endpoint ``u_transform_unit.work_write_data[8]`` at +0.429 ns. ``make timing-agreement``: the flow's final figure of the 20 worst endpoints lies within 1 ps of the sign-off's (largest difference -0.001 ns). Clock latency 1.660 ns, skew 0.278 ns, port skew 0.115 ns, clock slew 61 ps.

Layout and sign-off figures
---------------------------

41,579 cells after synthesis, 48,779 placed, 55.2% utilization, cell area 708,082 um2, 2,352 mm of signal wire; DRC 0 with the extra rules, LVS clean, no router marker; static IR drop 0.064% (0.767 mV, VSS; VDD 0.050%); coverage 99.3% of lines and 96.1% of branches; mutants 28 of 30 and 15 of 20 caught, with survivors 15 and 27 of the first draw and 90, 92, 97, 103 and 104 of the control draw, the same as in r13 and r16.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - own check (make target)
     - result on the r17 layout
   * - ``timing-agreement``, ``timing-agreement-fault``
     - 20 worst endpoints within 1 ps of the sign-off; the table fails on an unparsed line
   * - ``model-test``, ``factor-bench``
     - pass; diagonal step 5 cycles (factor 881, solve 4,183 cycles)
   * - ``check-scan``
     - 8 of 8 chains shift, 4,799 of 4,799 scan flops on chains
   * - ``check-reset``
     - no unknown control output after reset, RTL and netlist
   * - ``check-em``
     - worst 0.1105 of the technology LEF's limit
   * - ``check-views``
     - 123 pins in LEF, netlist and the four models; func clock-to-output 2.128 to 4.548 ns slow, 0.920 to 1.945 ns fast; shift 2.129 to 4.548 ns slow, 0.920 to 1.945 ns fast; the L outline as two overlap rectangles
   * - ``check-sdc``
     - stand-alone SDCs at most 0.46 ps (slow) and 0.28 ps (fast) from the source constraints, within the reference register's offset (0.47 and 0.26 ps)
   * - ``checks-fault``, ``check-slot-fault``
     - every bad input failed as it must
   * - ``power-checks``
     - idle 9.0% (1.769 of 19.584 mW standard cells), partial 22.5% (6.099 of 27.065 mW total), 98.4% of flops gated, every pin annotated; bad inputs failed
   * - ``integration-tables``, ``integration-tables-fault``
     - tables written (``doc/generated/``, now naming r17; their figures are r16's); bad inputs failed
   * - ``handoff``
     - every view checked and collected with ``SHA256SUMS``; power at full, partial and idle load 27.07, 6.10 and 1.77 mW total, clock tree 3.88, 1.95 and 1.37 mW, SRAMs 7.48, 0.29 and 0.00 mW (estimates), typical corner, seed 1
   * - ``power-up-states``, ``power-up-states-fault``
     - 11 of 11 random starts of the final netlist pass; the bad input fails in 3 of 4 starts
   * - ``sim-power-up``, ``sim-power-up-fault``
     - 150 of 150 random RTL starts pass with the assertions on; the RTL without the output beat count's reset fails in 10 of 10 starts

Hand-off sums
-------------

SHA-256 of the views that ``make handoff`` collected (first 12 digits):

.. code-block:: text

   3ef669c78d8f  telluride_jd.gds
   71b9ea0c762d  telluride_jd.lef
   ad00ecbeff3c  telluride_jd.v
   e971ec571705  telluride_jd.spef
   d9d1a16030cb  telluride_jd_max.spef
   a51ac13c3190  telluride_jd_min.spef
   0361449c1bca  telluride_jd_func.sdc
   e8b2b4ec81c1  telluride_jd_shift.sdc
   0411dfb1ea5c  telluride_jd_func_slow.lib
   1baf45494f20  telluride_jd_func_fast.lib
   6273128bc7e7  telluride_jd_shift_slow.lib
   6dce0d3139fe  telluride_jd_shift_fast.lib
   bae523af6839  telluride_jd_power.rpt

Noticed
-------

- The whole sign-off took 48 minutes here against 41 in r16, and the own checks as long as in r16 although no layout stage was repeated: the release run shared the 15 cores with the own checks for 24 minutes, and the harness builds are most of the own checks' time.
- The abstract LEF gives antenna figures on every output and on 75 of the 83 inputs; the eight without (``s_samples_tdata[15:10]`` and ``[27:26]``) are the sample beat's ignored bits, which nothing in the final netlist reads.
- Not run here: the seed-2 mutant draw (r13), ``make mutant-proofs`` (r13) and ``make sim-four-state`` (r12). The nine open survivors are listed in the README under Known weaknesses.
