================================================
r13: mutant survivors and the output slot number
================================================

The soft-decision stream now carries the slot number in ``m_soft_tuser`` bits 11..8 (interface specification, Soft-decision stream). The testbench checks these bits on every output beat of every run against the number of the slot that the beat belongs to, taken from the slot's own configuration word 0 when the bench pairs it, so the check does not rest on the reference model. Two runs also check the numbers of consecutive output slots around a discarded slot:

- ``reset``: after a response slot is lost as malformed, sample slot 2 is discarded when response slot 3 completes, and the output slots carry 4, 0, 1, 3.
- ``malformed``: four slots in sequence, of which the second loses its samples. Its responses are discarded when the third slot's samples complete, and the output slots carry 2, 3, 5, 6.

The check was seen to fail on a bad input. ``make check-slot-fault`` builds the bench on the RTL with the output unit's number taken from the received configuration instead of the active one (``tests/cases/slot_number_received.sed``). The handover run then fails on the first slot's second half, whose number comes from the slot that follows::

   make check-slot-fault
   [41924] ERROR test handover slot 1 beat 176: slot number 0 expected, got I -42 Q 43 user 0 half 1 code 9 slot 1 last 0
   slot fault: the number of the received slot failed as expected

Mutant survivors
================

The sign-off's two draws, the default and seed 2, were run before and after the new checks with ``signoff run signoff/telluride_jd.toml --only design,bench,coverage,mutants`` (``--seed 2`` for the second draw, each with its own ``--out``). The new checks kill none of the survivors and none was expected to: every survivor changes only the clocking or the reset of a register whose value is not used in the cycles where it differs, so no port shows it. The mutant runs see only the ports, since the bench cannot reach inside the design and the mutated design is read without its assertions, so a check of a clock-gate enable inside the RTL would not catch these mutants either.

.. list-table::
   :header-rows: 1

   * - draw
     - before (r11 testbench)
     - after (r13 testbench)
   * - default, all / control
     - 29 of 30 / 15 of 20
     - 28 of 30 / 15 of 20
   * - seed 2, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.27% / 96.08%
     - 99.27% / 96.08%
   * - bench, twelve runs
     - pass, 16.4 s
     - pass, 13.4 s

The default draw lost one kill without a change to any test: mutant 27 (``slice`` of the factor unit without reset) was proved equivalent by the sign-off's own proof in the first run and was undecided in the second, which the sign-off then counts as a survivor. The proof is given about a minute, so its outcome depends on the load of the machine.

Each survivor has a sed script in ``tests/cases/`` that makes the mutated copy, and ``make mutant-proofs`` compares it with the RTL in the equivalence checker after a reset, with the reset free afterwards and scan held off. Units that the script leaves alone may stay as boxes, whose inputs are compared in every cycle. The memory wrappers pass address, data and mask to the macros only while their enable is high, in both designs, because a disabled memory ignores them (``tests/cases/proof_idle_macro_pins.sed``). ``make mutant-proof-fault`` shows the checker finding a real fault, the pairing rule with slot numbers 7 apart instead of 8.

Three survivors are proved equal to the RTL by their unit alone, with the binary16 operators of the factor unit as boxes. A unit that is equal alone stays equal inside the block. The other nine are not decided, and keep their reasons from reading. Eight of them need the block around their unit (a port clear, a memory's enable, the sequencer's order), and there the checker decides nothing yet. As a control, an unchanged copy of the RTL was compared at the block level, with the same boxes as the ingress cases. The checker gave no answer within 180 s, and within 600 s it reported the copy not equivalent at ``rank_user`` bit 22, an input of the boxed output unit, in frame 49 with an incomplete witness, naming three bits of that register that synthesis had merged as having no partner. The block-level runs of the mutants ended in the same two ways, so they say nothing about the mutants, and the block-level setup has to be mended before it can decide them.

.. list-table::
   :header-rows: 1

   * - mutant (draw)
     - change
     - proof or reason
   * - 90 (default)
     - ``slot_active`` of the sequencer stuck at 1, so the slot registers are clocked in every cycle
     - proved equivalent, sequencer alone, 1 s
   * - 92 (default)
     - the factor unit's diagonal state keeps ``fetch`` instead of clearing it
     - proved equivalent, factor unit alone, 15 s. ``fetch`` is always 0 outside the row state
   * - 108 (seed 2)
     - ``flight_valid`` of the factor unit without reset
     - proved equivalent, factor unit alone, 14 s, with the register free to hold any value once the reset ends
   * - 27 (default, r13 run only)
     - ``slice`` of the factor unit without reset
     - not decided: the checker stops on a register that has no partner in the reference. The idle state clears ``slice`` at the start of every job
   * - 15 (default)
     - test enable of the transform unit's clock gate stuck at 1
     - not decided (block level). Every register behind the gate loads only under its own start, valid or busy condition
   * - 97 (default)
     - ``feed_active`` of the lane feed stuck at 1
     - not decided (block level). As above, for the feed registers
   * - 103 (default)
     - ``samples_ready`` without reset
     - not decided (block level). It holds its own gate open and clears at the first edge of the internal reset, which spans at least one edge
   * - 104 (default)
     - ``sums_ready`` of the output unit without reset
     - not decided, also with the output unit behind the reset synchroniser alone (``tests/cases/proof_output_reset.sv``, 300 s). The port clear holds the unit gate open during the reset, so it clears at its first edge
   * - 23 (seed 2)
     - ``read_access`` of the transform unit without reset
     - not decided (block level). A stale read item after a reset is overwritten or shifted out of the window before its period is written
   * - 31 (seed 2)
     - bit 5 of ``chip_word`` set in a correlation step of the lane feed
     - not decided (block level). Only filter steps read the chip word, and each step reloads it
   * - 94 (seed 2)
     - ``responses_ready`` ignores the release for one cycle
     - not decided (block level). The sequencer waits four cycles in its settle state before it looks at the ready levels again
   * - 112 (seed 2)
     - the factor unit loads its user count in every state, not only when idle
     - not decided (block level). The active configuration changes only when a slot starts, while the factor unit is idle

The sign-off keeps a mutant with a reason only for a whole module (``[[mutants.keep]]``), which would take every other mutant of the sequencer or the factor unit out of the draw. The three proved mutants are therefore not kept there, and they still count as survivors in the figures above.

Commands
========

::

   signoff run signoff/telluride_jd.toml --only design,bench,coverage,mutants --out build/signoff/tb
   signoff run signoff/telluride_jd.toml --only design,bench,coverage,mutants --seed 2 --out build/signoff/tb_seed2
   make sim SIM_THREADS=3
   make check-slot-fault SIM_THREADS=3
   make mutant-proofs PROOF_WALL=180        (FIGURE mutant_proofs_open 9, fails)
   make mutant-proof-fault

The fault case ended in 1 s with the sequencer found not equivalent, its first difference on the output ``responses_release``. The checker's own lines are kept in ``tools/logs/r13_survivors.txt``.

The figures before the change come from the same two commands on the committed testbench of r11.

Not run
=======

- The whole sign-off, the gate-level runs and the power-up probes were not run again. The slot number adds four bits to the output path, and the layout has not been rebuilt.
- The block-level proofs were given 180 s each, and the control showed that their setup does not yet hold for an unchanged copy. Pairing the merged configuration registers, or comparing the units with their neighbours alone, may mend it.
- The reasons for the nine undecided survivors rest on reading the RTL.
