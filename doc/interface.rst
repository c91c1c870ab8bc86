=======================
Telluride-JD interface
=======================

Telluride-JD has three AXI4-Stream ports, all synchronous to ``clk``: samples in, responses with their configuration in, and soft decisions out. A beat is transferred in each cycle in which valid and ready are both high. Every output leaves a register. The inputs of the sample and response ports are registered at their pins, and their TREADY comes from a register (a skid buffer).

``m_soft_tready`` is not registered at its pin. It is used at the clock edge at which it is sampled, because a beat taken at an edge must be replaced at that same edge for the stream to carry a beat every cycle. At that edge, with ``m_soft_tvalid``, it decides whether the output register loads the next beat from the output unit's buffer, and so whether that beat leaves the buffer.

This is the interface of release 1.1. It differs from release 1.0 in configuration word 0 alone (sections Configuration words and Malformed streams).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - 115 MHz clock, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, asserted low asynchronously, released through a synchroniser
   * - ``s_samples_tdata``
     - in
     - 32
     - one complex sample: I in 9..0, Q in 25..16, and on a slot's first beat the slot number in 31..28. Other bits are ignored
   * - ``s_samples_tvalid``, ``s_samples_tready``
     - in, out
     - 1, 1
     - handshake
   * - ``s_samples_tlast``
     - in
     - 1
     - last beat of each half-slot
   * - ``s_samples_tuser``
     - in
     - 1
     - first beat of a slot
   * - ``s_resp_tdata``
     - in
     - 32
     - a configuration word, or one tap: I in 11..0, Q in 27..16, other bits ignored
   * - ``s_resp_tvalid``, ``s_resp_tready``
     - in, out
     - 1, 1
     - handshake
   * - ``s_resp_tlast``
     - in
     - 1
     - last tap of a slot
   * - ``s_resp_tuser``
     - in
     - 1
     - configuration word
   * - ``m_soft_tdata``
     - out
     - 16
     - one symbol of one user: I in 7..0, Q in 15..8
   * - ``m_soft_tvalid``, ``m_soft_tready``
     - out, in
     - 1, 1
     - handshake
   * - ``m_soft_tlast``
     - out
     - 1
     - last beat of each half-slot
   * - ``m_soft_tuser``
     - out
     - 12
     - user index in 2..0, half in 3, the user's code in 7..4, slot number in 11..8
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

Sample stream
=============

A slot is 5,632 beats: half 0, then half 1, 2,816 beats each. Beat i of a half carries chip i / 8 of antenna i mod 8 (antenna-minor). TUSER is high on the first beat of the slot and low on every other beat. TLAST is high on the last beat of each half (beats 2,815 and 5,631 of the slot) and low on every other beat. The first beat also carries the slot number in bits 31..28 (see Pairing and hand-over).

Response stream
===============

A slot starts with two configuration words with TUSER high, followed by 248 K tap beats with TUSER low: for rank k = 0 .. K-1, antenna m = 0 .. 7, tap t = 0 .. 30. TLAST is high on the last tap beat only, so a slot has 2 + 248 K beats. The taps are the combined code-and-channel responses b[k][m][t] of the specification, by rank.

Configuration words
-------------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - range
   * - 0
     - 7..0
     - active user mask, bit u for user u
     - 1 to 255
   * - 0
     - 12..8
     - scale, two's complement, added to the output exponent
     - -16 to 15
   * - 0
     - 13
     - slot enable
     - 0 or 1
   * - 0
     - 17..14
     - slot number, carried to the output's TUSER
     - 0 to 15
   * - 0
     - 25..18
     - loading mantissa m, unsigned
     - 0 to 255
   * - 0
     - 30..26
     - loading exponent e, unsigned
     - 0 to 18
   * - 0
     - 31
     - reserved
     - 0
   * - 1
     - 4u + 3 .. 4u
     - code of user u, carried to the output's TUSER
     - 0 to 15

K is the number of ones in the mask. The loading is L = m * 2^e. The specification gives its use (section Correlation blocks) and what m = 0 gives (section Release 1.0). In release 1.0 bits 31..18 were all reserved.

