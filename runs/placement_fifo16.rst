===================================
Placement with sixteen FIFO entries
===================================

``make detail_place`` at commit 8c0861d took the full design with
``FIFO_ENTRIES`` = 16 through floorplan, scan swap, global placement by lane
regions, scan stitching and detailed placement. The outline came from the
synthesized area after the scan swap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after synthesis, scan growth, taps, macros (um2)
     - 6,372.5, 855.9, 106.6, 3,000.5
   * - core (um)
     - 281.988 x 70.470 (5,222 sites, 261 rows)
   * - utilization after detailed placement
     - 53%
   * - placed cells and taps
     - 42,403 and 3,840
   * - SLVT share
     - 0.7%

Setup at the slow corner with ideal clocks, the constraints' derates and
uncertainty, scan flip-flops and clock gates in place:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - Bound (ps)
   * - clk_otn
     - +100.5
     - -46
   * - clk_rx0 to clk_rx3
     - +732.9, +699.4, +610.7, +565.2
     - -102

Every clock meets the placement bound of 5% of its period with room. The
worst clk_otn paths end in the mapper's Cm arithmetic (``sum``, ``operand``),
which is a registered sequential computation.

The flow's own design check first failed on the 24 reset synchronizer first
stages, which only a ``set_max_delay`` from an unclocked reset pin times. The
check now asks the timer whether such an endpoint has a bounded path and
counts it apart (24 before stitching, 34 after, the other ten being the first
scan input of each chain).

.. image:: images/placement_fifo16.png
   :width: 100%
