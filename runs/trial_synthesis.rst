==================================
Trial synthesis and the FIFO depth
==================================

The first synthesis of the full RTL (commit ee1fab1, ``FIFO_ENTRIES`` = 8) was
run at the slow corner with LVT cells first and SLVT allowed, registers kept,
and then taken through floorplan, scan swap, global placement, scan stitching
and detailed placement to count the placed instances.

.. list-table::
   :header-rows: 1

   * - Figure
     - FIFO_ENTRIES 8
     - FIFO_ENTRIES 16
   * - Synthesized cells
     - 35,763
     - 40,870
   * - Flip-flops
     - 9,177
     - 11,741
   * - Clock gates
     - 32
     - 64
   * - Standard-cell area after synthesis (um2)
     - 5,322
     - 6,372
   * - Placed cells after detailed placement
     - 37,106
     - 42,403
   * - Taps
     - 3,441
     - 3,840
   * - Placed instances (cells and taps)
     - 40,547
     - 46,243

One FIFO entry costs about 480 synthesized cells over the four lanes (the
plan estimated 600) and about 710 placed instances once scan, repair and the
larger outline's taps are counted. At 8 entries the placed count lies 9,450
below the planned 50,000, which would take about 13 more entries. The largest
allowed depth, 16, is therefore the even value from 4 to 16 nearest to the
plan: 46,243 placed instances before the clock tree, and about 50,000 once
the clock tree, hold and repair buffers are added.

The 8-entry figures come from the trial synthesis at commit ee1fab1 and a
trial placement of the same netlist with the flow scripts of that time. The
16-entry figures come from ``make detail_place`` at commit 8c0861d.

The trial synthesis also showed 40 synchronizer first-stage flip-flops that
the crossing bounds missed, because the packed stage vector of the
synchronizer wrapper named only bit 0. The wrapper now keeps one named
register per stage (commit 45602c1), and all 72 first-stage pins are bounded.
