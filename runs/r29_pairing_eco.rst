=======================================================
r29: the pairing ECO on the release 1.1 and 1.2 layouts
=======================================================

Releases 1.1 and 1.2 decide which of two mismatched slots to discard from the difference of their numbers alone (``responses_older = number_distance < 4'd8`` in the sequencer). That tells the older slot only while the two numbers are fewer than 8 apart. After a loss of 8 to 15 sample slots, or 9 to 15 response slots, the newer slots are discarded and a slot can be paired with the slot 16 later on the other stream, whose soft decisions are then wrong with no gap in the output numbers. Release 1.0 has the same rule. The mend keeps the number of the last paired slot (the load cycle of every pairing, disabled slots included) with a flag that reset clears, and discards the slot whose number is fewer steps ahead of it, an equal number counting as 16 steps. Before the first pairing after reset the old rule stands.

The mend is made in releases 1.1 and 1.2, as releases 1.1.1 and 1.2.1, by a functional ECO on each routed database. Release 1.0 is withdrawn instead. This run built the patch, the test, the ECO stage and both layouts in one working checkout on a new machine, and judged them with partial and whole sign-off runs and the project's own checks. The sign-off of both releases from a clean checkout is run r30.

Test
====

``eco/pairing.patch`` mends the sequencer and the reference model's pairing rule (with seven new self-test cases), and adds the testbench run ``pairing``. It loses 3 sample slots, 5 response slots and 8 to 15 slots in a row on each stream in turn, sending the lost slots whole on the other stream, then sends two slots on both streams. Every beat is compared with the model, and after each loss the run checks the number of discarded slots on each stream, the beat count and the output slot numbers, whose gap must count the loss. The sign-off's bench takes at most twelve runs, so ``pairing`` starts with the whole ``malformed`` sequence from power-up, resets the block and then runs the losses, and the sign-off runs it in place of ``malformed``. It takes about 10 s in the two-state simulator.

On the mended RTL, ``+test=pairing``::

   [507090] loss of 8 sample slots: output slot numbers 5 11 12 5 6
   [1588361] test pairing: 57 slots paired (4 disabled), 3300 output beats checked, 6 sample and 10 response slots dropped, 98 and 97 discarded
   BENCH PASS

With the sequencer of release 1.1 in a copy, and the same model and testbench, the losses of 3 sample slots and 5 response slots pass and the first loss of 8 sample slots fails::

   [475747] response slot 13 discarded: the waiting sample slot is 5
   [475753] ERROR sample port reopened before its slot was paired
   [475764] ERROR response port still closed 16 cycles after its slot was released
   [1749756] watchdog: test pairing still running after 1749756 cycles
   BENCH FAIL

Two other changes to the testbench came with it:

- The ``malformed`` run's case of numbers 8 apart (responses 2, samples 10, right after slot 10 was paired) expected the sample slot to be discarded. Under the mended rule the response slot is the older there (8 steps against 16), so the case now uses 3 and 11, which both rules decide alike, as after a loss of 8 response slots.
- The check that a released port reopens within 16 cycles never fired in the two-state simulator. It had made ``sample_reopen_by`` and ``response_reopen_by`` locals of the monitor's clock process, cleared every cycle. Reading them at the end of the run keeps them, and the check now gives the second error above. Every run passes with it.

ECO stage
=========

``eco/pairing.tcl`` is the loading ECO's stage with the ports of ``eco/pairing_logic.sv`` (59 cells with 5 flops, synthesised alone at 8.138 ns). Its inputs are the slot numbers of the sample port and the decoder, the slot state, the load register and the old next states of the two release registers. Its outputs replace the data pins of ``samples_release`` and ``responses_release``. In the idle state the old rule releases exactly one slot, and only on a mismatch, so that case alone is decided again. The stage runs in the copy of each release, with that release's settings and constraints.

Two faults were found and mended in the stage before the layouts below:

- Placed by their pins, the five flops landed between the sample port and the decoder, where no leaf of the slot clock lay within 150 um. The two leaf drivers that the stage added hung on the slot clock's root, an ``sg13g2_inv_2``, whose slew rose to 127 ps, and the fast-corner hold slack of 1.1.1 fell from +0.106 to +0.079 ns (``u_sequencer.settle_count[0]`` from a lane's scan output). The flops now start beside the load register and take the existing leaves.
- Three of the five flops took the reset net of the nearest sequencer register, which was a tied clear of a register without reset. The sign-off's ``rtl`` and ``equiv`` checks of 1.1.1 failed on them (``paired_number[1]``, ``[2]`` and ``paired_valid``, next states and resets), and ``equiv`` also listed two ``collected`` registers of the lane feed. The project's four-state reset check passed, because it reads the ports only. The stage now takes the nearest register whose clear is driven by the reset tree, and every check passed afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.1
     - release 1.2.1
     - release 1.2
   * - cells added, removed, moved, resized (limit 140, 0, 0)
     - 69, 0, 0, 0
     -
     - 72, 0, 0, 0
     -
   * - nets rerouted by the stage
     - 95
     -
     - 102
     -
   * - setup, slow, func
     - +0.429 ns
     - +0.429 ns
     - +0.344 ns
     - +0.344 ns
   * - hold, fast, func
     - +0.108 ns
     - +0.108 ns
     - +0.101 ns
     - +0.105 ns
   * - mean clock arrival, slow / fast
     - 1.669 / 0.745 ns
     - 1.667 / 0.745 ns
     - 1.756 / 0.746 ns
     - 1.749 / 0.742 ns
   * - scan chains
     - 605 and 606
     - 604 and 605
     - 607
     - 606 and 607
   * - router markers
     - 0
     - 0
     - 0
     - 0

