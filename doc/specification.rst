=============================
Telluride-JD specification
=============================

Telluride-JD is the joint detector of one TD-SCDMA carrier. For each uplink slot it buffers the antenna samples of both data halves, takes the combined code-and-channel responses of up to eight users from the channel estimator, and returns 8-bit soft decisions for every active user. It solves the system of the block-Fourier method ("Design and Implementation of a Low Complexity Multiuser Detector for Hybrid CDMA Systems", Sections II and III-B) with a four-point transform, one block of overlap on each side and 11 slices per half-slot. The system is the MMSE form, which Section II of that paper gives beside the zero-forcing one. Each slot's configuration sets a loading L that is added to the diagonal of the system matrix, and with L = 0 the detector is the zero-forcing one. The block has one clock, ``clk``, at 115 MHz, and is laid out flat as the level ``telluride_jd`` on IHP SG13G2 with seven single-port SRAMs.

This is release 1.1. It adds the loading to release 1.0 as a change to the signed-off layout, and the section Release 1.0 below lists what differs. The ports, stream formats, configuration packet and error outcomes are given in the interface specification. This document gives the algorithm bit-exactly, the number formats, the memories, the schedule and its cycle model, the floorplan and the clocking.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - spreading factor Q, symbols per half-slot N
     - 16, 22
   * - users K, antennas M
     - 1 to 8, 8
   * - chips per half-slot
     - 352
   * - response taps per user and antenna
     - 31 (Q + W - 1 with W = 16)
   * - transform
     - D = 4 points, one symbol of overlap on each side, 11 slices of 2 kept symbols
   * - lanes (RTL parameter ``LANES``)
     - 4 (3 and 4 are implemented)

Users and ranks
---------------

The configuration names the active users by an 8-bit mask. Active users are numbered by rank in increasing user index: rank 0 is the lowest active user index. Everything inside the block works on ranks 0 to K-1, and only the K active users are correlated, factored and solved, as a K x K problem. The soft-decision stream names each beat by its user index and by its slot's number.

Algorithm
=========

All sums over integers are exact. Notation: ``conj`` is the complex conjugate, ``>>>`` is an arithmetic shift right (floor division by a power of two), and j is the imaginary unit.

Matched filter
--------------

For half h (0 or 1), rank k, symbol n (0 to 21), with samples y[h][m][c] (antenna m, chip c) and responses b[k][m][t] (tap t, 0 to 30)::

   mf[h][k][n] = sum over m = 0..7, t = 0..30 of conj(b[k][m][t]) * y[h][m][16n + t]

Chips 352 and above are not buffered and count as zero. With b = br + j bi and y = yr + j yi, each term is ``(br yr + bi yi) + j (br yi - bi yr)``. The result is held as 32-bit I and Q and can't overflow (at most 248 terms of at most 2^21 each).

Correlation blocks
------------------

For ranks k and l, with the slot's loading L::

   R0[k][l] = sum over m, t = 0..30 of conj(b[k][m][t]) * b[l][m][t]      (plus L when k = l)
   R1[k][l] = sum over m, u = 0..14 of conj(b[k][m][u + 16]) * b[l][m][u]

R0 is Hermitian and only its upper triangle (k <= l) is computed. R1 is the block above the diagonal of the system matrix (symbol n against symbol n + 1), and all K x K entries are computed. Both are held as 32-bit I and Q.

The loading is L = m * 2^e, with m and e from configuration word 0, in the units of these integer sums. It is added to the real part of the diagonal entry R0[l][l] of every active rank before the block exponent eR is taken, so eR covers the loaded values and every later stage keeps the ranges of release 1.0. The imaginary part of the diagonal (which is 0), the entries off the diagonal, R1 and the matched-filter outputs do not change with L.

