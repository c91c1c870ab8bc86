=============
Design review
=============

The plan was reviewed against the requirements before any RTL was written. Each fault below was shown with a concrete failing case. The table gives the fix now in the specification and the test or run that covers it. Runs are the testbench's plusargs (``+test=NAME``) unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A pivot that is zero, negative or not finite gives an infinite reciprocal root, and 0 x inf spreads NaN to every user. It happens with an all-zero response, two equal responses, a user about 42 dB down, or a slot with fewer than eight users factored as 8 x 8.
     - serious
     - Only the K active users are factored and solved, as a K x K problem. The reciprocal root of a pivot that is zero, negative, infinite or NaN is 0, so that user's outputs are 0 and the others stay finite (specification, Reciprocal square root).
     - ``pivot`` (all-zero user, two equal users, a user 42 dB down, bit-exact), ``random`` (every K from 1 to 8), and the factor unit's unit bench
   * - 2
     - With one configuration for the whole block, the next slot's user count and scale reach the last beats of the previous slot, and with the output held its matched filter overwrites results not yet read.
     - serious
     - The configuration is latched with its slot and travels with it, and a slot starts only after the output unit has read the previous slot's last result (interface, Pairing and hand-over).
     - ``handover`` (eight users, then one user with another scale and codes, output held low for 20,000 cycles), back-pressure in ``random``
   * - 3
     - Symbol 21 reads chips up to 366, but only 352 chips are buffered, so the last slice of every bin reads another antenna's or half's words.
     - serious
     - Chips 352 and above count as zero in the specification and the model, and the lane feed forces that operand to zero without a read.
     - ``edge`` (full-scale samples in the last 16 chips of every antenna and half, bit-exact)
   * - 4
     - The Newton step y0 (1.5 - 0.5 d y0^2) is three multiplies and a subtraction in series, 11 cycles with two-cycle operations, against a fixed cap of 10.
     - serious
     - Each table entry holds 1.5 y0 and 0.5 y0^3, so the step is one multiply and one subtraction of one cycle each, with the result fed past the work memory. The chain is 5 cycles (specification, Diagonal step).
     - an assertion in the factor unit on every step of every RTL run, and the factor unit's unit bench, which prints the measured step
   * - 5
     - With the banks laid out by user index, users 0 and 4 sit at two addresses of one bank and take as many passes as eight users, about 68% of full-load power against the 45% limit.
     - serious
     - Active users are stored by rank, so K users take ceil(K / LANES) passes from the lowest words, and a bank with no active rank in a pass has its enable low and its clock gated.
     - ``partial`` (users 3 and 6, bit-exact), whose activity gives the partial-load power
   * - 6
     - Utilization was divided by the core less the keep-out, which made the die about 9% larger than 53% of the whole core gives.
     - serious for the outline
     - Utilization is cells and macros over the whole core, with scan flops, at the floorplan.
     - the floorplan check in CI, on the placed design
   * - 7
     - Where the reference tap and its partners lie in one single-port bank, a correlation step takes two cycles, so the correlation takes 7,808 cycles, not 6,000.
     - minor
     - The budget counts two cycles for those steps (specification, Lane passes).
     - ``workload`` (``FIGURE slot_cycles``)
   * - 8
     - An in-place slice transform overwrites a symbol that the next slice still needs.
     - minor
     - Raw results and slice values have their own word maps, and the transform runs rank by rank with a window of four symbols, so every write lands on a word already read (specification, Work memory).
     - every bit-exact run
   * - 9
     - The first half's last output comes about 24,700 cycles after the slot starts, because the correlation is done once a slot before it, so a per-half limit of 20,000 cycles can't hold.
     - minor
     - None to the design. The limit is on the slot, 40,000 cycles, and the half-slot figure is stated as half of it.
     - ``workload`` (``FIGURE slot_cycles`` against 40,000)
   * - 10
     - Hold delay cells on the SRAM inputs (0.85 to 1.05 ns of hold at the slow corner), buffer trees and ties were left out of the area, and the output budget left out the uncertainty.
     - minor
     - The plan carries about 3,000 physical cells and 0.05 mm2, and the timing budget is restated with the uncertainty.
     - the first placed run's timing report and cell count (run table)

