========================================================
r09: second-review changes, rebuilt layout and sign-off
========================================================

Five cases of the second review of the plan (design review, rows 11 to 15) changed the specification, the reference model, the testbench and the RTL: slot numbers on both input streams, a reset synchronised on both edges with the port registers cleared at a clock edge, and soft decisions of 0 for a user whose pivot failed in any bin. The copy already waited for the first half's output reads, so only its test was added. The whole flow was rebuilt from synthesis with the outline unchanged, and the whole ``signoff run signoff/telluride_jd.toml --record`` was run on the new layout. It took 52 minutes.

::

   PASS  drc          3 of 3 items passed, 3145 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS telluride_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r09
   * - setup slack, slow / typical / fast (func)
     - +0.120 / +2.781 / +3.282 ns
     - +0.014 / +2.888 / +3.471 ns
   * - hold slack, slow / typical / fast (func)
     - +0.201 / +0.102 / +0.026 ns
     - +0.163 / +0.101 / +0.048 ns
   * - setup slack, shift, slow; hold, shift, fast
     - +25.6, +0.026 ns
     - +26.2, +0.048 ns
   * - clock latency, skew, port skew, clock slew
     - 1.632, 0.224, 0.106 ns, 63 ps
     - 1.772, 0.257, 0.081 ns, 54 ps
   * - workload power, clock, SRAMs (typical)
     - 22.94, 3.42, 5.61 mW
     - 23.45, 3.87, 5.61 mW
   * - static IR drop
     - 0.085%
     - 0.053% (0.64 mV)
   * - coverage, lines / branches
     - 99.3% / 96.0%
     - 99.3% / 96.1%
   * - mutants, all / control
     - 28 of 30 / 15 of 20
     - 28 of 30 / 15 of 20
   * - synthesized cells, placed cells, cell area
     - 41,570, 46,898, 684,537 um2
     - 41,382, 46,862, 689,996 um2
   * - utilization, wire length
     - 54.4%, 2.37 m
     - 54.6%, 2.42 m
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The testbench has twelve runs now, 16 s of simulation in all. ``slot_cycles`` is still 36,628.

Worst setup path
================

Setup slack at the slow corner fell to +0.014 ns, on one path only, the next being +0.318 ns. It is the copy from the transform unit's copy register to its work-memory write register, whose data travels from the sample buffers on the west edge to the work memory in the south-east corner in one cycle:

::

   u_transform_unit.copy_data[10]$_DFF_PP0_/Q                       2.370
   rebuffer5946/X (sg13g2_buf_1)     250.5 fF   slew 1.586   1.305  6.915
   u_transform_unit._4488_/Y (sg13g2_a21oi_2) 146.8 fF       1.580  8.494
   u_transform_unit.work_write_data[15]$_DFFE_PP_/D                  9.846
   slack (MET)                                                       0.014

The final stage's own timing gives the same path +0.757 ns. It extracts at nominal RC with the platform's rules, while sign-off times the slow corner at maximum RC, about 11% higher, with the kit's rules, and the weak drivers on this path's long wires turn that into 0.74 ns.

Own checks
==========

The project's own checks on this layout passed and failed on their bad inputs: scan shift through 8 of 8 chains, four-state reset with no unknown output on the RTL and the final netlist (the outputs are now judged from the third edge of the reset), worst current density 0.130 of its limit, the model's self-test, diagonal step 5 cycles, and the new check of the hand-off views (slow clock-to-output 2.095 to 4.616 ns, fast 0.893 to 1.993 ns). The power ratios are in the run table.

Not checked in this run: the second draw of mutants (seed 2), and CI on a clean clone, which follow in the closing runs.