The loaded diagonal needs no saturation. A term of R0[l][l] is br^2 + bi^2, at most 2 * 2^11 * 2^11 = 2^23 (both parts at -2048), so R0[l][l] is at most 248 * 2^23 = 2^31 - 2^26. L is at most 255 * 2^18 = 2^26 - 2^18, so R0[l][l] + L is at most 2^31 - 2^18 and fits the 32-bit signed sum. Eight users whose taps are all -2048 - 2048j, with m = 255 and e = 18, reach that bound, and their eR is 18.

The configuration decoder forms L (26 bits) once a slot, when the slot becomes active, from the m and e of its received copy, and keeps it in the active copy. No shifter lies on a lane path.

The add is made in the lane feed's result writer. In an R0 step with reference rank r, the lane whose partner rank equals r holds R0[r][r]. Its real result passes one 32-bit adder with L on its way to the work memory, and the block exponent takes the loaded sum beside the unloaded results. The sum is never negative, so its bit length is at least that of R0[r][r] and eR comes out as over the loaded values. The accumulators of the lanes do not change. We chose the writer over a start value of L in the diagonal lane's accumulator from the slack of the 1.0 layout at the slow corner: the paths from the lane results to the writer's data and exponent registers had 5.39 and 5.30 ns, while the accumulators' worst paths, +2.52 and +2.57 ns, start at the very first-step clear that the select would replace, in all four lanes.

Block exponents
---------------

A block exponent is the smallest shift s >= 0 for which every value v of a set satisfies ``-2^13 <= (v >>> s) <= 2^13 - 1``. It is computed from the OR of ``u = v`` for v >= 0 and ``u = ~v`` (bitwise inverse) for v < 0, over the I and Q parts of the set: s = max(0, bitlength(OR) - 13).

- ``eR`` is taken over R0[k][l] for active k <= l, with the loaded diagonal, and R1[k][l] for all active k, l.
- ``eY[h]`` is taken over mf[h][k][n] for all active ranks and all 22 symbols of half h.

Both lie in 0 to 19.

Bin matrices
------------

With R0' = R0 >>> eR and R1' = R1 >>> eR (each part shifted alone), the matrix of bin f (0 to 3) is, for i >= l::

   A[f][i][l] = R0'c[i][l] + (-j)^f * conj(R1'[l][i]) + j^f * R1'[i][l]

