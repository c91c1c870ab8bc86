================================================
r14: hand-off power and the integration figures
================================================

The integration notes needed the pin table, the supply stripes, the keep-out, the scan chains, the clock's insertion delay and the port skew, and the hand-off needed the power at three loads with the clock tree apart. We took the routed layout that the flow builds from the frozen design (``10_final.def`` sha256 f5c1d30aa736, ``10_final.v`` sha256 95e120e81da1) and wrote every such figure from it by script, so that the notes hold no figure typed by hand and can be written again on the final layout.

Power
=====

The power script now also keeps the clock group of the power report, and ``make power-report`` writes the three loads into one report for the hand-off. The gate-level harness was built once (124 s to convert the netlist, 891 s to compile on three threads), and the three windows then took 2, 27 and 106 s of simulation and about 30 s of power analysis each. Every pin of the netlist was annotated from the activity.

::

   load     testbench run   window (ns)        total (mW)  clock tree (mW)  standard cells (mW)  SRAMs, estimate (mW)
   full     +test=workload  66,364 to 384,872  27.39       4.31             19.91                7.48
   partial  +test=partial   53,424 to 371,932  5.94        1.83             5.65                 0.29
   idle     +test=idle      944 to 87,904      1.53        1.12             1.52                 0.00
   PASS  power ratios

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r14
   * - full load, cells / total (typical)
     - 19.91 / 27.39 mW
     - 19.91 / 27.39 mW
   * - clock tree at full, partial and idle load
     - not taken
     - 4.31, 1.83, 1.12 mW
   * - idle, cells
     - 1.52 mW, 7.7%
     - 1.52 mW, 7.7%
   * - partial load (users 3 and 6), total
     - 5.94 mW, 21.7%
     - 5.94 mW, 21.7%

The figures equal those of r11 to the digits shown. At idle the clock tree is 74% of the standard cells' power, because the tree up to the clock gates keeps running with no burst. The SRAM figures are estimates from the kit's typical model.

Clock and layout figures
========================

A session for each corner reads the routed DEF and its SPEF and takes the clock arrival at every register, midway between the early and late arrival of the derates. Every driven net must carry parasitics, or the session stops.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - insertion delay to the 4,762 registers, earliest / mean / latest
     - 1.446 / 1.673 / 1.812 ns
     - 0.602 / 0.716 / 0.756 ns
   * - port skew, largest distance of a stream register from the mean
     - 0.056 ns
     - 0.029 ns

The clock report of the power checks gives 1.374 to 1.903 ns at the slow corner on the same layout, because it takes the early arrival of the derates for its minimum, the late one for its maximum, and counts the SRAM clock pins too. The sign-off's own figures of r09 (clock latency 1.772 ns, port skew 0.081 ns) are counted differently again and were not compared. ``make power-checks`` passed on this layout, with 98.4% of flops behind clock gates. The DEF gave 119 signal pins on the edges the floorplan asks for, 28 VDD and 28 VSS stripes on TopMetal1 at a 75.6 um pitch, and the keep-out at 25.0% of the die width and 33.3% of its height. The scan stitch log gave chains of 594 and 595 flops.

Bad inputs
==========

``make integration-tables-fault`` and ``make power-report-fault`` pass, that is every bad input failed:

::

   FAIL  build/integration/fault/unparsed_pin.def:141939: line not understood in PINS: + PLACED ( 2161080 ) N ;
   FAIL  build/integration/fault/no_blockages.def: no BLOCKAGES section
   FAIL  build/integration/fault/clock_line.txt:27: line not understood: port m_soft_tvalid output 1 min -0.051
   ERROR 1 driven nets have no parasitics in build/integration/fault/no_clock.spef, first clk
   FAIL  build/power/fault/report/unparsed/power.txt:11: line not understood: clock tree 3.87 mW
   FAIL  build/power/fault/report/no_clock/power.txt has no clock_mw

``make power-fault`` still fails its swapped windows and its empty activity as before.

Seen and not followed up
========================

- VSS has one TopMetal1 stripe off its grid, at x = 824.72 um from y = 10.71 to 223.65 um, in the gap between the two response banks. It is part of the VSS pin and the notes list it.
- The SRAM group of the power report shows no switching power, so the switching of the SRAM read-data nets does not appear in any column.
- Not run on this layout: the sign-off, its static IR drop (the notes quote r09's), the scan shift check and the other own checks. Power at the slow and fast corners was not taken.
