=================
Integration notes
=================

Telluride-JD is delivered as one hard block, ``telluride_jd``, with one clock, one reset and three AXI4-Stream ports. These notes give what the chip needs around it. The ports, beat formats and stream rules are in the interface specification.

Clock and reset
===============

- ``clk`` enters on the north edge next to the keep-out, where the chip's PLL sits. It runs at 115 MHz (8.695 ns) in functional mode and at 25 MHz in scan shift. The block's own clock tree starts at the pin.
- Every stream is synchronous to ``clk``. The budgets below count from the mean clock arrival at the block's port registers, so the chip must balance its own launch and capture flops to that arrival.
- ``rst_n`` is asynchronous to ``clk``, and both its fall and its rise pass a two-flop synchroniser inside the block, so the block's ports change only at clock edges, also when it is reset alone while its neighbours run. The clock must run while ``rst_n`` is low, and ``rst_n`` must stay low for at least two periods. Its path from the pin is bounded to one period. In ``test_mode`` the flops take the reset straight from the pin.
- The front end and the channel estimator must number the slots alike, modulo 16, in bits 31..28 of the first sample beat and in bits 17..14 of configuration word 0. The block pairs the two streams by these numbers and discards the older slot on a mismatch, so a stream that loses a slot, or a reset of the block alone, costs one slot and not the pairing.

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

``make`` builds every view of the hand-off from a clean checkout, and ``make handoff`` checks them (``make check-views`` and ``make check-sdc``) and copies them into ``build/handoff/`` with a ``SHA256SUMS`` file. Every view is written from the routed layout that the Makefile names in its ``FINAL_*`` variables, so a later stage that writes another database is named there alone. The figures below were measured on the layout of run r09.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``telluride_jd.gds``
     - the routed layout with the kit's cell and SRAM layouts merged in
   * - ``telluride_jd.lef``
     - abstract: the die as its size, the L-shaped outline on the overlap layer, pins with their antenna data, supply stripes and obstructions
   * - ``telluride_jd_func_slow.lib``, ``telluride_jd_func_fast.lib``
     - timing models of functional mode at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C for the cells, -55 C for the SRAMs)
   * - ``telluride_jd_shift_slow.lib``, ``telluride_jd_shift_fast.lib``
     - timing models of scan shift at 25 MHz, at the same corners
   * - ``telluride_jd.v``
     - final netlist, without filler cells
   * - ``telluride_jd.spef``
     - parasitics of the routed layout
   * - ``telluride_jd_func.sdc``, ``telluride_jd_shift.sdc``
     - the block's constraints in functional mode and in scan shift, standing alone
   * - ``telluride_jd_power.rpt``
     - power at idle, partial and full load from the testbench's activity (``HANDOFF_POWER`` in the Makefile)

``make handoff`` stops while the power report is missing, so no hand-off leaves without it.

Constraints
-----------

The SDCs in ``constraints/`` are the source. They count every port budget from the mean clock arrival at the block's registers through the sign-off command's procedures, which the chip's team does not have. The hand-off SDCs are built from them on the routed layout and call SDC commands only:

- The procedure call is replaced by one register's clock pin, given to ``set_input_delay`` and ``set_output_delay`` as ``-reference_pin``. The register is the one nearest the mean arrival at both corners, and a comment in the file gives its arrival and the mean at each corner.
- In r09 that is ``u_output_unit.shifted_saturate[0]$_DFFE_PP_/CLK``, clocked 1.672 ns after ``clk`` at the slow corner (0.87 ps before the mean) and 0.716 ns after it at the fast corner (0.49 ps after the mean). The name is the flat netlist's escaped name and stands in braces.
- The reference register can change with every layout, so the hand-off SDCs must come from the same layout as the netlist and SPEF. ``make`` rebuilds them whenever the layout changes.
- A timer without ``-reference_pin`` can count the budgets from the clock instead by adding the reference's arrival at the corner that it times to every input and output delay.
- The files keep the block's ``set_driving_cell`` and ``set_load`` and do not set the clock propagated. The chip's own timing session does that, as the sign-off does.

