====================================================
r27: how long the sample port stays closed in a slot
====================================================

The interface specification gives the rule for the sample port (Pairing and hand-over, the resource table: closed from the second cycle after a slot's last beat until that slot's copy phase ends) and the phases of the Schedule, some as "about", but gave no figure for the time the front end must bridge. This run measured it.

What was run
============

The RTL testbench's ``workload`` run (eight users, two slots, each slot's responses after its samples, output never held) was built with Verilator as ``make sim`` builds it, with one module added outside the repository and bound to the top: it printed the cycle of every last beat on the two input streams and on the output, and of every change of ``s_samples_tready``. It was built twice, with the RTL as committed (four lanes) and with a copy whose ``LANES`` parameter was set to 3. The module is a probe and is not committed; the bench and the RTL are unchanged. The same probe, extended to ``s_resp_tready``, was run on the ``reset`` and ``handover`` runs.

Figures
=======

.. list-table::
   :header-rows: 1

   * - lanes
     - slot
     - later of the last sample and last response beats
     - sample TREADY high again
     - cycles closed after that beat
   * - 4
     - 0
     - 7,630 (response)
     - 38,935
     - 31,305
   * - 4
     - 1
     - 46,551 (response)
     - 77,855
     - 31,304
   * - 3
     - 0
     - 7,630 (response)
     - 52,997
     - 45,367
   * - 3
     - 1
     - 60,613 (response)
     - 105,979
     - 45,366

The bench printed ``FIGURE slot_cycles 36628`` and passed with four lanes; with three it printed 50,690 and failed on the slot budget of 40,000, as r01 found. The sample port was closed from two cycles after the slot's last sample beat in every slot. Counted in the probe's cycles, the figures can be off by one against the bench's own count. Fewer users take fewer cycles in correlation and the matched filters, so eight users give the longest closure.

In the ``reset`` run a response slot discarded as the older (number 15 against a waiting sample slot 0) had its port raise TREADY 6 cycles after the later of the two slots' last beats, the sample slot's; one case, within the interface's bound of 16 cycles.

Use
===

At 115 MHz, 31,300 cycles are 272 us and 45,400 are 395 us. In a TD-SCDMA time slot of 864 chips (675 us: 352 data chips, a midamble of 144, 352 data chips and a guard of 16), a slot's last sample beat comes with the end of its second data part, 662.5 us into the slot, after responses ready at 400 us. With four lanes the port then reopens about 935 us after the slot's start, 260 us into the next slot's first data part, so a front end sending at 1.28 Mcps with eight beats a chip must hold about 2,660 sample beats. With three lanes the port reopens only after the next slot's whole first data part, 2,816 beats, has arrived. The interface specification gives the figure in its resource table (sample buffers row).
