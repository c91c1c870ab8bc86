=================================
r12: random power-up states
=================================

Run r11 left two probes from random power-up states failing: the RTL edge run in 3 of 150 starts (``make sim-power-up``, assertions compiled out) and the final netlist's edge run in 1 of 11 (``make power-up-states``). Every failing start was traced, each with a monitor in a scratch copy of the testbench or, at gate level, with SAIF windows of one half period from the power harness, which give the level of every net. All four have the same cause, and none is in the design.

Cause
=====

The synchroniser's three flops have no reset. In each failing start all three began at 0, so the internal reset was low from time zero and never fell. Both simulators clear a flop on the falling edge of its reset (``negedge rst_n`` in the RTL, ``posedge`` of the inverted ``RESET_B`` in the cell models), so a clear fired only where a flop's clock gate was open at an edge during the reset. Registers behind closed gates kept their random values through the whole reset, which cells that clear on the level cannot do. 19 of the 150 RTL starts begin at 000, and 16 of them passed only because the registers that survived happened to be harmless.

.. list-table::
   :header-rows: 1

   * - start
     - registers that survived the reset
     - failure
   * - RTL seed 77
     - sequencer ``post_state`` 6 (no state uses it, and the post gate stays closed for it), ``output_start`` 1, ``transform_start_slices`` 1
     - the output unit starts reads with no slot, and beats leave from cycle 23: ``output beat with no slot pending``
   * - RTL seed 124
     - ``post_state`` 6, ``transform_start_slices`` 1
     - ``transform_start_slices`` held high restarts the transform unit's slice job at every edge, so the first slot's bin job never ends and the sequencer waits in ``SLOT_BINS`` (still there at cycle 199990): ``watchdog ... after 200000 cycles``
   * - RTL seed 143
     - ``post_start`` 1 and ``samples_release`` 1, behind the closed slot gate
     - at cycle 13, the first edge after the internal reset rises, ``post_start`` takes the post-processing into ``POST_SLICES`` and starts a slice transform with no slot. ``samples_release`` stays high, so the sample ingress lets each complete slot go at once: ``[11282] sample port reopened before its slot was paired``
   * - netlist seed 7
     - at cycle 7, 423 flops with a clear hold other values than the same start with the preset below: 393 in the factor unit, 12 in the configuration decoder, 9 and 6 in the two ingress units and 3 in the sequencer (``post_state`` 6 and ``output_start`` 1, both still set at cycles 5000 and 5650)
     - ``[5660] ERROR test edge slot 1 beat 0: expected I 45 Q 44 ..., got I -127 Q -127``, as in r11

The monitor of RTL seed 124 shows the synchroniser and the sequencer through the reset:

::

   SYNC t0 first 0 second 0 third 0
   MON 0  rst_n 0 sync 000 reset_n 0 pc 0 post 6 ostart 0 slot 12
   MON 1  rst_n 0 sync 000 reset_n 0 pc 0 post 6 ostart 0 slot 0
   MON 9  rst_n 1 sync 000 reset_n 0 pc 0 post 6 ostart 0 slot 0
   MON 12 rst_n 1 sync 111 reset_n 1 pc 1 post 6 ostart 0 slot 0

The slot state, whose gate opens for any state but idle, is cleared at the first edge, while ``post_state`` keeps 6.

Fix
===

No RTL change was needed for the failures. The probes now set the last synchroniser flop high at time zero (``POWER_UP_RTL`` and ``POWER_UP_NETLIST`` in the testbench), so the internal reset falls at edge 1, 2 or 3 and every clear acts there, while every other flop, latch and memory word keeps its random value. The specification (Verification) argues why this covers the chip's case of a reset that is low from power-up.

The RTL's assertions were quiet only while the internal reset was unknown or low, so in r11 25 of 60 starts with assertions stopped on one before edge 4. Each module with assertions (``stream_skid``, ``output_unit``, ``factor_unit``) now keeps a simulation-only flag that sets once its reset is low at a clock edge, and its assertions wait for it. The RTL probe is now built with the assertions on, and ``make sim`` passes all twelve runs on the changed RTL.

Results
=======

.. list-table::
   :header-rows: 1

   * - probe
     - r11
     - r12
   * - RTL, seeds 1 to 150 (``make sim-power-up``)
     - 3 fail (77, 124, 143), assertions compiled out
     - 0 fail, assertions on
   * - RTL, seeds 1 to 60, assertions on
     - 25 stop on an assertion before edge 4
     - none (within the 150 above)
   * - final netlist, seeds 1 to 11 (``make power-up-states``)
     - 1 fails (7)
     - 0 fail
   * - RTL without the reset of the output beat count, seeds 1 to 10 (``make sim-power-up-fault``)
     - not run
     - 10 fail, as required
   * - final netlist with the clears of ``post_state`` tied off, seeds 1 to 4 (``make power-up-states-fault``)
     - not run
     - 3 fail, as required

::

   FIGURE rtl_power_up_failures 0
   FIGURE power_up_failures 0
   seed 1 FAIL: [14] ERROR output beat with no slot pending: I -100 Q -63 user 3 half 0 code 2 last 1
   FIGURE rtl_power_up_fault_failures 10
   seed 2 FAIL: [14746] ERROR test edge slot 1 beat 0: expected I 45 Q 44 ..., got I 0 Q 0 user 0 half 1 ...
   FIGURE power_up_fault_failures 3

The netlist's bad input was first the RTL's, the four beat-count flops with their clears tied high, and all four starts passed. Without its clear the count still falls by one at every edge of the port clear, because the output unit's clock runs then and the empty output register pops, so a start value of up to about nine is gone before the reset ends. The sequencer's ``post_state`` has no such path, so its uncleared copy is the bad input that is kept.

The flow was run again from the changed RTL, and the final netlist is the same in every byte as the one built before the change. Seed 7 was first reproduced in a build of the harness as it was in r11 (``seed 7: BENCH FAIL``). The harness with the preset draws the same start at seed 7 apart from the third synchroniser flop (the first two are 0 in both, and at cycle 7 only the 423 flops above differ), and passes. A build with other options (``--binary``, no SAIF) drew other starts for the same seeds, so a seed names a start only within one build.

The function checks of the sign-off were run on the changed RTL with ``signoff run signoff/telluride_jd.toml -j 3 --only design,bench,coverage,mutants``, in 13 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r12
   * - design
     - pass
     - pass, 14 of 14 items
   * - bench, twelve runs
     - pass
     - pass, 15 of 15 items
   * - coverage, lines / branches
     - 99.3% / 96.1%
     - 99.3% / 96.1%
   * - mutants, default draw, all / control
     - 29 of 30 / 15 of 20
     - 29 of 30 / 15 of 20

The survivors are of the kinds that r11 argues for: a lane's clock-gate test enable stuck at 1, ``slot_active`` and ``feed_active`` stuck at 1, the case match of ``issue`` in the logic of the factor unit's ``fetch``, and ``samples_ready`` and ``sums_ready`` without reset. ``make sim-four-state`` passed all twelve runs in the four-state simulator, and the four-state reset check passed on the RTL and the final netlist and failed on its bad input.

Not run
=======

- The whole ``make signoff``, so the design is not signed off by this run.
- The power windows were not measured again in the harness with the preset, and the figures of r11 stand.
- The old assertions were not run with the preset, so how often they would stop there was not measured.
