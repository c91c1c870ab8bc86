=================
Integration notes
=================

Telluride-JD is delivered as one hard block, ``telluride_jd``, with one clock, one reset and three AXI4-Stream ports. These notes give what the chip needs around it. The ports, beat formats and stream rules are in the interface specification, and the floorplan and clocking in the specification.

These notes describe release 1.1.1 and its 122.88 MHz grade, release 1.2.1. Release 1.1.1 mends the slot pairing of release 1.1 as an ECO on the 1.1 layout, and release 1.1 added the diagonal loading to release 1.0 as an ECO on the 1.0 layout. The sections Changes from release 1.1 and Changes from release 1.0 list what that means for the chip.

Every table below that holds a figure of the layout is written from the routed database by ``make paired-mmse-integration-tables`` (``make paired-grade-integration-tables`` for release 1.2.1) and included here. Each names its run and the first 12 digits of the SHA-256 of the DEF or netlist it was read from, so a table that does not belong to the delivered layout can be seen at once.

Changes from release 1.1
========================

The ECO added 69 cells to the routed 1.1 layout, and moved, resized or removed none (runs r29 and r30). For the chip:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1.1
     - release 1.1
   * - pins, pin order, outline, keep-out, supply stripes
     - unchanged, and the same abstract
     -
   * - slot pairing
     - on a mismatch the older slot is discarded after a loss of up to 15 slots in a row on either stream (interface specification, Pairing and hand-over)
     - the newer slots were discarded after a loss of 8 to 15 sample slots or 9 to 15 response slots, and a slot could be paired with the slot 16 later on the other stream
   * - scan chains
     - three of 606 and five of 605 flops, 4,843 in all
     - six of 605 and two of 604 flops, 4,838 in all
   * - clock insertion delay, mean over the registers
     - 1.669 ns slow, 0.745 ns fast
     - 1.667 ns slow, 0.745 ns fast
   * - power at full load, typical corner
     - 27.14 mW
     - 27.10 mW
   * - hand-off views
     - new GDS, LEF, Liberty, netlist, SPEF, SDC and power report, from ``make paired-mmse-handoff``
     - ``make mmse-handoff``

A front end and a channel estimator that number their slots as the interface specification asks need no change. Before the first pairing after a reset, the rule of release 1.1 still decides (see Known weaknesses).

Changes from release 1.0
========================

The ECO added 633 cells to the routed 1.0 layout and removed 13, and moved or resized none (runs r19, r20 and r22). For the chip:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.0
   * - pins, pin order, outline, keep-out, supply stripes
     - unchanged, and the same abstract outline
     -
   * - configuration word 0
     - bits 25..18 and 30..26 carry the loading, bit 31 stays reserved (interface specification)
     - bits 31..18 reserved
   * - scan chains
     - six of 605 and two of 604 flops, 4,838 in all
     - seven of 600 and one of 599, 4,799 in all
   * - clock insertion delay, mean over the registers
     - 1.667 ns slow, 0.745 ns fast
     - 1.660 ns slow, 0.742 ns fast
   * - power at full load, typical corner
     - 27.10 mW
     - 27.07 mW
   * - hand-off views
     - new GDS, LEF, Liberty, netlist, SPEF, SDC and power report, from ``make mmse-handoff``
     - ``make handoff``

The timing models change within a few picoseconds, and the stand-alone SDCs name the reference register of the ECO layout. A stream made for release 1.0 leaves bits 31..18 of word 0 at zero and gets the outputs of release 1.0.

Speed grade of 122.88 MHz
=========================

Release 1.2.1 is release 1.2 with the pairing ECO of release 1.1.1. Release 1.2 is release 1.1 laid out afresh for a 122.88 MHz clock (8.138 ns), for a chip that clocks the detector from its baseband clock. The function, ports and stream rules of release 1.2.1 are those of release 1.1.1, and its ECO added 72 cells to the routed 1.2 layout and moved, resized or removed none. For the chip it is a drop-in for the same slot:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2.1 (122.88 MHz)
     - release 1.1.1 (115 MHz)
   * - pins, pin order, outline, keep-out, supply stripes
     - the same shapes, layers and order, so the same abstract outline and supply pins (``make check-abstract`` compares the two abstracts)
     -
   * - clock in functional mode
     - 8.138 ns
     - 8.695 ns
   * - port budgets outside the block
     - unchanged in ns (see Port budgets)
     -
   * - reset bound inside the block
     - one period, 8.138 ns
     - 8.695 ns
   * - netlist, clock tree, scan chains, timing models
     - its own (tables below)
     - as in the sections that follow
   * - hand-off views
     - ``make paired-grade-layout paired-grade-handoff``, into ``build/pairing/grade/work/handoff/``
     - ``make paired-mmse-handoff``

