r16: release candidate, make signoff from a clean checkout and the release run
==============================================================================

The release candidate is commit 986df0d. It holds the slot number on the soft-decision stream, the power-up probes of r12, the testbench of r13, the slew limit and ECO stage of r15, and one change made after a trial whole sign-off of the same RTL: each constant pin now has a tie cell of its own (see below). A clean clone of the commit, with an empty build folder, ran ``make signoff SIGNOFF_OPTIONS=--record RUN_NAME=r16``: the flow to GDS and the hand-off views, the whole sign-off with ``--record``, and every own check. The same checkout then ran ``signoff run signoff/telluride_jd.toml --release`` while the own checks went on.

Verdicts
--------

.. code-block:: text

   make signoff:         SIGNOFF PASS telluride_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                         N/A record: 19 figures were written to runs/signoff.csv, not compared
   signoff run --release: SIGNOFF PASS telluride_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults
                         RELEASE EXIT 0 after 1265 s

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis and layout to GDS, views included
     - 4 min (239 s of stages)
   * - whole sign-off inside ``make signoff``
     - 41 min (DRC with the extra rules is the longest check)
   * - own checks inside ``make signoff``
     - 1 h 52 min, most of it rebuilding gate-level harnesses after the repeated layout stages (see Noticed)
   * - ``make signoff`` in all
     - 2 h 37 min, ending with exit 2 at ``sim-power-up-fault`` (see Noticed)
   * - ``signoff run --release``
     - 21 min (1265 s)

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

The worst setup endpoint is the copy into the work memory (``u_transform_unit.work_write_data[8]``) at +0.429 ns, then the factor unit's ``combine_value`` at +0.453 ns. The flow's final stage read the 20 worst endpoints within 1 ps of the sign-off (``make timing-agreement``, largest difference -0.001 ns). Clock latency 1.660 ns, skew 0.278 ns, port skew 0.115 ns, clock slew 61 ps at the typical corner.

Layout
------

41,579 cells after synthesis, 48,779 placed, 55.2% utilization, 2,352 mm of signal wire, DRC 0 with the extra rules, LVS clean, no router marker, IR drop 0.064% (0.77 mV). The ECO added 131 cells (hold buffers mostly) and rerouted 278 nets with no router violation. Before it the extracted hold slack at the fast corner was +0.022 ns, after it +0.105 ns.

Constant pins
-------------

A trial whole sign-off of the slot-number RTL with the ECO stage (``signoff run --release`` in the working checkout) failed only on electrical and on the record, which ``--record`` renews: 12 pins over the new slew limit, worst 0.961 ns at ``rebuffer402/A``. The nets belonged to a buffer and inverter tree that ran from one ``sg13g2_tiehi`` to 3,088 constant pins (the resets of flops without reset, SRAM pins), and a second tree ran from one ``sg13g2_tielo`` to 969 SRAM test pins. The timer gives a constant net no slew, so neither the flow's repairs nor its reports saw them. The placement stage now gives each constant pin a tie cell next to it and removes the trees (4,057 pins, 813 cells removed), and the repair then shares a tie cell among at most eight neighbours. On the final database no tie cell drives a buffer. Electrical passed (19 of 19), and equivalence of the placed netlist passed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - own check (make target)
     - result on the r16 layout
   * - ``timing-agreement``, ``timing-agreement-fault``
     - the 20 worst endpoints within 1 ps of the sign-off; fails on an unparsed line
   * - ``model-test``, ``factor-bench``
     - pass; diagonal step 5 cycles (factor 881, solve 4,183 cycles)
   * - ``check-scan``
     - 8 of 8 chains shift, 4,799 flops on chains
   * - ``check-reset``
     - no unknown control output after reset, RTL and netlist
   * - ``check-em``
     - worst 0.111 of the technology LEF's limit
   * - ``check-views``
     - 123 pins in LEF, netlist and the four models; fast clock-to-output below slow in both modes (func 2.128 to 4.548 ns slow, 0.920 to 1.945 ns fast); 2 overlap rectangles give the die without the keep-out (2,875,926 um2)
   * - ``check-sdc``
     - stand-alone SDCs within their reference's offset (0.46 ps slow, 0.28 ps fast apart)
   * - ``checks-fault``, ``check-slot-fault``
     - every bad input failed as expected
   * - ``power-checks``
     - idle 9.0% (1.769 of 19.584 mW cells), partial 22.5% (6.099 of 27.065 mW total), 98.4% of flops gated (4,721 of 4,799), every pin annotated; bad inputs failed
   * - ``integration-tables``, ``integration-tables-fault``
     - tables written (committed in ``doc/generated/``); bad inputs failed

.. list-table::
   :header-rows: 1

   * - own check (make target)
     - result on the r16 layout
   * - ``handoff``
     - every view checked and collected with its sums; power at full, partial and idle load 27.07, 6.10 and 1.77 mW total, clock tree 3.88, 1.95 and 1.37 mW, SRAMs 7.48, 0.29 and 0.00 mW (estimates, typical SRAM model), typical corner, seed 1
   * - ``power-up-states``, ``power-up-states-fault``
     - 11 of 11 random starts of the final netlist pass; the bad input (post-processing state without its clear) fails in 3 of 4 starts, as it must
   * - ``sim-power-up``
     - 150 of 150 random starts pass, with the assertions on, in the make chain and in an earlier call in the same checkout
   * - ``sim-power-up-fault``
     - could not run: it ran the netlist probe's bad-input binary (8 of 10 starts failed, none with the RTL bad input's message), and ``make signoff`` stopped there with exit 2. Fixed after the run (see Noticed)

Noticed
-------

- The RTL probe's bad-input target, ``sim-power-up-fault``, ran ``build/power/power_up_fault/telluride_jd_tb``, the netlist probe's bad-input binary, instead of the RTL binary that it had just built: ``mk/power.mk`` and ``tools/sim.mk`` both defined ``POWER_UP_FAULT_BIN``, the later include won in the recipe, and the earlier one in the prerequisite. The netlist binary's name is its own since commit 5d1dd93, where ``make sim-power-up-fault`` passes: the probe fails on the RTL without the beat count's reset in 10 of 10 starts (1,007 s, mostly the build).
- Each sub-make of ``make signoff`` that needed the final database ran extraction, the ECO and the final stage again, because make remade the second and third file of the grouped pattern rule for the parasitics at every call. The repeated stages gave byte-identical layouts (the DEF that the sign-off had read and the one remade later have the same SHA-256, c089612744bd), so no result changed, but they cost about two minutes a call. The rule is explicit since commit f2ae937, after the release.
- The mutant draws of the sign-off gave 28 of 30 and 15 of 20, as in r13. Nine survivors stay open (README, Known weaknesses).
- Not run here: the seed-2 mutant draw (r13), ``make mutant-proofs`` (r13), and ``make sim-four-state`` (r12).