Second review
=============

A second reading of the plan against the requirements, after the layout was signed off, worked five more cases through it. Each held for the plan as written. Where the design already behaved correctly we added the test and wrote the rule into the specification, and elsewhere we changed the specification, the reference model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - Eight users with the output held for 10,000 cycles from the first half's first beat. The plan's only interlock delayed the next slot, so the copy after the second matched filter could write raw results over slice values 144 to 495 that were not yet read, while beat count and TLAST stayed right. Holds under about 4,900 cycles pass.
     - serious
     - The copy starts only after the output unit has read the first half's last result (specification, Schedule). The sequencer already waited for the output reads, so the RTL did not change.
     - ``hold``
   * - 12
     - The detector alone is reset while slot N's second half arrives. The rest of N's samples is discarded, but N's response packet arrives whole and is paired with N + 1's samples, and the streams stay one slot apart for good, with plausible but wrong soft decisions.
     - serious
     - Both streams carry a 4-bit slot number, in the first sample beat and in configuration word 0. Slots pair only on equal numbers, and on a mismatch the older slot is discarded (interface, Pairing and hand-over).
     - ``reset`` (both directions of mismatch), ``pairing`` (losses of 3 sample slots, 5 response slots and 8 to 15 slots in a row on each stream)
   * - 13
     - A disabled slot had no defined stream content. Its samples could hold the sample port for good, and a front end that sends no samples for a disabled slot would shift the pairing by one slot.
     - moderate
     - A disabled slot is sent in full on both streams and releases both memories once paired (interface, Configuration words). With slot numbers, a front end that leaves out a disabled slot's samples loses only that slot, whose response packet is discarded as the older.
     - ``malformed`` (samples of a disabled slot complete before its configuration)
   * - 14
     - An asynchronous reset assertion drops TVALID and TREADY at any time, inside the setup window of the neighbours that keep running, whose state is then corrupted. The output budget covers only clock-launched changes.
     - serious
     - ``rst_n`` is synchronised on both edges. The port registers are cleared synchronously at the edge at which the internal reset clears the rest, so every port changes only at clock edges and within its budget. ``test_mode`` keeps the direct path (specification, Clocking, reset and test; interface, Reset).
     - an assertion in every run that port outputs change only at rising edges, ``reset`` with ``rst_n`` at several offsets in the period, and the four-state reset check
   * - 15
     - One user with equal responses at taps 0 and 16 has bin diagonals 4E, 2E, 0 and 2E. Only bin 2's pivot fails, and the other three bins give distorted but confident soft decisions, against the plan's claim that the user's outputs are 0.
     - serious
     - A failed pivot in any bin marks the rank failed for the slot, and every soft decision of that rank is 0 in both halves, in the RTL and in the model (specification, Cholesky factor and Inverse transform and soft quantizer).
     - ``pivot`` (one user alone, and beside a normal user), the model's self-test

Review after the RTL freeze
===========================