The grade's clock arrivals, scan chains and power, read from its routed layout:

.. include:: generated/paired_grade/clock.rst

.. include:: generated/paired_grade/scan.rst

.. include:: generated/paired_grade/power.rst

The grade's power is measured at 8.138 ns with the testbench's activity at that period. Its tables of pins, supply stripes and the keep-out are those of release 1.1.1 (``doc/generated/paired_grade/`` holds them as read from its layout).

Pins
====

The sample stream enters on the west edge and the response and configuration stream on the south edge, between the two response banks. The soft decisions leave on the east edge below the keep-out. The clock, the reset, the test controls and the scan chains are on the north edge, just west of the keep-out and so next to the PLL.

.. include:: generated/paired_mmse/pins.rst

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

The budgets count from the mean clock arrival at the block's registers (see Clock). Inputs are driven by an sg13g2_buf_4 and outputs load 20 fF in the block's constraints. Every input but ``m_soft_tready`` is registered at its pin and every output leaves a register. ``m_soft_tready`` decides in the same cycle whether the output register loads the next beat, as the AXI4-Stream handshake requires, so it has a short path to that register's enable inside its 3.9 ns budget.

Clock
=====

The block's clock tree starts at the ``clk`` pin. Its insertion delay is the arrival of the clock at the registers' clock pins, counted from the pin.

.. include:: generated/paired_mmse/clock.rst

- The arrivals lie midway between the early and the late arrival of the 5% derates, with the parasitics extracted from the routed layout.
- The port budgets count from the mean over the registers. The chip must therefore clock its own launch and capture registers of the three streams at the arrival of the ``clk`` pin plus that mean, at each corner.
- The port skew is the spread of the stream registers around the mean, and the block's budgets already hold it. Only the chip's own skew between the ``clk`` pin and its stream registers comes on top.
- The SRAMs are clocked through clock gates of their own and sit on no port path, so their arrivals matter only inside the block.

Reset
=====

``rst_n`` is asynchronous to ``clk``. Inside the block it passes three flops: two synchroniser stages and a third that drives the internal reset. The second stage also clears the port registers, so the ports change only at clock edges. The edges at which each port falls and reopens are given in the interface specification (section Reset).

- The chip's reset needs no timing against ``clk`` and may fall and rise at any time. The block bounds its own path from the pin to the first synchroniser stage to one clock period (8.695 ns).
- The clock must run while ``rst_n`` is low, and ``rst_n`` must stay low for the two clock periods that the interface specification asks as a minimum.
- ``test_mode`` bypasses the synchroniser. Every flop then takes ``rst_n`` straight at its asynchronous clear, so in test mode the reset acts at once and is the tester's to drive. Its paths from the pin are bounded to one shift period (40 ns).
- ``test_mode`` must be held low in functional operation. It should change only while ``rst_n`` has been low for at least three clock edges, when both inputs of the bypass are low, to avoid a pulse on the internal reset.
- The block can be reset alone while its neighbours run. The front end and the channel estimator must then number the slots alike (interface specification, section Pairing and hand-over), so that the reset costs only the slots that it drops (interface specification, section Reset) and not the pairing.
- Every soft-decision beat carries its slot's number in TUSER bits 11..8. The decoder must place slots by that number rather than by their order, since a discarded or disabled slot leaves a gap in the numbers.

Power grid
==========

The block's supply pins are TopMetal1 stripes across the core. The chip's grid must strap to every stripe of both nets from TopMetal2, which the block leaves free.

.. include:: generated/paired_mmse/supply.rst

The specification's limit on static IR drop is 3% per rail, and it is shared between the block and the chip, because their drops add. The block's own drop, from its TopMetal1 pins to the cells with the supply fed at every pin shape, was 0.064% (0.77 mV) in run r16 for release 1.0, again 0.064% (0.768 mV) in runs r19, r20 and r22 for release 1.1, and 0.064% (0.768 mV) in run r30 for release 1.1.1. That leaves 2.936% of the nominal 1.20 V (35.2 mV) to the chip, from its supply to the block's stripes, on each rail.

