r15: slew limit and ECO stage on the routed database
====================================================

Run r09 passed sign-off with +0.014 ns of setup slack at the slow corner, on the copy from the west sample buffers to the work memory in the south-east. That path spent about 2.9 ns in two stages: a ``sg13g2_buf_1`` drove 250.5 fF with a 1.586 ns slew, and a ``sg13g2_a21oi_2`` drove 146.8 fF. The flow's own final timing saw the path 0.74 ns better, because it timed nominal RC with the platform's via resistances (a tenth of the kit's), while the sign-off times the slow corner at 12% more capacitance with the kit's via resistances. No stage repaired after detailed routing, and a repair at global route with raised RC (r10) did not help, since the long wires only take their length in detailed routing.

Changes
-------

- Both mode SDCs set a 0.75 ns slew limit on every net, derived in the specification (Timing margins). Until then the Liberty default of 2.5 ns applied.
- A new ECO stage (``flow/eco.tcl``) runs on the routed database. OpenROAD extracts the routed DEF with the kit's rules and via resistances, and the slow and fast corners read copies with the capacitance 12% up and down (``flow/extract.tcl``). The stage repairs slew (with the case analysis of ``scan_en`` and ``test_mode`` lifted, since the sign-off holds their trees to the limit too), then setup to 0.15 ns and hold to 0.05 ns, legalises only new and resized cells, reroutes the nets on them and saves ``9_eco.odb``. The layout is extracted again, and the final stage, the GDS, the views and the sign-off take that database.
- The router's own extraction was tried first. With it the flow read the worst endpoints 0.07 to 0.11 ns slower than the sign-off. The same session with the sign-off's SPEF read in gave +0.398 ns against the sign-off's +0.399 ns, so the difference was the extraction, and the flow now extracts in OpenROAD.
- The slew limit first failed at sign-off on 18 pins of the ``scan_en`` tree (worst 0.823 ns at ``g_lane[0].u_mac_lane.low_q[7]$_DFFE_PP_/SCE``), which the flow's timing did not see because the port is under case analysis in both modes. Lifting the case analysis for the slew repair, at global route and in the ECO, cured it.

The layout was built by ``make layout`` on a copy of the flow (``FLOW=build/flow_t``) from the RTL of r09, and the sign-off run was ``signoff run --only slack,electrical`` on it. The ECO added 100 cells (99 hold buffers, 1 slew buffer) and rerouted 217 nets with no router violation.

Sign-off before and after
-------------------------

Worst slack in ns from the sign-off's timing at each corner. TNS is 0 everywhere in both runs.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup r09
     - setup r15
     - hold r09
     - hold r15
   * - func, slow
     - +0.014
     - +0.398
     - +0.163
     - +0.283
   * - func, typical
     - +2.888
     - +2.556
     - +0.101
     - +0.183
   * - func, fast
     - +3.471
     - +3.128
     - +0.048
     - +0.109
   * - shift, slow
     - +26.221
     - +25.237
     - +0.163
     - +0.283
   * - shift, fast
     - +27.176
     - +26.833
     - +0.048
     - +0.109

The copy path now has +0.597 ns (``u_transform_unit.work_write_data[9]``), so no register stage was added to it. The worst setup paths are the lanes' multipliers and the factor unit's accumulators, which are logic, not wire. Electrical passed (19 of 19), where the first try with the limit failed on the ``scan_en`` tree.

Flow against sign-off
---------------------

The 20 worst setup endpoints at the sign-off's slow corner, with the flow's final figure for each (``scripts/endpoint_table.py`` on the final stage's endpoint report and the sign-off's timing facts):

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - flow (ns)
     - difference (ns)
   * - ``u_factor_unit.accumulator[0][28]$_DFFE_PP0P_/D``
     - +0.398
     - +0.397
     - -0.001
   * - ``g_lane[3].u_mac_lane.product_rr[22]$_DFFE_PP_/D``
     - +0.398
     - +0.398
     - -0.001
   * - ``u_factor_unit.accumulator[6][28]$_DFFE_PP0P_/D``
     - +0.402
     - +0.401
     - -0.001
   * - ``u_factor_unit.accumulator[6][26]$_DFFE_PP0P_/D``
     - +0.402
     - +0.401
     - -0.001
   * - ``u_factor_unit.accumulator[9][23]$_DFFE_PP0P_/D``
     - +0.402
     - +0.401
     - -0.001
   * - ``u_factor_unit.accumulator[8][23]$_DFFE_PP0P_/D``
     - +0.403
     - +0.402
     - -0.001
   * - ``u_factor_unit.accumulator[0][23]$_DFFE_PP0P_/D``
     - +0.404
     - +0.403
     - -0.001
   * - ``u_factor_unit.accumulator[9][26]$_DFFE_PP0P_/D``
     - +0.408
     - +0.407
     - -0.001
   * - ``u_factor_unit.accumulator[1][26]$_DFFE_PP0P_/D``
     - +0.409
     - +0.408
     - -0.001
   * - ``u_factor_unit.accumulator[3][26]$_DFFE_PP0P_/D``
     - +0.409
     - +0.409
     - -0.001
   * - ``u_factor_unit.accumulator[4][26]$_DFFE_PP0P_/D``
     - +0.411
     - +0.410
     - -0.001
   * - ``u_factor_unit.accumulator[8][29]$_DFFE_PP0P_/D``
     - +0.411
     - +0.410
     - -0.001
   * - ``u_factor_unit.accumulator[5][26]$_DFFE_PP0P_/D``
     - +0.412
     - +0.411
     - -0.001
   * - ``u_factor_unit.accumulator[0][26]$_DFFE_PP0P_/D``
     - +0.412
     - +0.411
     - -0.001
   * - ``u_factor_unit.accumulator[8][26]$_DFFE_PP0P_/D``
     - +0.413
     - +0.412
     - -0.001
   * - ``u_factor_unit.accumulator[2][26]$_DFFE_PP0P_/D``
     - +0.414
     - +0.413
     - -0.001
   * - ``u_factor_unit.accumulator[7][26]$_DFFE_PP0P_/D``
     - +0.414
     - +0.413
     - -0.001
   * - ``u_factor_unit.accumulator[8][28]$_DFFE_PP0P_/D``
     - +0.416
     - +0.415
     - -0.001
   * - ``u_factor_unit.accumulator[5][28]$_DFFE_PP0P_/D``
     - +0.417
     - +0.416
     - -0.001
   * - ``u_factor_unit.accumulator[9][29]$_DFFE_PP0P_/D``
     - +0.418
     - +0.417
     - -0.001

The flow's worst hold slack at the fast corner was +0.108 ns against the sign-off's +0.109 ns.

Not checked
-----------

Only the slack and electrical checks of the sign-off ran on this layout. The whole sign-off runs on the layout of the changed RTL (see the run table).