A reading of the slot numbering after the RTL freeze found one more case, whose fix changes the soft-decision port and the output unit. The closure of the layout found the others below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - After a discard the decoder places slots by order only. Slot N's samples are cut short by a reset of the detector alone, N's response packet is discarded as the older, and N + 1 is the next slot on the output. The soft-decision stream carried no slot number, so a decoder that counts slots takes N + 1's soft decisions for N's, and every slot after them is one off as well.
     - serious
     - ``m_soft_tuser`` widens to 12 bits and carries the slot's number in bits 11..8 on every beat of both halves. The decoder detects a discarded or disabled slot as a gap in the numbers of consecutive output slots (interface, Soft-decision stream).
     - ``reset`` and ``malformed``, which discard slots, and the model's self-test
   * - 17
     - The sign-off's setup slack at the slow corner was +0.014 ns on the copy from the west sample buffers to the south-east work memory (r09). A ``sg13g2_buf_1`` drove 250.5 fF with a 1.586 ns slew, because no slew limit below the Liberty default of 2.5 ns applied, and the flow's own timing saw the path 0.74 ns better than the sign-off, because it extracted at nominal capacitance with a tenth of the kit's via resistance and no stage repaired after routing.
     - serious
     - A 0.75 ns slew limit on every net (specification, Timing margins), and an ECO stage on the routed database that repairs against OpenROAD's extraction at the sign-off corners. The flow now reads the worst setup and hold slack within 1 ps of the sign-off's.
     - r15 (setup +0.398 ns, fast hold +0.109 ns), and the whole sign-off of the final layout
   * - 18
     - Once the slew limit applied, the sign-off held 12 pins over it (worst 0.96 ns) on a buffer and inverter tree from one of synthesis's two tie cells, which reached some 4,000 constant pins (resets of flops without reset, SRAM test pins). The timer gives a constant net no slew, so no repair in the flow saw them.
     - serious
     - Placement gives each constant pin a tie cell near it and removes the trees. The slew repairs also lift the case analysis of ``scan_en`` and ``test_mode``, whose trees the sign-off holds to the limit too.
     - the whole sign-off of the final layout (electrical, r16)
   * - 19
     - The random-start probes failed from 3 of 150 RTL starts and 1 of 11 netlist starts. Every failing start had the three synchroniser flops at 0, so the internal reset was low from time zero, and the simulators, which clear a flop on the falling edge of its reset, never cleared the flops behind closed clock gates. The cells clear on the level, so no fault of the design was found.
     - minor (verification)
     - The probes start the last synchroniser flop high, so the reset falls after time zero and the clears act, and the RTL's assertions wait for the first reset. The specification's Verification section says what the probes cover and what they leave out.
     - ``make sim-power-up`` (150 of 150) and ``make power-up-states`` (11 of 11), each with a bad input that must fail (r12, r16)
   * - 20
     - Mutants of the sign-off's two draws survived the testbench (12 in all), with arguments from reading only.
     - minor (verification)
     - Each survivor has a script that makes its mutated copy, and ``make mutant-proofs`` compares it with the RTL. Three are proved equivalent by their unit alone. Since r18 the block-level comparison proves an unchanged copy of the RTL and finds a seeded fault, but the eight survivors that need the block gave no answer within 600 s each, and they stay open with their reasons (README, Known weaknesses).
     - r13, r18

Release 1.1
===========

The plan of release 1.1, diagonal loading made as a functional ECO on the routed 1.0 layout, was reviewed in the same way before its RTL was written. The review's draft put the add in the transform unit, on the R0 term of the bin matrices after the block exponent, with L' = (m * 2^e) >>> eR saturated at 2^14 - 1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the add after the block exponent, R0'[l][l] = 6,000 and L' = 4,000 give 10,000, which needs 16 bits where the 1.0 term had 14, and the loaded bin diagonal reaches about 5 * 2^13 against 1.0's bound of 3 * 2^13. Synthesis of 1.0 may have merged equal sign bits of those stages, so the 1.0 netlist would read 10,000 as -6,384, the pivot would fail and the user would be erased.
     - serious
     - L is added to the real part of R0[l][l] before the block exponent, in the result writer, so every later stage keeps 1.0's ranges. The exponent field is limited to 0 to 18, so L < 2^26 and R0[l][l] + L < 2^31 with no saturation (specification, Correlation blocks).
     - ``loading`` (m = 255 and e = 18 on full-scale responses of eight users, bit-exact), the model's self-test, and the sign-off's equivalence of the ECO netlist with the patched RTL and its synthesis (r19)
   * - R2
     - The 26 decoder flops and the L register on the nearest chain lengthen one chain by up to 40 flops against chains within one flop of each other, so every pattern shifts up to 40 cycles longer.
     - moderate
     - The ECO stage gives each added flop to the shortest chain and, among those, to the one with a member nearest to it. The chains went from seven of 600 and one of 599 to six of 605 and two of 604.
     - the scan shift simulation through every chain of the ECO netlist, whose trace now fails on chains more than one flop apart (r19)
   * - R3
     - The 1.0 ECO stage resizes any cell on a failing path, and new flops add sinks to 1.0 clock-gate outputs, possibly past the fanout limit of 8, so placement, logic and clock tree change outside the changed logic.
     - moderate
     - Every 1.0 cell and net is held untouchable during repair, except the added cells and the nets that the change touched, and 1.0 cells stay locked while the added cells are placed. Each added flop takes the nearest leaf of its gate's tree that has fewer than eight loads and lies within 150 um. Where none does, a leaf driver gets a twin on a parent net with room, placed among its sinks (four twins in r19). The stage lists every 1.0 cell and net it touched, and that list is the ``[frozen]`` table's ``except``.
     - the ECO configuration's ``frozen`` and ``electrical`` checks, and the clock skew and insertion delay of the ECO layout (r19)
   * - R4
     - A scan flop has one output, and the next chain flop's scan data input sits on that net, so moving all loads of a rewired flop routes the chain through the new logic and corrupts shifted bits whenever the logic's other inputs decode to an active case.
     - minor
     - The ECO moves data pins of 1.0 registers and the load of one 1.0 gate, never the loads of a flop's output, and splices added flops into chains only where a member drives the next scan input directly.
     - the scan shift simulation of the ECO netlist, and its chain trace, which fails on a chain that passes a cell other than a buffer or an inverter (r19)