Power
=====

Power is measured on the final netlist with its extracted parasitics, from the testbench's activity in each load's window (the windows are defined in the specification, section Power).

.. include:: generated/paired_mmse/power.rst

- The clock tree is the clock group of the timing tool's power report: the clock buffers, inverters and clock gates, with the switching power of the nets they drive. That includes the load of every register and SRAM clock pin. The registers' own clock power is counted in their standard cells, and the SRAMs' in the SRAMs.
- Standard cells include the clock tree, and the total is the standard cells and the SRAMs.
- Glitch power is not counted, because the simulation has no cell delays. No figure is given at the slow or fast corner.
- ``make paired-mmse-power-report`` writes the same figures into the hand-off of release 1.1.1 (``make paired-grade-power-report`` for release 1.2.1), with the SHA-256 of the netlist and the SPEF that were measured.

Keep-out
========

The north-east corner is kept for the chip's PLL, which can use every metal layer there.

.. include:: generated/paired_mmse/keepout.rst

Test
====

The block has full scan in eight chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at 25 MHz.

.. include:: generated/paired_mmse/scan.rst

- ``scan_en`` and ``test_mode`` are held high during shift. ``test_mode`` stays high through capture, so that the tester controls the asynchronous clears through ``rst_n``, and ``scan_en`` is low in capture. Both are held low in functional operation.
- The reset paths of test mode, from the pin straight to every flop, are timed for one shift period (40 ns) only, so a capture at the functional clock must hold ``rst_n`` steady.
- The chains were stitched by placement, so their order is read from the delivered netlist. No separate scan description is delivered. ``make check-scan`` traces each chain and its polarity from the netlist and shifts through all eight.

The seven SRAMs have no test access. Their wrappers tie every BIST input of the macros low (the BIST enable and clock, the memory, read and write enables, the address, data and mask), so the chip's memory BIST can't reach them, and scan sees them as black boxes. This costs the following:

- None of the 212,992 bits of the seven macros, nor their decoders and sense amplifiers, gets a structural test in production.
- The logic that only drives the macro inputs (addresses, write data, masks and enables) is not observed by the chains.
- A faulty SRAM shows only as wrong soft decisions. The only screen left is a functional test: a known slot sent through the streams and compared with the reference model's soft decisions. The streams connect to other blocks of the chip, so such a test needs the chip's own test access to them.
- One eight-user slot writes and reads words 0 to 471 of each sample buffer, 0 to 495 of each response bank and every word of the work memory, with the data of that slot. It finds only the stuck bits that this data happens to exercise, and none of the coupling and address faults that a march test finds. Words 472 to 511 of the sample buffers and 496 to 511 of the response banks are never used, so their faults do not matter.

Known weaknesses
================

Each row is known and accepted in releases 1.1.1 and 1.2.1, as it was in releases 1.0 to 1.2. Releases 1.1.1 and 1.2.1 were laid out in run r29 and are signed off in run r30. The figures of the older rows are those of release 1.0, signed off in run r17, and release 1.1, signed off in run r22.