where R0'c[i][l] is R0'[i][l] for i = l and conj(R0'[l][i]) for i > l. Each part lies within 3 * 2^13 and is converted to binary16 as below. Multiplication by a power of j only swaps and negates parts, so the sum is exact. The diagonal is real.

Slice transform
---------------

With y'[k][n] = mf[h][k][n] >>> eY[h] for n in 0 to 21 and zero otherwise, slice s (0 to 10) of rank k and bin f is::

   Y[f][s][k] = sum over p = 0..3 of y'[k][2s - 1 + p] * (-j)^(f p)

Each part lies within 2^15 and is converted to binary16.

Cholesky factor
---------------

Each bin's K x K Hermitian matrix is factored as A = L L^H with L lower triangular, column by column. The diagonal of L is not stored: the factor holds the reciprocal root r[l] = 1 / L[l][l] in its place. For column l = 0 .. K-1::

   acc = A[l][l]
   for k = 0 .. l-1:       acc = acc - L[l][k] * conj(L[l][k])
   r[l] = rsqrt_guarded(real part of acc)
   for i = l+1 .. K-1:
       acc = A[i][l]
       for k = 0 .. l-1:   acc = acc - L[i][k] * conj(L[l][k])
       L[i][l] = acc * r[l]

The loops run in the order written, and every operation is the binary16 operation defined below. The imaginary part of the diagonal accumulator is not used.

The pivot of column l fails when rsqrt_guarded takes its guard, that is when the real part of the accumulated diagonal is zero of either sign, negative, infinite or NaN. r[l] is then 0, so the later columns and the substitution go on as if rank l were absent from that bin, and the other users stay finite. A failed pivot in any of the four bins marks rank l as failed for the whole slot.

The loading raises every eigenvalue of each bin matrix by about L / 2^eR. With L large enough, the cases in which a pivot fails without loading (an all-zero user, two equal users, a user about 42 dB down whose diagonal flushes to zero) give soft decisions for every user. The pivot guard and the rule for a failed rank stay as they are, because with binary16 rounding a loaded pivot can still fail when L is small.

Substitution
------------

For each bin f and slice s, the forward step solves L z = Y and the back step L^H X = z::

   for i = 0 .. K-1:
       acc = Y[i]
       for k = 0 .. i-1:        acc = acc - L[i][k] * z[k]
       z[i] = acc * r[i]
   for i = K-1 .. 0:
       acc = z[i]
       for k = K-1 .. i+1:      acc = acc - X[k] * conj(L[k][i])
       X[i] = acc * r[i]

Inverse transform and soft quantizer
------------------------------------

The soft decisions of rank k for symbols 2s and 2s + 1 come from the four bins of slice s. With q = eY[h] - eR + scale (scale from the configuration), each part of X[f][s][k] is converted to an integer V[f] = toint(X[f] * 2^q), defined below. Then::

   S1 = V0 + j V1 - V2 - j V3        (symbol 2s)
   S2 = V0 - V1 + V2 - V3            (symbol 2s + 1)
   soft = sat8((S + 2) >>> 2)        (each part)

that is S1 = (V0r - V1i - V2r + V3i) + j (V0i + V1r - V2i - V3r) and S2 = (V0r - V1r + V2r - V3r) + j (V0i - V1i + V2i - V3i). sat8 clamps to -127 .. 127. The integer sums are exact (18 bits).

Every soft decision of a rank marked failed by its pivot is 0 (I and Q) in both halves of the slot. A solution that lacks one bin is distorted, and the decoder must see an erasure rather than confident values.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - samples
     - 10-bit two's complement I and Q
   * - responses
     - 12-bit two's complement I and Q
   * - lane products and accumulators, mf, R0, R1
     - 32-bit two's complement I and Q
   * - shifted transform inputs and outputs
     - integers within 16 bits, per half-slot block exponent
   * - factor, substitution
     - IEEE binary16 I and Q
   * - soft decisions
     - 8-bit two's complement I and Q, -127 to 127

Binary16 rules
--------------

Every binary16 operation computes the exact result of its operands and rounds it once:

- Rounding is to nearest, ties to even, to 11 significant bits with an unbounded exponent.
- A rounded magnitude below 2^-14 becomes zero with the sign of the exact result (subnormals are flushed). A subnormal operand is read as zero of its sign; none is ever produced.
- A rounded magnitude above 65504 becomes infinity with its sign.
- An exact zero sum is +0, unless both operands are -0.
- Infinity minus infinity, and zero times infinity, give NaN. Any NaN result is 0x7E00. A NaN operand gives NaN.

The complex operations are built from these real ones, each rounded:

- ``a * b`` = (rnd(rnd(ar br) - rnd(ai bi)), rnd(rnd(ar bi) + rnd(ai br)))
- ``a * conj(b)`` = (rnd(rnd(ar br) + rnd(ai bi)), rnd(rnd(ai br) - rnd(ar bi)))
- ``acc - p`` = (rnd(accr - pr), rnd(acci - pi))
- ``acc * r`` with r real = (rnd(accr r), rnd(acci r))

Conversion of an integer to binary16 rounds the same way (exact up to 2048 in magnitude).

toint
-----

toint(x * 2^q) of a binary16 x: zero gives 0, NaN gives 0, infinity gives +-32767. A normal x = (-1)^sign * M * 2^(E - 25), with M the 11-bit significand and E the biased exponent, gives (-1)^sign * min(32767, round(M * 2^(E - 25 + q))), rounded to nearest with ties to even.

Reciprocal square root
----------------------

rsqrt_guarded(d) is 0 (+0) when d is zero, negative, infinite or NaN. Otherwise, with d = 2^e * 1.f (e unbiased, f the 10 fraction bits), let k = floor(e / 2) and g = e - 2k (0 or 1), so that d = 2^(2k) * m with m = 2^g * 1.f in [1, 4). The table index is i = 128 g + f[9:3]. Entry i holds two binary16 values::

   c  = 2^g * (1 + (f[9:3] + 0.5) / 128)     (centre of the index's interval)
   y0 = rnd(1 / sqrt(c))
   a  = rnd(1.5 * y0)
   b  = rnd(0.5 * y0^3)

where the real values are computed in IEEE double precision and then rounded to binary16 as above. The Newton step and the exponent are::

   t  = rnd(m * b)
   y1 = rnd(a - t)
   r  = y1 * 2^(-k)       (exact, flushed to zero below 2^-14)

m is exact in binary16. The table is generated by a committed script, and the reference model computes the same entries from these formulas.

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_sample_buffer_0`` .. ``_3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - antennas 2i and 2i+1 of both halves, three samples per word
   * - ``u_response_bank_0``, ``_1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - two taps per word, by rank
   * - ``u_work_memory``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - correlation results, bin factors, matched-filter results, slice values

Sample buffers
--------------

Sample (h, m, c) is stored in buffer m / 2 at word ``236 h + 118 (m mod 2) + c / 3``, field c mod 3. Field p holds I at bits 20p + 9 .. 20p and Q at 20p + 19 .. 20p + 10. A single sample is written with the bit mask. Words 0 to 235 hold half 0, 236 to 471 half 1, and 472 to 511 are unused.

After the first half's matched filter, the half-0 region is reused for the second half's raw matched-filter results: result (k, n) goes to buffer k mod 4, word 22 (k / 4) + n, as Q in bits 63..32 and I in 31..0.

Response banks
--------------

Tap (k, m, t) is stored in bank (k mod 4) / 2 at word ``248 (k / 4) + 31 m + t``, field k mod 2. Field p holds I at bits 32p + 11 .. 32p and Q at 32p + 27 .. 32p + 16. A single tap is written with the bit mask. At eight users 496 words are used. A bank with no active rank in a lane pass has its enable low and its clock gated.

Work memory
-----------

.. list-table::
   :header-rows: 1

   * - words
     - contents
     - written by, read by
   * - 0 to 143
     - bin f entry (i, l), i >= l, at 36 f + i (i + 1) / 2 + l; first A, then L in place, with r[l] on the diagonal
     - transform unit, factor unit
   * - 144 to 495
     - slice value of rank k, slice s, bin f at 144 + 44 k + 4 s + f; first Y, then X in place
     - transform unit, factor unit, output unit
   * - 160 to 511
     - raw matched-filter result of rank k, symbol n: I at 160 + 44 k + 2 n, Q at the next word
     - lanes, copy, transform unit
   * - 200 to 327
     - R0[k][l], k <= l: I at 200 + 2 (8 k + l), Q at the next word
     - lanes, transform unit
   * - 328 to 455
     - R1[k][l]: I at 328 + 2 (8 k + l), Q at the next word
     - lanes, transform unit

A binary16 complex word holds I in bits 15..0 and Q in 31..16. The regions overlap in address but not in time (see Schedule). The slice transform of rank k writes words 144 + 44 k + 4 s .. + 3 only after it has read raw symbols up to 2s + 2 of that rank, and these words hold raw results of rank k - 1 or of already read symbols of rank k, so it can run in place, rank by rank.

Every read data output goes straight into a register at the macro's pin edge (inside the wrapper), so a read issued in cycle T is available to logic in cycle T + 2. A_DLY is tied high and the BIST inputs are tied off inside the wrappers. Each memory clock passes its own clock gate, enabled in the cycles that access the memory.

Schedule
========

A slot is processed in the following phases. The next slot starts only when its samples and responses are complete, their slot numbers are equal, and the output unit has read the previous slot's last result from the work memory. In the same way the copy starts only after the output unit has read the first half's last result, because it writes over the first half's slice values. A held output stream therefore delays the copy and the second half's post-processing, never the data.

.. list-table::
   :header-rows: 1

   * - phase
     - engine
     - work
     - cycles at K = 8, LANES = 4
   * - correlation
     - lanes
     - R0 upper triangle and R1, written to the work memory with eR
     - 7,808
   * - factor
     - transform unit, factor unit
     - bin matrices (A), then Cholesky of the four bins in place
     - about 1,500
   * - matched filter, half 0
     - lanes
     - mf[0], written to the work memory with eY[0]
     - 10,912
   * - matched filter, half 1
     - lanes
     - mf[1], written to the half-0 region of the sample buffers with eY[1]
     - 10,912
   * - post-processing, half 0 (under the half-1 matched filter)
     - transform, factor and output units
     - slice transform, substitution, inverse transform and soft output
     - about 6,000
   * - copy
     - transform unit
     - mf[1] from the sample buffers to the work memory
     - 352
   * - post-processing, half 1
     - transform, factor and output units
     - as for half 0
     - about 6,000

Lane passes
-----------

A lane pass covers ranks LANES p .. LANES p + LANES - 1 (a lane whose rank is not active is idle, with its operands isolated and its clock gated), so K users take ceil(K / LANES) passes whichever users are active. For LANES <= 4, the ranks of one pass use each bank field at most once, so one read of each bank a cycle feeds every lane.

- Matched filter, one pass and symbol n: for m = 0..7 and t = 0..30, one cycle each, lane l multiplies conj(b[rank][m][t]) by the broadcast sample y[h][m][16n + t]. A sample word is read when chip 16n + t is a multiple of three or t = 0, and chips 352 and above are forced to zero without a read. One pass and symbol take 248 cycles, and a half takes ceil(K / LANES) * 22 * 248 cycles.
- Correlation, one step (reference rank k, partner pass p, block R0 or R1): the reference tap conj(b[k][m][t']) is broadcast and lane l multiplies it by its partner's tap. An R0 step is run for each k and each pass p that holds an active rank l >= k. It takes one cycle a tap when every partner in k's bank lies in k's word (the reference comes with the partners' read), and two otherwise. An R1 step is run for every k and p, with t' = u + 16 against partner tap u, and always takes two cycles a tap (15 taps an antenna).

At K = 8 and LANES = 4 the correlation takes 8 x 248 + 4 x 496 + 16 x 240 = 7,808 cycles. Each step or pass-symbol ends with its LANES results written to the work memory or the sample buffers, under the next step's accumulation.

Cycle model
-----------

With P = ceil(K / LANES), the lanes take 2 x 22 x 248 P cycles for the matched filters and the correlation figure above. The slot figure ``slot_cycles`` is counted from the cycle after the slot's last response beat is accepted, with both halves of its samples already buffered, to the slot's last soft-decision beat, with the output stream never held. The budget is 40,000 cycles (348 us at 115 MHz). The specification states the half-slot figure as half of the slot's, because the correlation and the factor are done once a slot. The measured figure is given in the run table.

Diagonal step
-------------

The diagonal step is counted from the cycle in which a column's accumulated diagonal is complete in a register to the first cycle in which its reciprocal root is an operand of that column's multiply. It is at most 10 cycles: table lookup, multiply, subtract, exponent and pivot guard, each one cycle, and the factor unit's operand register, fed past the work memory.

Units
=====

Every unit is one module in one file. Cell counts are measured at synthesis and listed in the run table.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``sample_ingress``
     - sample stream, stream rules, buffer writes with the bit mask
   * - ``response_ingress``
     - response stream, bank writes, configuration words to the decoder
   * - ``config_decoder``
     - received and active copies of the configuration, rank to user map, the active slot's loading L
   * - ``sequencer``
     - slot and phase control, lane passes and correlation steps, memory ownership, clock-gate and isolation enables
   * - ``lane_feed``
     - read addresses, operand distribution, result writer and block exponents
   * - ``mac_lane`` (one per lane)
     - complex 12 x 12 multiply with operand isolation, 32-bit I/Q accumulator
   * - ``transform_unit``
     - bin matrices, slice transform, copy, conversion to binary16
   * - ``factor_unit``
     - Cholesky of the four bins, forward and back substitution
   * - ``rsqrt_unit``
     - reciprocal-root table, Newton step and pivot guard
   * - ``output_unit``
     - toint, inverse transform, slice trimming, soft quantizer, output stream
   * - ``sram_512x64``, ``sram_512x32``, ``clock_gate``, ``reset_synchronizer``
     - wrappers of the SRAM macros, the clock-gate cell and the reset synchroniser

Floorplan
=========

The block is laid out flat. The outline follows from the synthesized netlist with scan flops: standard cells and the seven macros over the whole core at 53% utilization, at about 1.5:1, with the core 10 um inside the die.

The RTL is frozen, and the outline with it, as 53% of the netlist of run r02 gave it:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 2,161.44
     - 1,451.52
     - 3,137,373
   * - core
     - 2,141.28
     - 1,428.84
     - 3,059,547

Later RTL changes need a reason from a report, a review or a failing test.

- The response banks and the work memory sit along the south edge with their pins facing north. The response stream enters on the south edge between the two banks.
- The sample buffers form a west column of two facing pairs, each pair with its pins toward one 120 um channel that holds the read registers and the hold cells of the SRAM inputs. The sample stream enters on the west edge below the column.
- The lanes sit east of the sample channels and north of the banks, the transform and factor units east of them next to the work memory, and the output unit along the east edge below the keep-out, where the soft decisions leave.
- The north-east corner, a quarter of the width by a third of the height, is kept out for the chip's clock PLL: a hard placement blockage, routing blockages on every layer, no grid and no pins. ``clk``, ``rst_n`` and the scan ports are on the north edge next to it.
- Signals route on Metal2 to Metal5. The grid has Metal1 rails, Metal5 stripes that cross the SRAMs' Metal4 supply pins, and TopMetal1 stripes that carry the block's supply pins. TopMetal2 is left to the chip.

Clocking, reset and test
========================

There is one clock, ``clk``, at 115 MHz (8.695 ns) in functional mode and 25 MHz in scan shift. Setup uncertainty is 0.26 ns and hold uncertainty 50 ps, with 5% on-chip variation. Every stream is synchronous to ``clk``.

``rst_n`` is asynchronous to ``clk``. Its fall and its rise both pass a two-flop synchroniser, whose output drives a third flop, the block's internal reset. The port registers that drive TREADY and the soft-decision outputs are cleared synchronously by the synchroniser's output, at the same edge at which the internal reset clears every other flop, so the ports change only at clock edges and within their output budget. A reset drops the slot in progress (its samples, responses and any unsent results) and holds every ready low until the cycle after the internal reset releases. In ``test_mode`` the flops take their reset straight from ``rst_n``. The edges are given in the interface specification.

The synchroniser's three flops have no reset, so at power-up the internal reset may be high for up to three edges after ``rst_n`` falls, or low from the start. A flop with an asynchronous clear holds its reset value for as long as the internal reset is low, whether or not its clock gate is open. A flop without a reset may hold any value through a reset, and the design must not depend on it. The RTL's assertions are quiet until the internal reset has been low at a clock edge, because a random power-up state can break them before the reset acts.

Full scan uses eight balanced chains of sg13g2_sdfrbpq_1. Clock gates are sg13g2_slgcp_1 with their test enable on ``scan_en``. In shift mode ``scan_en`` and ``test_mode`` are high.

Timing margins
==============

Every net has a slew limit of 0.75 ns in both modes, so that the placer and the repairs buffer long wires rather than leave them at the Liberty default of 2.5 ns, the end of the cells' tables. At the slow corner a sg13g2_nand2_1 that drives 39 fF takes 0.29 ns with a 0.17 ns slew at its input, 0.53 ns with 0.75 ns and 0.69 ns with 1.26 ns, and a sg13g2_a21oi_1 takes 0.49, 0.70 and 0.85 ns. A net at the limit therefore costs its load about 0.25 ns, 3% of the 8.695 ns period. The slowest net of run r09 had a 1.59 ns slew and cost its load about twice that. The limit holds on constant nets too, which the timer gives no slew, so each constant pin (the resets of flops without reset and the SRAMs' test pins) gets a tie cell near it rather than a branch of a buffer tree from one tie cell.

The last stage of the flow repairs the routed database against wires extracted the way the sign-off extracts them: OpenROAD's extraction with the kit's rules and via resistances, with the capacitance 12% up at the slow corner and 12% down at the fast one. It aims at 0.15 ns of setup slack and 0.05 ns of hold slack, and only new and resized cells move. On the layout of run r15 the flow's final timing read the worst setup and hold slack within 1 ps of the sign-off's.

Power
=====

Each lane, each memory and each pipeline stage has its own clock gate, and synthesis infers more on enabled register groups. The multiplier operands of every lane are ANDed with an enable that is registered a cycle ahead, so an idle lane's multipliers do not switch. Power is measured on the final netlist with extracted parasitics, from the testbench's activity. Full load is one eight-user slot, from its processing start to its last output beat. Slots reach the block at the air interface's rate, whatever their user count, so partial load is one two-user slot (users 3 and 6) averaged over an interval of the same length from its processing start, with no other slot in that interval. Idle is the clock running with no burst.

Idle standard-cell power must be at most 15% of full load, and partial load at most 45%. At least 90% of flops sit behind a clock gate.

Release 1.0
===========

Release 1.1 differs from release 1.0 in the loading alone:

- Release 1.0 solved the zero-forcing system and had no loading.
- The bits of configuration word 0 that carry m and e were reserved in release 1.0, and the rule for a malformed word 0 changed with them (interface specification, sections Configuration words and Malformed streams).

With m = 0, release 1.1 gives the soft decisions of release 1.0 bit for bit, for every accepted e. A stream made for release 1.0, which leaves those bits at 0, therefore gives the outputs of release 1.0. The transform, factor and output units, the schedule, ``slot_cycles`` and the diagonal step are those of release 1.0.

Speed grade of 122.88 MHz
=========================

Release 1.2 is a second speed grade of release 1.1, for a chip whose baseband runs from 122.88 MHz (96 times the chip rate of 1.28 Mcps) and can clock the detector from it. It has the function, RTL, reference model and testbench of release 1.1, and the same ports, pins, outline, keep-out and supply stripes, so the chip can place either grade in the same slot with the same abstract. The speed comes from the implementation alone: synthesis at the new period and a fresh layout of the 1.1 RTL, not an ECO on the 1.1 database.

- ``clk`` runs at 8.138 ns in functional mode, with the uncertainty and on-chip variation of 1.x. Scan shift stays at 40 ns.
- The port budgets keep their values in ns (inputs 3.9 ns for samples and 3.5 ns for responses, outputs 4.4 ns), because the delays of the logic outside do not scale with the clock. The block's share of every port path therefore shrinks by 0.557 ns. The reset's bound is one period of each mode.
- Every other target holds unchanged. A slot of 36,628 cycles takes 298 us at 122.88 MHz.
- Power, IR drop and electromigration are taken at 8.138 ns, with the testbench's activity at that period, so the currents grow by about 7%.

The tightest stage at the new period is the SRAM read. The macro's access time at the slow corner (6.4 to 6.6 ns) with the 5% derate, the setup uncertainty and the read register's setup leave about 0.5 ns for the wire and the clock skew, against about 1.0 ns at 8.695 ns. Since that read register also starts the lanes' read paths, neither side can lend the other much time by clock latency. The grade uses no such latency, and its floorplan keeps the macro places of 1.x.

The grade's pins are placed from a table written from the routed 1.1 layout, so their shapes, layers and order are those of 1.1 whatever netlist the grade's synthesis gives. The grid script is that of 1.x, whose TopMetal1 stripes take their pitch and offset from the core, so the supply pins are the same too.

Releases 1.1.1 and 1.2.1
========================

Releases 1.1.1 and 1.2.1 mend the slot pairing of releases 1.1 and 1.2, and differ from them in nothing else. The sequencer keeps the number of the last paired slot in a 4-bit register, with a flag that reset clears and that the first pairing sets. On a mismatch it discards the slot whose number is fewer steps ahead of that number, and before the first pairing it keeps the rule of the two numbers alone (interface specification, Pairing and hand-over).

The change is made as an ECO on the routed databases of releases 1.1 and 1.2, which adds five registers and the compare and moves or resizes no cell. The schedule, ``slot_cycles``, the ports and the abstract are those of the base releases.

Verification
============

The testbench checks every port against the interface specification and every soft decision against the reference model, in fourteen runs. The sign-off's bench takes at most twelve runs, so two runs carry the sequence of another. The ``loading`` run, added with release 1.1, ends with the hand-over sequence of the ``handover`` run under three different loadings, and the ``pairing`` run, added with releases 1.1.1 and 1.2.1, starts with the whole sequence of the ``malformed`` run, resets the block and then makes losses of 3 sample slots, 5 response slots and 8 to 15 slots in a row on each stream. The sign-off runs them in place of ``handover`` and ``malformed``. Beside them, two probes start the block from random power-up states and run the ``edge`` test, which must pass from every start.

.. list-table::
   :header-rows: 1

   * - probe
     - design
     - starts
     - assertions
   * - ``make sim-power-up``
     - RTL, two-state
     - seeds 1 to 150
     - on
   * - ``make power-up-states``
     - final netlist, cells from their Liberty functions
     - seeds 1 to 11
     - none in the netlist

Both simulators clear a flop on the falling edge of the internal reset, while the cells clear on its level. A start with the internal reset already low at time zero would therefore never clear, and flops behind a closed clock gate would keep random values through the whole reset, which no chip can do. The probes set the last synchroniser flop high at time zero and leave every other flop, memory word and latch at its random value. The internal reset then falls at edge 1, 2 or 3 after ``rst_n`` falls, as the first two synchroniser flops decide, and every asynchronous clear acts at that fall.

This covers the chip's case of a reset that is low from power-up. There, every flop with a clear holds its reset value from the start, and every flop without one holds some value. In the probe, every flop with a clear takes its reset value at the fall, and every flop without one holds a value that came from the random start. So from that edge on the probe holds a state that the chip can hold at the same edge, and the rest of the reset (at least eight more edges in the testbench) and the run are simulated from there. Starts in which the internal reset is high for up to three edges are covered as they are.

The probes do not cover:

- starts that the seeds do not draw, since 150 and 11 starts are samples and not a proof,
- unknown values, which the four-state reset check covers,
- resets shorter than the testbench's eight cycles at power-up, or a clock that starts after ``rst_n`` rises,
- any test but ``edge``, and gate delays, since the netlist's cell models have none.

``make sim-power-up-fault`` builds the probe on a copy of the RTL in which the output unit's beat count has no reset (``tests/cases/power_up_count_no_reset.sed``), and passes only if the probe fails on it with an output beat that no slot explains. ``make power-up-states-fault`` passes only if the netlist probe fails on a copy of the final netlist whose three flops of the sequencer's ``post_state`` have their clear pins tied high (``tests/cases/power_up_post_state_no_clear.awk``). The beat count serves less well there: without its clear it still counts down at every edge of the port clear, while the output unit's clock runs and the output register is held empty, so most start values are gone before the reset ends, and four starts of the netlist all passed with it.
