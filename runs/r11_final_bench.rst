======================================================
r11: final testbench, mutant survivors, power harness
======================================================

After r09 the reset run gained two cases for mutant survivors: a reset while a complete sample slot waits for its responses, and resets on the five edges around the start of a one-user slot's first slice transform. The second kills a sequencer flop without reset (``transform_start_slices``), which otherwise restarts the transform unit for good. The function checks of the sign-off were run again on the final testbench and the r09 netlists with ``signoff run --only design,bench,coverage,mutants,gatesim``.

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r11
   * - bench, twelve runs
     - pass, 16.2 s
     - pass, 16.9 s
   * - coverage, lines / branches
     - 99.3% / 96.1%
     - 99.3% / 96.1%
   * - mutants, default draw, all / control
     - 28 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
   * - mutants, second draw (seed 2), all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - gate-level runs, synthesized and final netlists
     - pass, 24 of 24
     - pass, 24 of 24

Survivors
=========

None of the survivors below has a test, because each was found, by reading the RTL and not by proof, to change nothing at the ports:

- Clock-gate enables forced on (a lane's test enable, ``slot_active``, ``feed_active``). Every register behind these gates loads only under its own valid or enable, which is low while the gate would be closed.
- ``samples_ready``, ``sums_ready`` and ``flight_valid`` without reset. Each holds its own gate open and clears at the first edge inside the reset, since the internal reset always spans at least one rising edge. A reset while a complete sample slot waits was run on a mutated copy of ``samples_ready``, which passed, as this predicts.
- The clear of ``fetch`` in the factor unit's diagonal state, which is redundant, because every exit from the row state already clears it.
- Of the second draw: a stale read item that every job overwrites or shifts out unused, a chip-word bit that only filter steps read and reload, a release pulse held one more cycle while the sequencer waits in its settle state, and a user count loaded while the factor unit is idle.

The slice-start test depends on a measured latency of 5,469 cycles from the first slot's response port. If that pipeline is retimed by more than two cycles the test still passes but no longer reaches the case, and a comment in the testbench says so.

Power harness and power-up states
=================================

The project's power check simulates the final netlist from the cells' Liberty functions with the testbench, to write the activity of each window. On the r09 netlist its workload run, from the random start of seed 7, failed every soft decision (I and Q of -127 or 127 from the first beat), while the sign-off's own gate-level runs of the same netlist passed. A first guess of a zero-delay race behind the clock tree was tried with 10 ps of delay on every flop's output: the soft decisions stayed as wrong, and the testbench then failed the port outputs for changing after the edge, so the change was taken out. The same binary passes from zeros, from ones and from seeds 1 to 6 and 8 to 11, so the failure follows one power-up state:

::

   make power-up-states      (edge run, gate level, seeds 1 to 11)
   seed 7 FAIL: [5660] ERROR test edge slot 1 beat 0: expected I 45 Q 44 ..., got I -127 Q -127 ...
   FIGURE power_up_failures 1

The synthesized netlist, built into the same harness, fails at seed 7 in the same way and passes at seed 1, so the cause lies in the RTL or in synthesis and not in scan, the clock tree or the hold repair. The RTL trace below points to the simulation's reset at time zero rather than to the design, but this seed itself has not been traced. The target stays in ``make signoff`` and fails, and ``signoff/pending`` lists it. The power windows now run from seed 1:

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r11
   * - full load, cells / total (typical)
     - 19.29 / 26.77 mW
     - 19.91 / 27.39 mW
   * - idle, cells
     - 1.62 mW, 8.4%
     - 1.52 mW, 7.7%
   * - partial load (users 3 and 6), total
     - 5.88 mW, 22.0%
     - 5.94 mW, 21.7%
   * - flops behind clock gates
     - 98.5%
     - 98.4%

The SRAM figures come from the kit's typical Liberty and are estimates.

RTL runs from random starts
===========================

The same probe on the RTL (edge run, seeds 1 to 60, two-state) stopped 25 times, every time on an assertion at 4, 13 or 22 ns, before edge 4. The synchroniser's flops start at random there, and the assertions are quiet only while the internal reset is unknown or low. The testbench's own seed and the sign-off's seeds are not among the 25.

With the assertions compiled out (``make sim-power-up``, seeds 1 to 150), three runs fail in the RTL itself:

::

   seed 77:  [23] ERROR output beat with no slot pending: I -127 Q -127 user 0 half 1 code 10 last 0
   seed 124: [200000] watchdog: test edge still running after 200000 cycles
   seed 143: [11282] ERROR sample port reopened before its slot was paired

Seed 77 sends output beats ten cycles after the reset ends, so some state survives the reset. The failures are older than the changes of r09: the RTL and testbench of r08, built the same way, fail at least ten of the same 150 starts beside their own reset-window checks (seeds 3, 40, 77, 91, 94, 108, 109, 111, 119 and 121, with the same kinds of failure). A monitor in a scratch copy of the testbench (not committed) then traced seed 77:

::

   cycle 1   rst_n 0  internal reset 0  synchroniser 000  post_state 6  output_start 1
   cycle 12  rst_n 1  internal reset 0  synchroniser 110  post_state 6  output_start 1
   cycle 14  internal reset 1, output unit starts 132 reads with no slot
   cycle 23  ERROR output beat with no slot pending

The random start put the synchroniser's flops, and so the internal reset, at 0 from time zero. The asynchronous clears of the RTL act on a falling edge in simulation, so they never fired, and the sequencer's post-processing registers behind their closed clock gate kept a random state (``post_state`` 6, which no state uses, and ``output_start`` 1) through twelve cycles of reset. A clear in silicon acts on the level, so this failure belongs to the two-state simulation and not to the design. A four-state run starts every flop at X, and the X-to-0 change of the reset counts as a falling edge there, which is why those runs pass. The other seeds, and the netlist's seed 7, are not traced yet.