The configuration is latched with its slot and travels with it, so the slot's own user count, codes, scale and loading apply to every one of its output beats, whatever slot follows.

A slot whose enable is 0 is sent in full on both streams, its 5,632 sample beats and its 2 + 248 K response beats, and is paired like any other. It is not processed and gives no output beat.

Soft-decision stream
====================

For each half h of a slot, in order, and for each rank k = 0 .. K-1, the stream carries symbols n = 0 .. 21 of that rank, one beat each, so a half has 22 K beats. TUSER gives the rank's user index, the half, the user's code and the slot number. TLAST is high on the last beat of each half. The values are the soft decisions of the specification, section Inverse transform and soft quantizer. A user whose pivot failed keeps its beats, with TUSER and TLAST as usual and TDATA 0. TVALID is held, with the beat unchanged, until TREADY is high.

The slot number in TUSER bits 11..8 is the number of the slot that the beat belongs to, that is bits 17..14 of the slot's configuration word 0, which equal bits 31..28 of its first sample beat because slots pair only on equal numbers. It is the same on every beat of both halves of the slot, the beats of a user whose pivot failed included.

A discarded or a disabled slot gives no output beat. The decoder detects it as a gap in the slot numbers of consecutive output slots: when an output slot's number is n and the output slot before it had number p, then (n - p - 1) modulo 16 slots between them were discarded or disabled. The count is exact while fewer than 16 slots in a row are lost.

Pairing and hand-over
=====================

Each ingress collects one slot at a time, and either may complete first. The front end and the channel estimator number each slot modulo 16, in the first sample beat and in configuration word 0. A complete sample slot and a complete response slot are paired when their numbers are equal. Processing starts when both are complete, their numbers are equal and the output unit has read the previous slot's last result from the work memory, and the slot's beats follow the previous slot's beats on the output.

The numbers are compared when processing could otherwise start, that is once both slots are complete and the output unit has read the previous slot's last result. When they differ, the older of the two is discarded. The older is the slot whose number is fewer steps ahead of the last paired slot's number (1 to 16 steps, an equal number counting as 16), which holds while fewer than 16 slots in a row are lost. A disabled slot counts as paired. Until the first pairing after reset, the response slot is discarded when the sample slot's number is 1 to 7 ahead of it (modulo 16), and the sample slot otherwise. A discarded slot is not processed and gives no output beat, so it shows on the output as a gap in the slot numbers (see Soft-decision stream). Its port reopens as after a disabled slot, while the other slot waits for its partner. This lets the block find the pairing again when one stream loses a slot, for example after a reset of the detector alone in mid-slot, when the rest of the interrupted sample slot is discarded but its response packet still arrives whole.

.. list-table::
   :header-rows: 1

   * - resource
     - owner
     - rule
   * - sample buffers
     - sample ingress, then the slot's processing
     - the sample port accepts beats from reset, or from the end of the previous slot's copy phase, until its slot is complete. TREADY is low at least in the second cycle after the slot's last beat, and then until the copy phase of that slot ends, or until the slot is released unprocessed. With the output never held, the sample port reopens at most about 31,300 cycles after an eight-user slot starts (45,400 with three lanes, LANES = 3), counted from the later of its last sample beat and last response beat once the output unit has read the previous slot's last result; fewer users take less, and the front end must buffer the samples that arrive in that time (run r27)
   * - response banks
     - response ingress, then the slot's processing
     - the response port accepts beats from reset, or from the end of the previous slot's second matched filter, until its slot is complete. TREADY is low at least in the second cycle after the slot's last beat, and then until the second matched filter of that slot ends, or until the slot is released unprocessed
   * - work memory
     - one phase at a time
     - correlation, factor, first matched filter, first half's transform, substitution and output reads, copy, second half's transform, substitution and output reads. The copy starts only after the first half's output reads end, and the next slot's correlation only after the second half's, however long the output stream is held
   * - configuration
     - received copy, active copy
     - the received copy is written by the response ingress as words 0 and 1 arrive, m and e with word 0, and is moved to the active copy when its slot starts. The active copy holds the loading as L, formed from m and e at that move. The output unit reads the active copy

