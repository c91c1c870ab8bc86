=======================================================
r10: setup repair at maximum RC, tried and not adopted
=======================================================

To close the gap of r09 between the flow's timing and sign-off's, the global-route stage of a copy of the flow repaired setup with every layer's resistance and capacitance raised by 11%, the maximum-RC factor that sign-off applies at the slow corner, and hold with the nominal values. Only ``signoff run --only slack`` was run on the routed result.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - flow estimate at global route, worst setup
     - +0.744 ns
     - +0.684 ns (raised RC), +0.788 ns (nominal)
   * - flow, final stage, worst setup
     - +0.748 ns
     - +0.813 ns
   * - sign-off, slow corner, worst setup
     - +0.014 ns
     - -0.001 ns
   * - worst path at sign-off
     - copy_data[10] to work_write_data[15]
     - sample buffer 2's read_data[25] to work_write_data[25]

The estimate at global route never saw these paths as critical, because the long wires of the copy are only as long as they turn out after detailed routing, and the raised values moved other paths instead. The change was reverted and the flow of r09 kept. The copy path crosses the die in one cycle, from the sample buffers on the west edge to the work memory in the south-east, and a register stage on it, or a repair after routing against a maximum-RC extraction, is the fix that remains.
