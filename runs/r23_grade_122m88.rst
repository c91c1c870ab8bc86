================================================
r23: the 122.88 MHz grade, trial timing and layout
================================================

Release 1.2 lays the 1.1 RTL out afresh at 8.138 ns. This run timed the routed 1.1 layout at the new period, grouped its slow paths by cause, and then built the grade's layouts with the project's flow in a copy of the patched sources (``mk/grade.mk``). Each layout was judged by its flow's extracted timing and by partial sign-off runs. The whole sign-off and every own check of the grade are in the release run that follows.

Trial timing of the 1.1 layout
==============================

``make grade-trial`` times ``build/mmse/10_final.odb`` with its slow-corner parasitics against ``grade/constraints/func.sdc`` (the 1.x constraints at 8.138 ns) and groups every endpoint below +1.5 ns by the cause that its path shares. The table is printed by ``scripts/grade/trial_table.py``. Start to end is the distance between the start and end registers.

====================================  =======  =============  ========  ======================================================================  =====  ===============
Cause                                 Failing  Below +0.3 ns  Worst ns  Worst path                                                              Cells  Start to end um
====================================  =======  =============  ========  ======================================================================  =====  ===============
transform copy into work_write_data   3        5              -0.129    ``u_transform_unit.convert_real[*]`` to ``work_write_data[*]``          14     227
factor unit combine_value             7        28             -0.104    ``u_factor_unit.multiply_real_imaginary[*]`` to ``combine_value[*]``    17     112
factor unit multipliers               2        29             -0.013    ``u_factor_unit.operand_y[*]`` to ``multiply_real_real[*]``             17     248
factor unit accumulator and totals    0        336            +0.025    ``u_factor_unit.combine_operation[*]`` to ``accumulator[*][*]``         17     94
reciprocal square root                0        15             +0.073    ``u_rsqrt.multiply_correction[*]`` to ``subtract_estimate[*]``          16     151
lane multipliers behind isolation     0        18             +0.078    ``g_lane[*].u_mac_lane.operand_a_q[*]`` to ``product_ii[*]``            16     361
SRAM read stage                       0        1              +0.233    ``u_sample_buffer_0.u_macro`` to ``read_data[*]``                       13     140
lane operand feed                     0        0              +0.505    ``u_lane_feed.tap_data[*]`` to ``g_lane[*].u_mac_lane.operand_b_q[*]``  15     897
====================================  =======  =============  ========  ======================================================================  =====  ===============

::

   trial: worst setup -0.129 ns
   tns max -0.517
   trial: worst setup from the inputs 1.627 ns (m_soft_tready to u_output_unit.m_soft_tuser[5]$_DFFE_PP0P_/D)
   trial: worst setup to the outputs 1.721 ns (u_sample_ingress.u_skid.pin_valid$_DFF_PP0_/Q to scan_out[0])