A second run of the 1.1.1 stage, before the reset mend, gave the same DEF, and r30 repeats both layouts from a clean checkout. The picture marks the added cells of 1.1.1 (``runs/r29_pairing_marked.png``) and of 1.2.1 (``runs/r29_pairing_grade_marked.png``). The compare logic sits between the sample port and the sequencer, and the repair buffers of the slot numbers' longer wires near the sample port.

The clock of 1.2.1 moved more than that of 1.1.1. Every register's arrival at the fast corner rose by 1.4 to 13.7 ps, the most in lanes 0 and 2 and sample buffers 0 and 1. The router had detoured the level-2 clock trunk ``clknet_2_0__f_clk`` round a new Metal5 wire of the slot numbers near (780, 407) um, and the coupling of 837 nets changed. Restricting the stage's router to Metal4 was tried once and left over 5,000 router markers, and marking the clock nets as not to be touched left the trunk moved as before, so neither was kept. Every target still holds with margin, and no limit reads the mean arrival.

Sign-off runs and own checks
============================

In the working checkout, ``signoff run`` of both configurations without ``--record``, after the reset mend: 30 checks passed in each, and only ``record`` failed, since ``runs/signoff.csv`` has no row for the new configurations until a run with ``--record``::

   SIGNOFF FAIL telluride_jd_mmse_paired (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL telluride_jd_122m88_paired (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Those runs used the first order of the ``pairing`` run (losses, reset, malformed). Its draw left mutants 15 and 27 of the 30 and 90, 92, 97, 103 and 104 of the control 20 alive on both, 28 of 30 and 15 of 20, where release 1.1 had caught 27. With the malformed sequence first, ``--only design,bench,mutants,coverage`` on 1.1.1 gave the same survivors. Which run caught 27 on release 1.1 was not looked into. r13 argues it equivalent, because the idle state clears ``slice`` at the start of every job.

The project's own checks of 1.1.1 (``make paired-mmse-checks``) passed. Those of 1.2.1 failed in ``check-sdc`` at the fast corner::

   FAIL  func_fast: worst slack within the reference's offset of the source constraints, 1.04 ps (setup +2.9095, hold +0.1011 ns; apart at output_setup_ns +2.9138 against +2.9103 ns, output_hold_ns +0.1390 against +0.1246 ns)

The sign-off's procedure takes the register nearest the mean arrival at each corner. At the fast corner of 1.2.1 that is ``u_output_unit.g_entry[0].entry[25]``, behind the output unit's clock gate, which also clocks the port registers, so the source constraints' output paths got 14 ps of common-path credit. The hand-off SDC counts from ``g_lane[1].u_mac_lane.product_ii[7]``, which shares no clock gate with a port register, and was the right one. The check now times both sets of constraints with the removal of common-path pessimism off, and a new item fails if the hand-off's reference shares a clock gate with a port register, with a bad input of its own. Afterwards::

   pass  func: the stand-alone reference shares no clock gate with a port register
   pass  func_fast: worst slack within the reference's offset of the source constraints, 1.04 ps (setup +2.8782, hold +0.0530 ns; at most 0.90 ps apart, output_hold_ns)
   FAIL  func: the stand-alone reference shares no clock gate with a port register
   constraint faults: all three bad inputs failed as expected

The last two lines are from ``check-sdc-fault``. On 1.1.1 the constraints agree within 0.79 ps (bound 0.91 ps).

Not run or left
===============

- The ``pairing`` run covers losses after a pairing only. Before the first pairing after a reset the old rule decides, and a loss of 8 or more sample slots there still discards the newer slots.
- The block-level mutant proofs (``make mutant-proofs``) were not run on the mended RTL. The patch points the proof fault of the seven-apart compare at the mended line.
- The four-state simulator did not run the ``pairing`` run.