``make check-sdc`` times each mode at each corner in a session of its own, once with the source SDC and once with the hand-off SDC, and fails unless the worst setup and hold slack agree within 1 ps, over all paths and over the input and output paths alone. On r09 they agree within 0.91 ps at the slow corner and 0.52 ps at the fast one. The sign-off reads one corner a session and takes the register nearest the mean at that corner, so a single reference register can't match both corners exactly. The check also fails if a hand-off SDC calls anything but an SDC command.

Timing models
-------------

- Each mode has a model at each corner, and each model is written in a session that loads only its own corner's Liberty. With several corners loaded, a model can carry the slow corner's clock-to-output at the fast corner and hide hold misses at the chip. ``make check-views`` fails unless every fast clock-to-output value lies below the slow one in both modes.
- The models are written from the hand-off SDC of their mode with its ``set_driving_cell`` lines taken out, because the chip brings its own drivers and the model could otherwise count the driver of ``clk`` into every arc.
- The timer does not follow the scan flops' internal multiplexer, so both modes' models carry the same arcs: the functional models also check ``scan_in``, and the shift models also check the stream inputs. The chip times each mode with its own model.
- In the shift models ``scan_in`` has a setup and a hold check and ``scan_out`` a clock-to-output arc on every bit (``make check-views`` holds that). With ``test_mode`` high, ``rst_n`` reaches every flop's reset, so its check rises to 4.06 ns at the slow corner and 1.76 ns at the fast one, against at most 0.02 ns in the functional models.
- The minimum period of the shift models is the functional one (7.947 ns at the slow corner), because the functional paths between flops are still timed. At the 40 ns shift period it binds nothing.
- The 5% OCV derates of the constraints are counted into the setup, hold and pulse-width checks and into the minimum period. They are not counted into the clock-to-output arcs, so the chip's own derates apply to those. Clock uncertainty counts only in the minimum period.
- Early values stand in the timing groups with ``sdf_cond : "1'b1"`` and late values in the others.
- The clock tree's insertion delay is given as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``. The chip must balance its own registers against it.
- The models hold no path inside the block. Register-to-register timing is signed off at block level and shows at the chip only as the minimum period.
- ``scan_en`` and ``test_mode`` are held by case analysis in each mode and carry no arcs. Input bits that the interface specification ignores reach no register and carry no arcs.
- The kit's extraction rules have a single process corner, so one SPEF serves both corners and the fast models have the same wire parasitics as the slow ones.
- The SRAMs are timed from the kit's own slow and fast views, so the models are no estimates. The models carry no power data.

Abstract
--------

- ``SIZE`` is the die (2,161.44 x 1,451.52 um). The keep-out for the PLL is the north-east corner from (1,621.08, 967.68) to the die's corner. The block's L-shaped outline is given in the macro's ``OBS`` as two rectangles on the ``OVERLAP`` layer, (0, 0) to (2,161.44, 967.68) and (0, 967.68) to (1,621.08, 1,451.52). A placer that honours overlap shapes can then place the PLL in the corner without an overlap.
- The kit's ``sg13g2_tech.lef``, both in the PDK and in the flow's platform, defines ``LAYER OVERLAP`` with ``TYPE OVERLAP``, so the chip's technology LEF needs no addition as long as it keeps that layer.
- The floorplan keeps the router out of the keep-out with obstructions on every routing layer. These are taken off before the abstract is written, so no pin, obstruction or overlap rectangle lies in the corner.
- ``make check-views`` fails unless the overlap rectangles cover exactly the die without the keep-out and nothing lies in the keep-out.
- ``VDD`` and ``VSS`` are the TopMetal1 stripes, and the obstructions cover Metal1 to Metal5 wherever the block has shapes. TopMetal2 is free over the whole block.
