===========================================
r18: block-level proofs of mutant survivors
===========================================

Run r13 left eight mutant survivors whose argument needs the block around their unit, and a block-level setup that could not prove an unchanged copy of the RTL equal to the RTL. This run mends that control and runs the eight survivors again. No RTL, testbench or layout file changed.

Control
=======

The control compares the RTL with an unchanged copy, both with the factor unit, the lanes, the output unit, the transform unit and the lane feed as boxes, from a reset of four cycles with the reset free afterwards.

Synthesis of the copy kept registers by name but still joined registers that are equal from reset on. Three bits of the configuration decoder's ``active_rank_user`` went that way (877 flops in the copy's netlist, 880 with every register kept), because some bits of the two top ranks of the rank table always carry the same value. The checker found no partner for these bits in the reference and then no relation between the two designs at all. In r13 that ended as a difference at ``rank_user`` bit 22 with an incomplete witness, and in this run as no answer after 500 s of the 600 s budget, naming the same three bits.

The copy is now synthesized with every register kept, as the main synthesis does for the sign-off's comparison, and the control is proved in 2 to 3 s. It is also proved when the registers without reset are free after the reset or coupled between the designs.

A check that can pass must be seen to fail. The pairing-rule fault of r13 is found by the sequencer alone in 2 s, but in the block it gives no answer in 600 s, because slot numbers 7 apart need several whole slots of input. The block-level bad input is therefore a shallow one: the sample ingress writes odd antennas one word low (base address 117 in place of 118, ``tests/cases/mutant_fault_odd_antenna_base.sed``). The checker finds it in 7 to 8 s, at an address pin of sample buffer 0 in frame 22, and ``make mutant-proof-fault`` passes. A first choice, the configuration decoder counting only seven mask bits, was also reported as a difference (82 s), but its witness lay inside the reset and was incomplete, so it did not show that the setup can find a real run.

.. list-table::
   :header-rows: 1

   * - check
     - r13 setup
     - r18
   * - unchanged copy at block level (``make mutant-proof-control``)
     - no answer in 180 s; difference with an incomplete witness at 600 s (r13); no answer, 500 s (r18 rerun)
     - proved, 3 s
   * - block-level fault, odd antennas one word low
     - not run
     - found, 8 s
   * - unit fault, pairing rule 7 apart
     - found, 1 s
     - found, 2 s
   * - flops of the copy's netlist
     - 877
     - 880

Survivors
=========

Each survivor was given 600 s on three threads, with two proofs at a time, in up to three setups:

- the block, with the unchanged units as boxes (the cases of ``make mutant-proofs``);
- the unit with its neighbours alone, that is the block with both ingress units boxed as well, or with the other ingress unit boxed for the ingress cases, so that the sequencer's inputs are free;
- for 15 and 103, the other treatments of registers without reset: free after the reset, fixed from power-up, or coupled between the designs.

The first block run of 97 reported a difference at the operand pins of a boxed lane, while the operand was not valid. A lane takes its operands and their first and last flags only with ``operand_valid``, so both designs now pass them to a boxed lane through a mask of the valid bit (``tests/cases/proof_idle_lane_operands.sed``), as they already did for the memory pins. After that no setup gave an answer for any of the eight. None found a difference either: in every case the checker's runs from reset reached no port or box pin at which the designs part, and the point it could not settle is the mutated register or gate itself.

.. list-table::
   :header-rows: 1

   * - mutant (draw)
     - change
     - r18, block (``make mutant-proofs``)
     - other setups
     - where the checker stopped
   * - 15 (default)
     - test enable of the transform unit's clock gate stuck at 1
     - no answer, 510 s
     - neighbours alone, coupled or fixed registers: no answer
     - the gate's enable
   * - 97 (default)
     - ``feed_active`` of the lane feed stuck at 1
     - no answer, 508 s
     - neighbours alone: no answer
     - the gate's enable, with 45 bits of the lane feed, among them the block exponent's ``collected``, left without a partner
   * - 103 (default)
     - ``samples_ready`` without reset
     - no answer, 512 s
     - neighbours alone, coupled or fixed registers: no answer
     - the missing clear of ``samples_ready``
   * - 104 (default)
     - ``sums_ready`` of the output unit without reset
     - no answer, 555 s (output unit behind the reset synchroniser)
     - -
     - the missing clear of ``sums_ready``
   * - 23 (seed 2)
     - ``read_access`` of the transform unit without reset
     - no answer, 517 s
     - neighbours alone: no answer
     - the missing clears of ``read_access``
   * - 31 (seed 2)
     - bit 5 of ``chip_word`` set in a correlation step
     - no answer, 516 s
     - neighbours alone: no answer
     - the data of ``chip_word`` bit 5
   * - 94 (seed 2)
     - ``responses_ready`` ignores the release for one cycle
     - no answer, 490 s
     - neighbours alone: no answer
     - the data of ``responses_ready``
   * - 112 (seed 2)
     - the factor unit loads its user count in every state
     - no answer, 511 s
     - neighbours alone: no answer
     - the data of ``user_count``

By the reasons of r13, each of these registers differs from the RTL's only in cycles where nothing reads it: during a reset, while a gate would be closed, or while the sequencer waits or the factor unit is idle. A proof of that needs a relation that holds only in some states, and within the budget the checker found none. The eight survivors therefore stay open, with the reasons of r13 from reading, and no test is owed, since no difference was seen.

The unit-level proofs of r13 hold with the new synthesis: 90 in 2 s, 92 and 108 in 20 s. Survivor 27 (``slice`` of the factor unit without reset) still gives no answer by its unit (310 s), now on the checker's guard against clock pulses, for a ``slice`` bit that has no partner of its own in the reference.

Commands
========

::

   make mutant-proof-control                 (proved, 3 s)
   make mutant-proof-fault                   (both faults found)
   make -j2 mutant-proofs                    (FIGURE mutant_proofs_open 9, fails, 41 min)

The block runs with other boxes or other treatment of registers without reset were made on copies of the same jobs and are not targets. The checker's own summary lines of these runs are kept in ``tools/logs/r18_block_proofs.txt``.

Not run
=======

- Budgets beyond 600 s, and more than three threads a proof.
- Neighbour harnesses other than boxing the ingress units, for example the transform unit with the sequencer alone.
- The sign-off and the testbench, since no RTL or test changed.