.. list-table::
   :header-rows: 1

   * - weakness
     - figure
     - run
   * - ``m_soft_tready`` is not registered at its pin (see Port budgets).
     - inside its 3.9 ns input budget
     - r16, r17
   * - The equivalence of the routed netlist with the RTL rests on random cycles for some compare points in the lanes' multipliers.
     - 425 of 16,296 points on 20,000 random cycles
     - r16, r17
   * - SRAM power comes from the kit's typical model, and glitch power is not counted.
     - the SRAM column of the Power table is an estimate
     - r16, r17
   * - The cell count is over the plan, mostly in the binary16 datapath of the factor unit. The outline was fixed at RTL freeze and holds it.
     - 42,539 cells synthesized for release 1.1.1 and 43,554 for release 1.2.1, against 31,000 planned
     - r16, r17, r30
   * - Coverage leaves the binary16 zero-times-infinity case unreached, and two factor-unit branches that no user count reaches.
     - lines 99.3%, branches 96.2% (96.1% in release 1.0)
     - r16, r17, r30
   * - Mutants of the testbench survive. Three are proved equivalent by their unit alone. The block-level proofs now hold an unchanged copy of the RTL, but the eight survivors that need the block, and one of the factor unit, gave no answer within 600 s each and rest on arguments from reading the RTL. None showed a difference.
     - 28 of 30 and 15 of 20 caught (seed 2: 28 of 30 and 17 of 20); 3 of 12 survivors proved. On release 1.1's RTL 29 of 30 and 15 of 20, with the same survivors, and on that of releases 1.1.1 and 1.2.1 28 of 30 and 15 of 20, with 27 besides
     - r13, r16, r17, r18, r19, r30
   * - Until the first pairing after a reset, a mismatch is decided from the two slot numbers alone, as in release 1.1, because no slot has been paired yet. A loss of 8 or more sample slots, or 9 or more response slots, before that first pairing discards the newer slots, and a slot can be paired with the slot 16 later on the other stream. The ``pairing`` run covers losses after a pairing only.
     - losses of up to 7 sample or 8 response slots before the first pairing
     - r29
   * - The sign-off times the port budgets of release 1.2.1 at the fast corner from an output unit register behind the port registers' clock gate, so its port hold slack there holds a credit for the shared clock path that the hand-off SDC does not give (see Constraints).
     - worst output hold +0.139 ns in the sign-off's timing, +0.125 ns counted from the hand-off's reference
     - r29
   * - The probes from random power-up states are samples, and they preset the last synchroniser flop, because the simulators clear on the edge of the reset.
     - RTL 150 of 150, final netlist 11 of 11
     - r12, r16, r17

Hand-off views
==============

The views of release 1.1.1 come from ``make paired-mmse-handoff``, which builds, checks and collects them from the ECO layout in ``build/pairing/mmse/work/handoff/`` (``make paired-grade-handoff`` for release 1.2.1, into ``build/pairing/grade/work/handoff/``), in the same way and with the same names as those of release 1.0 below. ``make`` builds every view of release 1.0 from a clean checkout, and ``make handoff`` checks them (``make check-views`` and ``make check-sdc``) and copies them into ``build/handoff/`` with a ``SHA256SUMS`` file. Every view is written from the routed layout that the Makefile names in its ``FINAL_*`` variables, so a later stage that writes another database is named there alone. The figures below were measured on the layout of run r16, which the release run r17 rebuilt bit for bit.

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
   * - ``telluride_jd.spef``, ``telluride_jd_max.spef``, ``telluride_jd_min.spef``
     - parasitics of the routed layout from the kit's extraction rules, at nominal capacitance and with the capacitance 12% up for the slow corner and 12% down for the fast one
   * - ``telluride_jd_func.sdc``, ``telluride_jd_shift.sdc``
     - the block's constraints in functional mode and in scan shift, standing alone
   * - ``telluride_jd_power.rpt``
     - power at idle, partial and full load from the testbench's activity (``HANDOFF_POWER`` in the Makefile)

``make handoff`` stops while the power report is missing, so no hand-off leaves without it.

Constraints
-----------

The SDCs in ``constraints/`` are the source. They count every port budget from the mean clock arrival at the block's registers through the sign-off command's procedures, which the chip's team does not have. The hand-off SDCs are built from them on the routed layout and call SDC commands only:

- The procedure call is replaced by one register's clock pin, given to ``set_input_delay`` and ``set_output_delay`` as ``-reference_pin``. The register is the one nearest the mean arrival at both corners among those that share no clock gate with a port register, and a comment in the file gives its arrival and the mean at each corner. A register behind the gate of port registers shares their clock path below it, and the timer's removal of common-path pessimism then gave the output paths 53 ps more hold slack than the mean arrival does (ECO layout, r20).
- In r16 that is ``g_lane[2].u_mac_lane.product_ii[12]$_DFFE_PP_/CLK``, clocked 1.661 ns after ``clk`` at the slow corner (0.47 ps after the mean) and 0.742 ns after it at the fast corner (0.26 ps after the mean). The name is the flat netlist's escaped name and stands in braces.
- The reference register can change with every layout, so the hand-off SDCs must come from the same layout as the netlist and SPEF. ``make`` rebuilds them whenever the layout changes.
- A timer without ``-reference_pin`` can count the budgets from the clock instead by adding the reference's arrival at the corner that it times to every input and output delay.
- The files keep the block's ``set_driving_cell`` and ``set_load`` and do not set the clock propagated. The chip's own timing session does that, as the sign-off does.

