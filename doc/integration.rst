=================
Integration notes
=================

Telluride-JD is delivered as one hard block, ``telluride_jd``, with one clock, one reset and three AXI4-Stream ports. These notes give what the chip needs around it. The ports, beat formats and stream rules are in the interface specification.

Clock and reset
===============

- ``clk`` enters on the north edge next to the keep-out, where the chip's PLL sits. It runs at 115 MHz (8.695 ns) in functional mode and at 25 MHz in scan shift. The block's own clock tree starts at the pin.
- Every stream is synchronous to ``clk``. The budgets below count from the mean clock arrival at the block's port registers, so the chip must balance its own launch and capture flops to that arrival.
- ``rst_n`` is asynchronous to ``clk``, and both its fall and its rise pass a two-flop synchroniser inside the block, so the block's ports change only at clock edges, also when it is reset alone while its neighbours run. The clock must run while ``rst_n`` is low, and ``rst_n`` must stay low for at least two periods. Its path from the pin is bounded to one period. In ``test_mode`` the flops take the reset straight from the pin.
- The front end and the channel estimator must number the slots alike, modulo 16, in bits 31..28 of the first sample beat and in bits 17..14 of configuration word 0. The block pairs the two streams by these numbers and discards the older slot on a mismatch, so a stream that loses a slot, or a reset of the block alone, costs one slot and not the pairing. Every soft-decision beat carries its slot's number in TUSER bits 11..8, and the decoder must place slots by that number rather than by their order, since a discarded or disabled slot leaves a gap in the numbers.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget outside the block (slow corner)
   * - ``s_samples_*`` inputs, ``m_soft_tready``
     - west, east
     - input delay 3.9 ns
   * - ``s_resp_*`` inputs
     - south
     - input delay 3.5 ns
   * - every output
     - west, south, east
     - output delay 4.4 ns
   * - ``scan_in``, ``scan_out``
     - north
     - 12 ns each side in scan shift

Inputs are driven by an sg13g2_buf_4 and outputs load 20 fF in the block's constraints. Every input but ``m_soft_tready`` is registered at its pin and every output leaves a register. ``m_soft_tready`` decides whether the output register loads the next beat in the same cycle, as the AXI4-Stream handshake requires, so it has a short path to that register's enable inside the 3.9 ns budget.

Test
====

- Full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``, of sg13g2_sdfrbpq_1 flops, stitched by placement. ``scan_en`` and ``test_mode`` are held high in shift and low in functional operation.
- The clock gates are sg13g2_slgcp_1 with their test enable on ``scan_en``, so every flop shifts with the gates open.
- The SRAMs' BIST ports are tied off inside the block. The memories are not reachable by the chip's memory BIST.

Physical
========

- The north-east corner, a quarter of the width by a third of the height, is kept out for the PLL: no cells, SRAMs, wires or grid of the block lie there.
- Signals use Metal2 to Metal5. The block's supply pins are TopMetal1 stripes. TopMetal2 is free for the chip's grid and routing over the block.
- The static IR-drop limit of 3% per rail is the block's own. The chip's grid drop adds to it, so the chip must keep its own share within the chip-level limit.

Hand-off views
==============

``make`` builds every view of the hand-off from a clean checkout, and ``make handoff`` checks them (``make check-views``) and copies them into ``build/handoff/`` with their SHA-256 sums. The abstract and both timing models are written from the routed database in about 10 s.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written from
   * - ``telluride_jd.gds``
     - the routed layout with the kit's cell and SRAM layouts merged in
     - ``10_final.def``
   * - ``telluride_jd.lef``
     - abstract: outline, pins with their antenna data, supply stripes and obstructions
     - ``10_final.odb``
   * - ``telluride_jd_slow.lib``
     - timing model at the slow corner (1.08 V, 125 C)
     - ``10_final.odb``, ``10_final.spef``, functional constraints
   * - ``telluride_jd_fast.lib``
     - timing model at the fast corner (1.32 V, -40 C for the cells, -55 C for the SRAMs)
     - as the slow model
   * - ``telluride_jd.v``
     - final netlist, without filler cells
     - ``10_final.odb``
   * - ``telluride_jd.spef``
     - parasitics of the routed layout
     - ``10_final.odb``
   * - ``telluride_jd_func.sdc``, ``telluride_jd_shift.sdc``
     - the block's constraints in functional mode and in scan shift
     - ``constraints/``

Timing models
-------------

- Each model is written in a session that loads only its own corner's Liberty. With several corners loaded, a model can carry the slow corner's clock-to-output at the fast corner and hide hold misses at the chip. ``make check-views`` fails unless every fast clock-to-output value lies below the slow one.
- The models are written in functional mode from ``constraints/func.sdc`` with its ``set_driving_cell`` lines taken out, because the chip brings its own drivers and the model could otherwise count the driver of ``clk`` into every arc.
- The 5% OCV derates of the functional constraints are counted into the setup, hold and pulse-width checks and into the minimum period. They are not counted into the clock-to-output arcs, so the chip's own derates apply to those. Clock uncertainty counts only in the minimum period.
- Early values stand in the timing groups with ``sdf_cond : "1'b1"`` and late values in the others.
- The clock tree's insertion delay is given as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``. The chip must balance its own registers against it.
- The models hold no path inside the block. Register-to-register timing is signed off at block level and shows at the chip only as the minimum period.
- ``scan_en`` and ``test_mode`` are held low and carry no arcs, and no model is written for scan shift. The chip times scan shift against the budgets of ``telluride_jd_shift.sdc``.
- Input bits that the interface specification ignores reach no register and carry no arcs.
- The kit's extraction rules have a single process corner, so one SPEF serves both corners and the fast model has the same wire parasitics as the slow one.
- The SRAMs are timed from the kit's own slow and fast views, so the models are no estimates. The models carry no power data. Power figures that rest on the SRAMs' typical Liberty are estimates.

Abstract
--------

- The outline is the die (2,161.44 x 1,451.52 um). ``VDD`` and ``VSS`` are the TopMetal1 stripes, and the obstructions cover Metal1 to Metal5 wherever the block has shapes. TopMetal2 is free over the whole block.
- The floorplan keeps the router out of the keep-out with obstructions on every routing layer. These are taken off before the abstract is written, so no pin or obstruction lies in the corner, and ``make check-views`` holds that.
- The outline is still the whole rectangle. The chip's floorplan must allow the PLL to overlap the block in the keep-out corner.

Constraints
-----------

The mode SDCs set the port budgets with ``at_mean_arrival`` from the sign-off command's SDC procedures, which they source from its installed folder. A chip flow that reads them needs that file.