Twelve endpoints fail, by 0.129 ns at most, and 433 lie within +0.3 ns. The plan's estimate of -0.13 ns holds. Every failing path is logic-bound: 14 to 17 cells between registers at most 250 um apart, in the transform unit's conversion and the factor unit's binary16 arithmetic, with more than 300 of the factor unit's accumulator endpoints just behind them. The wire-bound paths (the lane operand feed over 900 um, the lanes' multipliers behind their isolation gates, the SRAM reads) keep +0.08 to +0.5 ns, and the ports keep more than 1.6 ns. So the first lever is the logic itself: synthesis aimed at 8.138 ns instead of 8.695 ns. Macro placement and clock latency would move wires and skew, which these paths have to spare, and were kept for a second attempt.

Path groups do not steer this synthesis tool (``tools/README.rst``), so the grade's synthesis script is the 1.x script at a higher effort, which also builds at the default effort and keeps the better netlist. Synthesis took 239 s against about 30 s, for 42,543 cells (4,851 registers, 1,573,152 um2) against 42,277 (4,838, 1,566,122 um2) for 1.1 at 8.695 ns.

First layout: the 1.x floorplan
===============================

The grade ran the 1.x stages unchanged in its copy, with its own constraints and synthesis. Its flow's extracted timing gave +0.411 ns of setup and +0.108 ns of hold. But 85 of the 123 signal pins came out at other places than in 1.1, most of the ``m_soft_*`` pins 42.84 um further south, because the pin placer weighs the netlist's connections, and the grade's netlist is a new one. The ``[frozen]`` table of pins and pin order against the 1.1 DEF would fail.

Fix: the grade's floorplan places every signal pin from ``grade/flow/pins.txt``, a table of each pin's layer and shape that ``scripts/grade/pin_table.py`` writes from the routed 1.1 DEF (``make check-grade-pins`` holds the committed table to it, and its bad input, a DEF with one pin moved, fails). Macro places, the grid and every other stage are those of 1.x.

Second layout: the 1.1 pins
===========================

The PINS section of the grade's DEF then equals the one of the 1.1 DEF line for line, the supply pins from the grid included. The paths of the grade at 8.138 ns, by the same trial script on its own layout:

====================================  =======  ========  ======================================================================  =====  ===============
Cause                                 Failing  Worst ns  Worst path                                                              Cells  Start to end um
====================================  =======  ========  ======================================================================  =====  ===============
transform copy into work_write_data   0        +0.343    ``u_transform_unit.convert_real[*]`` to ``work_write_data[*]``          11     464
factor unit accumulator and totals    0        +0.406    ``u_factor_unit.combine_operation[*]`` to ``accumulator[*][*]``         11     51
lane multipliers behind isolation     0        +0.425    ``g_lane[*].u_mac_lane.operand_a_q[*]`` to ``product_ir[*]``            10     388
factor unit combine_value             0        +0.429    ``u_factor_unit.multiply_imaginary_real[*]`` to ``combine_value[*]``    11     216
reciprocal square root                0        +0.444    ``u_rsqrt.multiply_correction[*]`` to ``subtract_estimate[*]``          11     162
factor unit multipliers               0        +0.511    ``u_factor_unit.operand_x[*]`` to ``multiply_imaginary_imaginary[*]``   11     287
SRAM read stage                       0        +0.649    ``u_work_memory.u_macro`` to ``read_data[*]``                           11     152
ports                                 0        +1.386    ``m_soft_tready`` to ``u_output_unit.m_soft_tuser[*]``                  1      65
====================================  =======  ========  ======================================================================  =====  ===============

The worst paths of each group have 10 or 11 cells where 1.1 had 14 to 17, and no endpoint lies below +0.34 ns. The transform copy is still the worst path, now limited by its wire to the work memory's write register (464 um). Neither the macro places nor clock latency was needed, so the grade has no latency on any register group (design review, S3), and the plan's remaining levers were not tried.

The flow's stages, in seconds at four threads: synthesis 175 to 239, floorplan 1, scan swap 0, grid 1, global placement 11, scan stitching 0, placement 4, clock tree 102, global route 31, detailed route 25, extraction 51, ECO 23, extraction 50, final 7, GDS 10, views 25. The ECO stage added 145 cells (hold buffers at the fast corner) and routed 285 nets again. Global routing ended with no overflow and detailed routing with no marker.

The grade's chains hold 607, 607, 607, 606, 606, 606, 606 and 606 flops (4,851). The layout has 49,723 cells with fillers excluded (1.1: 49,406), 1,710,471 um2 of cells and macros, 56% of the core.

Partial sign-off
================

``signoff run signoff/telluride_jd_122m88.toml --only slack,electrical,frozen,clocks,sdc,constrained,corners,parasitics``::

   PASS  frozen       4 of 4 items passed, 127 s
   PASS  electrical   19 of 19 items passed, 138 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  clocks       10 of 10 items passed, 230 s
   PASS  constrained  19 of 19 items passed, 230 s
   PASS  sdc          20 of 20 items passed, 231 s
   figures: period_ns=8.138 setup_slack_ns=0.3442 hold_slack_ns=0.10487 timed_endpoints=24930

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - grade at 8.138 ns
     - 1.1 at 8.695 ns (r22)
   * - setup, func, slow / typical / fast (ns)
     - +0.344 / +2.400 / +2.911
     - +0.429 / +3.020 / +3.369
   * - hold, func, slow / typical / fast (ns)
     - +0.273 / +0.167 / +0.105
     - +0.274 / +0.170 / +0.108
   * - setup, shift, slow (ns)
     - +26.181
     - +26.107
   * - hold, shift, fast (ns)
     - +0.105
     - +0.108
   * - clock arrival slow / fast, skew, port skew, worst clock slew
     - 1.749 / 0.742 ns, 0.238 ns, 0.083 ns, 54 ps
     -

TNS is 0 in both modes at every corner. The flow's final report read +0.343 ns and +0.105 ns.

Whether ``pins`` covers the supply pins
=======================================

A probe of the ``[frozen]`` table on copies of the 1.1 DEF as start: with one signal pin (``clk``) moved 10 um, ``pins`` failed (``1 changes: clk (was Metal2 1512.78 1450.8 ..., is Metal2 1502.78 1450.8 ...)``); with every VDD stripe moved one pitch west, or one stripe moved 3 um, it passed with ``0 changes``. The table compares signal pins only. The grade's abstract is therefore compared with 1.1's by ``make check-abstract`` (``scripts/checks/abstract_match.py``): outline, every supply pin shape and the keep-out that the overlap layer leaves open. On the grade's abstract against 1.1's it passed (VDD 28 and VSS 29 TopMetal1 shapes, keep-out 1621.08 967.68 2161.44 1451.52), and its bad input, 1.1's abstract with one VDD stripe a pitch west, failed on VDD alone.

Not run here
============

The whole sign-off, the grade's own checks (scan shift, four-state reset, power at 8.138 ns, gated flops, electromigration, views and constraints, power-up probes) and the rebuild from a clean checkout are in the release run.
