====================================================================
r26: the lock and size checks under the planned size of 31,000 cells
====================================================================

The limits files of the block and of the grade (``signoff/telluride_jd.limits.toml``, ``signoff/telluride_jd_122m88.limits.toml``) were copied from the locked limits unchanged. They set ``cells = 31000``, the planned size of the requirements, and the sign-off's size check fails a synthesized netlist with more than 1.5 times that, 46,500 cells. Before, both files set ``cells = 62000``, so the bar stood at 93,000 cells, three times the plan. Nothing else in them changed. The ECO's configuration (``telluride_jd_mmse``) includes the block's limits file.

What was run
============

In one checkout of commit 66817bd's content, with an empty build folder on a new machine: ``make synth``, ``make mmse-synth`` and ``make grade-synth`` (synthesis 18 s, 19 s and 154 s, the grade at the higher effort of its script), then ``signoff run signoff/NAME.toml --only lock,size --out build/signoff/r26_NAME`` for each of the three sign-off configurations. No layout was built, and no other check ran in this run; the whole sign-off under these limits is run r28.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 9 s
   figures: synth_cells=41579
   SIGNOFF PARTIAL telluride_jd (not signed off): 2 passed; not run: ...

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 10 s
   figures: synth_cells=42270
   SIGNOFF PARTIAL telluride_jd_mmse (not signed off): 2 passed; not run: ...

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 10 s
   figures: synth_cells=42536
   SIGNOFF PARTIAL telluride_jd_122m88 (not signed off): 2 passed; not run: ...

The sign-off command reported version 1.6d.

Figures
=======

.. list-table::
   :header-rows: 1

   * - configuration
     - synthesized cells
     - cells that the size check counts (buffers and ties aside)
     - bar
     - registers
     - netlist SHA-256
   * - ``telluride_jd`` (1.0)
     - 41,579
     - 39,671
     - 46,500
     - 4,799
     - 5081750dc623...
   * - ``telluride_jd_mmse`` (1.1)
     - 42,270
     - 40,250
     - 46,500
     - 4,838
     - d79ff92ee64e...
   * - ``telluride_jd_122m88`` (1.2)
     - 42,536
     - 40,638
     - 46,500
     - 4,851
     - 211a5eae6163...

The synthesized counts are those of r17, r22 and r24. The size check counts the cells without buffers and ties against the bar, and all three lie 5,862 to 6,829 cells under it. With buffers and ties the counts are still under it, but 34% to 37% over the plan; the README's Known weaknesses gives where the excess lies.
