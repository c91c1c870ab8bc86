=============================================
r21: mutant proofs on release 1.1's RTL
=============================================

Release 1.1 is the 1.0 RTL with the loading patch, which changes the configuration decoder, the lane feed, the response port and the top. This run repeats the proof cases of r18 on the patched copy (``make -j2 mmse-mutant-proofs``) and decides mutant 111, which the sign-off's seed-2 draw left alive on the 1.1 RTL. No RTL, testbench or layout file changed.

Scripts on the patched copy
===========================

Every mutant script was written for 1.0, so each was checked against the patched files first. All of them still change their file in the copy, and by the same lines as in 1.0. The response port's script of mutant 94 still matches, since the patch changes only the word 0 check there. The mask of the lane operands changes the same four lines of the patched top. A case whose script matches nothing stops with "the script changes nothing" before synthesis, and no case stopped that way.

Mutant 111
==========

Mutant 111 forces the term ``(state == TAPS)`` of the response port's ``frame_active`` to 0. While the port waits in the tap state with no beat, no held slot and no write in flight, the mutant stops the framing clock. In those cycles every framing register keeps its value, except that ``state`` would fall back to word 0 if ``received_error`` were set. The decoder changes ``received_error`` only at a word 0 write, and the port enters the tap state exactly one cycle after taking word 1, when ``config_write`` is high and keeps the clock running. So a bad word 0 always moves the port out of the tap state in that first cycle, ``received_error`` cannot change while the port stays there, and the term is redundant.

The response port alone cannot show this, because ``received_error`` is then a free input. That proof reported a difference at ``bank_write`` in frame 16 at once, in a run where ``received_error`` toggles with ``config_write`` low throughout. The decoder never does that, so we compare the port together with its decoder (``tests/cases/proof_response_decoder.sv``). There the mutant is proved equivalent in 4 to 6 s. The same harness finds a real fault, the framing clock without both the tap state and ``config_write`` (``config_write`` stays high), in 1 s. The mutant script also applies to the 1.0 RTL, where the harness proves it in 4 s as well.

The testbench owes no new test for 111, but the sign-off still counts it as a survivor, since it keeps a mutant with a reason only for a whole module.

Results
=======

Times are wall time on three threads, with two proofs at a time and a budget of 600 s each.

.. list-table::
   :header-rows: 1

   * - case (mutant)
     - setup
     - release 1.1 (r21)
     - release 1.0 (r18, this run for 111 and its fault)
   * - control, unchanged copy
     - block
     - proved, 2 s
     - proved, 3 s
   * - slot_gate_open (90)
     - sequencer
     - proved, 1 s
     - proved, 2 s
   * - diagonal_fetch_kept (92)
     - factor unit
     - proved, 15 s
     - proved, 20 s
   * - flight_valid_unreset (108)
     - factor unit
     - proved, 17 s
     - proved, 20 s
   * - slice_unreset (27)
     - factor unit
     - no answer, 204 s
     - no answer, 310 s
   * - transform_read_unreset (23)
     - block
     - no answer, 488 s
     - no answer, 517 s
   * - transform_gate_test (15)
     - block
     - no answer, 474 s
     - no answer, 510 s
   * - feed_gate_open (97)
     - block
     - no answer, 491 s
     - no answer, 508 s
   * - chip_word_bit_set (31)
     - block
     - no answer, 489 s
     - no answer, 516 s
   * - samples_ready_unreset (103)
     - block
     - no answer, 467 s
     - no answer, 512 s
   * - sums_ready_unreset (104)
     - output unit behind the reset synchroniser
     - no answer, 555 s
     - no answer, 555 s
   * - release_ignored (94)
     - block
     - no answer, 519 s
     - no answer, 490 s
   * - user_count_always (112)
     - block
     - no answer, 529 s
     - no answer, 511 s
   * - frame_tap_state_off (111)
     - response port alone
     - difference, 0 s (free ``received_error``)
     - not run
   * - frame_tap_state_off (111)
     - response port with its decoder
     - proved, 6 s
     - proved, 4 s
   * - fault_numbers_seven_apart
     - sequencer
     - found, 3 s
     - found, 2 s
   * - fault_frame_config_off
     - response port with its decoder
     - found, 1 s
     - found, 1 s
   * - fault_odd_antenna_base
     - block
     - found, 10 s
     - found, 8 s

The patch leaves every earlier case where r18 left it, and the checker stopped at the same points as in r18: the enable of the lane feed's clock gate for 97, the data of ``responses_ready`` for 94, and a ``slice`` bit with no partner of its own in the reference for 27. Again no run reached a port at which the designs part. ``make mmse-mutant-proofs`` therefore fails with ``FIGURE mutant_proofs_open 9``, as in r18, and 111 is the only new proof. The checker's summary lines are kept in ``tools/logs/r21_mutant_proofs.txt``.

Commands
========

::

   make -j2 mmse-mutant-proofs           (FIGURE mutant_proofs_open 9, fails, 38 min)
   make mmse-mutant-proof-control        (proved, 3 s)
   make mmse-mutant-proof-fault          (all three faults found, 20 s)

The unit-alone run of 111 was made with the case's module set to ``response_ingress`` and is not a target.

Not run
=======

- Budgets beyond 600 s, and other setups for the nine open cases on 1.1.
- A new mutant draw, the sign-off and the testbench, since no RTL or test changed.