``make check-sdc`` times each mode at each corner in a session of its own, once with the source SDC and once with the hand-off SDC, and fails unless the worst setup and hold slack agree, over all paths and over the input and output paths alone, within the reference register's offset from the mean arrival at that corner (stretched by a tenth for the 5% derates on its clock path). The sign-off reads one corner a session and takes the register nearest the mean at that corner, so a single reference register can't match both corners exactly. Its offset and the slack difference are printed by the check for each mode and corner. That register can sit behind a clock gate of port registers, as on release 1.2.1 at the fast corner (an output unit register, run r29), and the removal of common-path pessimism then credits the source constraints' port paths with the shared clock path, 14 ps of output hold slack there. Both sessions are therefore timed with that removal off, and the check fails as well if the hand-off's reference shares a clock gate with a port register, or if a hand-off SDC calls anything but an SDC command.

Timing models
-------------

- Each mode has a model at each corner, and each model is written in a session that loads only its own corner's Liberty. With several corners loaded, a model can carry the slow corner's clock-to-output at the fast corner and hide hold misses at the chip. ``make check-views`` fails unless every fast clock-to-output value lies below the slow one in both modes.
- The models are written from the hand-off SDC of their mode with its ``set_driving_cell`` lines taken out, because the chip brings its own drivers and the model could otherwise count the driver of ``clk`` into every arc.
- The timer does not follow the scan flops' internal multiplexer, so both modes' models carry the same arcs: the functional models also check ``scan_in``, and the shift models also check the stream inputs. The chip times each mode with its own model.
- In the shift models ``scan_in`` has a setup and a hold check and ``scan_out`` a clock-to-output arc on every bit (``make check-views`` holds that). With ``test_mode`` high, ``rst_n`` reaches every flop's reset, so its check rises to 4.06 ns at the slow corner and 1.76 ns at the fast one on the layout of run r09, against at most 0.02 ns in the functional models.
- The minimum period of the shift models is the functional one (7.947 ns at the slow corner on the layout of run r09), because the functional paths between flops are still timed. At the 40 ns shift period it binds nothing.
- The 5% OCV derates of the constraints are counted into the setup, hold and pulse-width checks and into the minimum period. They are not counted into the clock-to-output arcs, so the chip's own derates apply to those. Clock uncertainty counts only in the minimum period.
- Early values stand in the timing groups with ``sdf_cond : "1'b1"`` and late values in the others.
- The clock tree's insertion delay is given as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``. The chip must balance its own registers against it.
- The models hold no path inside the block. Register-to-register timing is signed off at block level and shows at the chip only as the minimum period.
- ``scan_en`` and ``test_mode`` are held by case analysis in each mode and carry no arcs. Input bits that the interface specification ignores reach no register and carry no arcs.
- The slow models read the SPEF with the capacitance 12% up and the fast models the one with it 12% down, as the sign-off's corners do.
- The SRAMs are timed from the kit's own slow and fast views, so the models are no estimates. The models carry no power data.

Abstract
--------

- ``SIZE`` is the die (2,161.44 x 1,451.52 um). The keep-out for the PLL is the north-east corner from (1,621.08, 967.68) to the die's corner. The block's L-shaped outline is given in the macro's ``OBS`` as two rectangles on the ``OVERLAP`` layer, (0, 0) to (2,161.44, 967.68) and (0, 967.68) to (1,621.08, 1,451.52). A placer that honours overlap shapes can then place the PLL in the corner without an overlap.
- The kit's ``sg13g2_tech.lef``, both in the PDK and in the flow's platform, defines ``LAYER OVERLAP`` with ``TYPE OVERLAP``, so the chip's technology LEF needs no addition as long as it keeps that layer.
- The floorplan keeps the router out of the keep-out with obstructions on every routing layer. These are taken off before the abstract is written, so no pin, obstruction or overlap rectangle lies in the corner.
- ``make check-views`` fails unless the overlap rectangles cover exactly the die without the keep-out and nothing lies in the keep-out.
- ``VDD`` and ``VSS`` are the TopMetal1 stripes, and the obstructions cover Metal1 to Metal5 wherever the block has shapes. TopMetal2 is free over the whole block.
