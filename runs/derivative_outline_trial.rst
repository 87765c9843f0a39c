=========================
Derivative outline trial
=========================

Before the outline of release 2.0 was frozen, release 1.2's netlist with the
spare-cell islands was placed and routed globally at 65% utilization in the
derivative's floorplan. ``make trial-route THREADS=8`` at commit 68846cc ran
synthesis, the floorplan, the scan swap, the spare stage, global placement by
lane regions, scan stitching and detailed placement, and then routed the
placed design globally before the clock tree with the routing stage's layer
adjustments (``flow/trial_route.tcl``). Clocks are ideal at this point.

Trial 1 was the only trial: it placed, routed globally without overflow and
timed within the period, so the outline was frozen at it.

What was tried
==============

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.2
     - Trial 1
   * - utilization that sizes the core
     - 52%
     - 65%, spare cells counted
   * - core (um)
     - 281.988 x 70.470 (5,222 sites, 261 rows)
     - 253.476 x 63.450 (4,694 sites, 235 rows)
   * - die (um)
     - 286.308 x 76.680 = 21,954.1 um2
     - 257.796 x 70.200 = 18,097.3 um2
   * - register file column (um)
     - 8.100 (its floor)
     - 8.316, from its 341.9 um2 at 65%
   * - lane columns (um)
     - 68.472 each, equal shares
     - 61.290 each, from each lane's 2,453.5 um2 of cells and macros
   * - south band under the macros (um)
     - 28.47
     - 21.45
   * - global placement target density
     - 0.60
     - 0.70
   * - spare cells
     - none
     - 38 islands, 608 cells, 79.8 um2

The sizing inputs were 6,410.9 um2 of synthesized cells, 860.6 um2 of scan
swap growth, 79.8 um2 of spares, 89.1 um2 of taps (estimate) and 3,000.5 um2
of macros. The lanes are identical, so the widths that their own areas give
come out equal.

The target density of 0.70 sits above the 64 to 67% that the lane regions hold
once placed (below), so the placer can spread each region without packing it
beyond what legalization and the clock tree need.

Overflow by layer
=================

The first routes overflowed 4,757 tracks on 2,625 gcell edges. The
congestion iterations cleared them in four rounds (329, 63, 8, 2 tracks), and
the final report shows no overflow on any layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity (tracks)
     - Demand
     - Usage
     - Overflow
   * - M2
     - 323,576
     - 54,351
     - 16.8%
     - 0
   * - M3
     - 522,698
     - 127,819
     - 24.5%
     - 0
   * - M4
     - 390,075
     - 130,634
     - 33.5%
     - 0
   * - M5
     - 503,517
     - 56,603
     - 11.2%
     - 0
   * - M6
     - 483,803
     - 129,830
     - 26.8%
     - 0
   * - M7
     - 432,296
     - 46,140
     - 10.7%
     - 0

No edge is over its capacity after the last round. The router also
estimates how full each area will be for the detailed router, which is not
overflow: it names the tightest area at (22.8, 61.6) to (25.1, 63.8) um, at 115%
of what detailed routing can fill, with 0.2% of the die above 100%. It lies
at the north edge beside the west halo of lane 0's west macro, under the
lane's north pins.

Density by region
=================

Cell area over the row area of each region after detailed placement
(``build/davangere_map/trial_route/density.txt``). The north bands are the rows
of a lane column beside its macros, the south bands the rows under them. The
shared region lies inside the south bands of lanes 1 and 2, so its row counts
there too, and the core row is the sum of the register file and the lanes.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Rows (um2)
     - Density
   * - register file
     - 375.0
     - 527.7
     - 71.1%
   * - lane 0 north, south
     - 937.6, 846.4
     - 1,458.3, 1,311.5
     - 64.3%, 64.5%
   * - lane 1 north, south
     - 976.3, 865.7
     - 1,458.3, 1,311.5
     - 66.9%, 66.0%
   * - lane 2 north, south
     - 973.8, 857.7
     - 1,458.3, 1,311.5
     - 66.8%, 65.4%
   * - lane 3 north, south
     - 935.4, 842.8
     - 1,458.3, 1,311.5
     - 64.1%, 64.3%
   * - shared region
     - 84.1
     - 162.7
     - 51.7%
   * - core
     - 7,610.7
     - 11,606.9
     - 65.6%

The register file column is the densest region. It is a narrow column of
8.3 um with its own islands, and its paths run on clk_cfg with over 300 ps to
spare, so its density costs no timing. The inner lanes 1 and 2, which border
the shared region, come out two points above the outer ones.

Setup at SS
===========

.. list-table::
   :header-rows: 1

   * - Clock
     - Detailed placement (ps)
     - Global routes (ps)
   * - clk_otn
     - +80.4
     - +79.3
   * - clk_rx0 to clk_rx3
     - +753.3, +706.4, +633.0, +578.4
     - +750.8, +689.6, +620.4, +544.3
   * - clk_cfg
     - not bounded
     - +342.9

The placement bound of the flow (clk_otn at -46 ps, clk_rx at -102 ps) was
met with room. These slacks are with ideal clocks; the routed layout of
release 2.0 ended at +75.1 ps against release 1.2's +99.0 ps (run record
*Release 2.0 layout*).

.. image:: images/derivative_trial_place.png
   :width: 100%

Decision
========

The outline is frozen at trial 1: core 253.476 x 63.450 um at (2.160, 3.510),
die 257.796 x 70.200 um = 18,097.3 um2, under the goal of 18,100 um2. The
macro halos, taps, spare islands and the routing stage's layer adjustments
are those of the trial. The placed-design check's bounds follow from it
(*Davangere-MAP specification*, section Release 2.0 outline).
