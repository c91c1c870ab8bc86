======================================
r19: the loading ECO on the 1.0 layout
======================================

Release 1.1 adds the diagonal loading as a functional ECO on the routed 1.0 database. The 1.0 sources stay as they were, ``eco/loading.patch`` changes a copy of them, and ``eco/loading.tcl`` adds the logic of ``eco/loading_logic.sv``, synthesised alone, to the database that the 1.0 flow rebuilds. This run built the ECO stage and judged its layouts with partial sign-off runs and the project's own checks. The whole sign-off of both releases is run r20.

Where the add goes
==================

``make loading-slack`` (``flow/loading_slack.tcl``) times both candidate places on the 1.0 layout with the extraction of its ECO stage:

.. list-table::
   :header-rows: 1

   * - candidate
     - paths that the change lies on
     - slow corner, 1.0
     - fast corner, 1.0
   * - start value of the diagonal lane's accumulator
     - first-step clear to the low and high accumulator halves, in every lane
     - +2.519 / +2.571 ns
     - +6.031 / +6.125 ns
   * - add in the result writer
     - lane result registers to the writer's data and to the block exponent
     - +5.390 / +5.296 ns
     - +7.272 / +7.178 ns

The accumulators' worst paths start at the very clear that the select would replace, in all four lanes, and they are the lanes' loop. The writer's paths from the results had more than twice the slack, so the add went there, with one adder behind a four-way select of the diagonal lane's result. It costs more cells than the select, which we accept for a path with room and a change on register boundaries only. After the ECO the same probe gives the writer +2.772 ns and the exponent +2.700 ns from the results (worst from any start +1.596 ns), and the accumulators are unchanged within 90 ps.

A first synthesis of the added logic with 1.5 ns budgets on its ports left a 30-gate adder and +0.90 ns on the writer. Budgets of 1.0 ns in and 4.0 ns out (``eco/loading_logic.sdc``) gave a faster adder, 569 cells in all.

The ECO stage
=============

The stage reads ``build/flow/10_final.odb`` and its corner parasitics, and:

- adds the 569 cells of the synthesised logic, its 39 registers as scan flops under the decoder's RTL names,
- moves the data pins of ``received_error``, the 32 bits of ``work_write_data`` and the 19 bits of ``collected`` to the added logic, and the one load of the 1.0 gate that joined TLAST with the reserved-bit check, and removes the 13 gates that then fed nothing,
- places the added cells at the mean of their pins and legalises them with every 1.0 cell locked,
- gives each added flop a leaf of its clock gate's tree within 150 um with fewer than eight loads, or a new leaf driver on a parent net with room, and the reset net of the nearest decoder register,
- splices each added flop into the shortest chain behind the nearest member whose output drives the next scan input directly,
- repairs with every 1.0 cell and every untouched 1.0 net held untouchable (60 buffers), routes the changed nets again, and writes ``build/mmse/loading_touched.txt``, the list of every 1.0 cell and net it touched, from which ``scripts/frozen_except.py`` prints the ``[frozen]`` exceptions.

The first version put every flop on the nearest leaf with room. Two things came out of the partial sign-offs:

- ``electrical`` failed fanout at one leaf, ``clkbuf_leaf_11_u_config_decoder__002_`` with 9 loads against 8. The twelve leaves of the active copy's gate held 70 flops, and 26 more filled every leaf. A full leaf now gets a twin driver.
- With one twin, ``clocks`` passed with a slew of 143 ps at ``active_loading[18]`` against 150 ps, because the loading register sits by the writer, far from the decoder's leaves. The 150 um reach and the twins placed among their sinks (four in all) brought the worst slew to 81 ps and fast hold from +0.083 to +0.108 ns.

::

   eco: 569 cells added, 39 of them scan flops, 13 1.0 cells removed
   eco: 4 leaf drivers added
   eco: 1.0 chain lengths 600 600 600 600 600 600 600 599
   eco: chain lengths after 604 604 605 605 605 605 605 605
   eco: 937 nets rerouted

The stage takes under 30 s, its extraction about a minute.

Results
=======

``frozen`` against the 1.0 DEF, with the stage's list as ``except``: PASS, 8 of 8 items.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - goal
   * - cells added
     - 633 (569 logic cells, 4 leaf drivers, 60 repair buffers)
     - at most 960
   * - cells removed
     - 13
     -
   * - cells resized, cells moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 1,164
     -

The goal for the cells is twice our estimate of 480: 39 flops, a shifter of about 100 cells, an adder and a four-way select of about 100 each, the writer's 32-bit select, the exponent's 19 gates, the word-0 checks, and some 15% of repair buffers.

Sign-off timing, 1.0 (r17) and the ECO layout (this run), in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - slow 1.0
     - slow 1.1
     - typical 1.0
     - typical 1.1
     - fast 1.0
     - fast 1.1
   * - setup, func
     - +0.429
     - +0.429
     - +3.042
     - +3.020
     - +3.385
     - +3.369
   * - hold, func
     - +0.263
     - +0.274
     - +0.163
     - +0.170
     - +0.104
     - +0.108
   * - setup, shift
     - +26.146
     - +26.107
     - +26.747
     - +26.725
     - +27.090
     - +27.074

TNS is 0 at every corner. Clock insertion delay 1.667 ns (1.660), skew 0.281 ns (0.278), port skew 0.112 ns (0.115), worst clock slew 81 ps (61).

Partial sign-off runs on the ECO layouts, each with its own ``--out``: equiv, rtl, structure and crossings PASS (equiv 97 s, rtl 771 s, on the first layout, whose logic is the same); placement, macros, grid, antenna, routing, parasitics, corners, slack, lvs and drc PASS (drc 3,176 s with the kit's extra rules); coverage 99.29% lines and 96.15% branches, mutants 29 of 30 and 15 of 20, gatesim 24 of 24, power, ir (0.064%), sdc, constrained and exceptions PASS, on the layout with one twin. The survivors are those of 1.0 (README, Known weaknesses).

Own checks on the ECO layout, run in the patched copy (``make mmse-TARGET``): scan shift 8 of 8 chains with 604 and 605 flops, and its four bad netlists failing, among them a new one with chains of one and three flops; four-state reset 0 unknown outputs on RTL and netlist; hand-off views and stand-alone constraints; power 9.0% idle (1.77 of 19.63 mW) and 22.5% partial (6.11 of 27.11 mW), gated flops 98.4%, at the typical corner with seed 1, on the layout with one twin.

Not run here: the whole sign-off of either release, the power-up probes and the electromigration check of the ECO layout, which r20 runs.

Checks on release 1.1's RTL
===========================

- ``signoff run signoff/telluride_jd_mmse.toml --only mutants --seed 2`` (the second draw, its own ``--out``): 28 of 30 and 17 of 20 caught, as on 1.0. The survivors are 23 and 31 of the whole draw, and 94, 108 and 111 of the control draw. Mutant 111 is new, because the patch moved the lines that the draw picks: ``(state == TAPS)`` of the response port's ``frame_active`` forced to 0. From reading, ``state`` is read only by ``current`` and by ``frame_active`` itself, and ``current`` takes the decoder's verdict without a clock edge, so a frame clock that stops in the tap state changes no output. Run r21 proved it equivalent in 6 s, with the configuration decoder beside the response port.
- ``make mmse-sim-four-state``: all thirteen testbench runs pass in the four-state simulator, ``loading`` in 15.7 s.

::

   loading          pass   15.7 s
   malformed        pass   14.5 s
   pivot            pass    4.4 s