Release 1.2
===========

The plan of the 122.88 MHz grade, release 1.1 laid out afresh at 8.138 ns, and the grade's draft limits were reviewed in the same way before its first layout. The period, each port budget at that period, the ``m_soft_tready`` path, the estimate of -0.13 ns for the 1.1 netlist (measured -0.129 ns in r23), the slot time and the power at 7% more current were recomputed without fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A layout with 17% idle power, 88% gated flops, an 11-cycle diagonal step or electromigration at 1.05 of the limit meets every entry of the grade's limits.
     - serious
     - No change to the limits, because the sign-off measures none of these figures and the 1.x limits do not hold them either. The project's own checks hold them on the grade's layout as on 1.0 and 1.1.
     - ``make signoff``: the power ratios, gated flops and electromigration of the grade's layout, and the factor-unit bench for the diagonal step (r24, r25: 7.7% and 21.9%, 98.4%, 0.1093 of the limit, 5 cycles)
   * - S2
     - The SRAM read stage keeps about 0.5 ns for wire and skew at 8.138 ns, down from about 1.0 ns, and its register also starts a read path, so clock latency cannot help both sides. The plan's remedy for the read path is an RTL change, which the grade excludes.
     - moderate
     - The specification gives the read stage's budget, the pass criterion (no negative slack in either mode at either corner) and the exit: after three well-founded attempts with negative slack, no 1.2 is released and an RTL change becomes a job of its own.
     - the trial timing of the 1.1 layout at 8.138 ns grouped by cause, and the record of each attempt (r23)
   * - S3
     - A register group delayed by 0.2 to 0.3 ns at the slow corner is delayed by about half that at the fast corner. Its chain links from undelayed neighbours have about 0.15 ns of clock-to-output, so any delay above 0.1 ns makes their shift hold negative, which functional mode never sees.
     - moderate
     - Latency only where it is proved safe in both modes at both corners, and hold repaired in ``shift`` as well as ``func``. The grade closed without any latency, and every repair of the flow already times both modes at both corners.
     - the grade's sign-off of ``shift`` hold at the fast corner, and the scan shift simulation through every chain of its netlist
   * - S4
     - The grade's limits set no reset bound, so constraints that bound ``rst_n`` at 8.695 ns would pass, and the comment on the cell ceiling named a stale plan size.
     - minor
     - The comment names the specification's estimate. The bound stays the project's: one period of each mode, 8.138 ns in the grade's functional constraints and 40 ns in shift.
     - the grade's ``sdc`` and ``constrained`` checks, and ``set_max_delay 8.138`` in ``grade/constraints/func.sdc``
   * - S5
     - ``pins`` in the ``[frozen]`` table may cover the signal pins only, so a grid laid from another offset would move the supply pins while the table passes.
     - minor
     - The grid script keeps its pitch and offset from the core. A probe showed that ``pins`` skips the supply pins (r23), so the grade's abstract is compared with 1.1's for the outline, every supply pin shape and the keep-out by ``make check-abstract``, whose bad input (one VDD stripe a pitch west) must fail.
     - the grade's ``frozen`` check against the 1.1 DEF, the pin-table check, and ``check-abstract`` with its bad input