Because TREADY comes from a register, it is still high in the cycle after a slot's last beat. A beat transferred in that cycle is held in the port's skid buffer and is taken as the next beat of the stream, under the rules below, once the port reopens.

A disabled slot is taken when processing could start, like any other, and then releases the sample buffers and the response banks. A discarded slot releases only its own port's memories. The ports so released raise TREADY within 16 cycles of the later of the two slots' last beats, or of the previous slot's last soft-decision beat if that is later.

Malformed streams
=================

A malformed slot is dropped by its own ingress and is never processed, and it is not counted for pairing. Buffer words that it wrote are overwritten by later slots, and no other state changes. After a malformed slot the ingress discards beats until a beat with TUSER high, which starts a new slot.

.. list-table::
   :header-rows: 1

   * - stream
     - case
     - outcome
   * - samples
     - TUSER low on the first beat after reset or after a dropped or complete slot
     - the beat is discarded
   * - samples
     - TUSER high after the first beat of a slot
     - the slot is dropped, and this beat is the first beat of a new slot
   * - samples
     - TLAST high on a beat other than 2,815 or 5,631
     - the slot is dropped after this beat
   * - samples
     - TLAST low on beat 2,815 or 5,631
     - the slot is dropped, and this beat is discarded
   * - responses
     - TUSER low on the first beat
     - the beat is discarded
   * - responses
     - TUSER low on the second beat
     - the slot is dropped, and this beat is discarded
   * - responses
     - mask of zero, bit 31 set, or an exponent e above 18, in word 0
     - the slot is dropped after word 1
   * - responses
     - TUSER high on a tap beat
     - the slot is dropped, and this beat is the first beat of a new slot
   * - responses
     - TLAST high before beat 1 + 248 K, including on a configuration word
     - the slot is dropped after this beat
   * - responses
     - TLAST low on beat 1 + 248 K
     - the slot is dropped, and this beat is discarded

The rules are checked in the order of the table. A beat that is discarded is still accepted (TREADY is high), because the port is free at that time. In release 1.0 any of bits 31..18 set made word 0 malformed, with the same outcome.

Reset
=====

A reset clears every unit: the slot in progress, any complete slot waiting, the received and active configurations, and any unsent output beats are dropped. ``rst_n`` is asynchronous to ``clk``, and both its fall and its rise pass a two-flop synchroniser, so every port output changes only just after a rising edge of ``clk``, within the output budget, and the neighbours that keep running are never disturbed. The edges below are counted from the first rising edge that samples the new level of ``rst_n`` (edge 1).

.. list-table::
   :header-rows: 1

   * - event
     - edge
     - ports
   * - ``rst_n`` falls
     - 3
     - every TREADY and ``m_soft_tvalid`` fall at this edge, the other soft-decision outputs clear to 0, and every other flop is cleared just after it. An input beat transferred at this edge or before belongs to the dropped slot. An output beat transferred at this edge or before is the next beat of its slot, in order
   * - ``rst_n`` rises
     - 4
     - every TREADY rises at this edge, so the first beat can be transferred at edge 5. Both input ports then accept the first beat of a new slot

Every TREADY is low from edge 3 of the fall to edge 4 of the rise, so no port accepts a transfer while the logic behind it is in reset. ``rst_n`` must be held low for at least two periods of ``clk``, since a shorter pulse may be missed. A high time of ``rst_n`` between two resets that only one rising edge of ``clk`` samples leaves every TREADY low. At power-up the clock must run while ``rst_n`` is low, and the port outputs are defined from edge 3.

The slot in progress on each input is lost with the reset, and the beats of it that follow are discarded, since they carry no TUSER mark. When only one stream loses its slot, the slot numbers restore the pairing (see Pairing and hand-over).

In ``test_mode`` the synchroniser is bypassed and every flop takes its reset straight from ``rst_n``, so the reset acts at once and TREADY rises at the first rising edge after ``rst_n`` rises. The first beat can be transferred at the second. Everything else works as in functional mode.
