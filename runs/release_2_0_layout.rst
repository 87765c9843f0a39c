==================
Release 2.0 layout
==================

``make final THREADS=8`` at commit 08702a1 built the derivative from
synthesis: floorplan at 65%, scan swap, the spare-cell stage, global
placement, scan stitching, detailed placement, clock trees, routing and the
ECO stage. The final DEF has the SHA-256 468762f30a05..., and every figure
below comes from that layout unless a row says otherwise. The outline is the
one frozen at the trial (run record *Derivative outline trial*).

Runs before the kept one
========================

Three runs of the same floorplan stopped or failed before the kept one, and
each changed a flow script:

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
     - Fix
   * - 1
     - The tree step stopped (ODB-0370) on a spare flip-flop of a north
       island: the dont_touch pattern ``spare_*_nor*`` also matched
       ``spare_lane0_north1_ff0``.
     - The spare gates and tie cells are matched by their own suffixes
       (commit 0b5891c).
   * - 2
     - Routed, but two clock pins passed the 80 ps slew limit (81.3 ps at
       ``clkbuf_0_u_lane0_u_fifo__0035_/A``). The sinks of 53 of the 102
       register gates have their centre on a macro, and legalization put
       such a FIFO gate on the far side of the lane's east macro from its
       tree's root buffer, 14.5 um away.
     - Detailed placement puts a gate whose centre falls on a macro or its
       halo beside it, on the side with more of its sinks; the ECO stage
       upsizes a register gate whose gated net passes 76 ps at SS (commit
       c1423d6). In the next run one FIFO gate of lane 1 still read 80.2 ps
       before the ECO, which took it to ICGx2 and cleared it.
   * - 3
     - The sign-off's netlist reader stopped on ``spare_lane0_north0_tie0``,
       a tie cell and its net of one name.
     - Tie nets are named ``<cell>_low`` (commit 08702a1). The layout came
       out with the same slacks and repairs.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - detailed placement
     - clk_otn +71.6 ps (bound -46 ps), clk_rx +568.3 to +755.0 ps with
       ideal clocks; 65.97% placed
   * - clock trees
     - 179 hold buffers (0.18% of standard-cell area); SRAM gates within
       2.2 ps of their offsets at the tree step
   * - global route after repair
     - no overflow; clk_otn +58.6 ps
   * - ECO
     - 1 register gate upsized, 166 cells changed, 331 nets routed again,
       0 routing violations; setup +66.6 ps, hold +10.2 ps, no slew,
       capacitance or fanout miss

Sign-off
========

``signoff run signoff/davangere_map.toml -j 10 --record`` on the layout:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 190 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  drc          3 of 3 items passed, 1602 s
   PASS  power        8 of 8 items passed, 2144 s
   PASS  ir           2 of 2 items passed, 2468 s
   PASS  mutants      2 of 2 items passed, 2902 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS davangere_map: 30 passed; not applicable: antenna, levels, faults, record

Its figures: die 18,097.3 um2 (goal 18,100), power 31.195 mW (goal 35.0),
setup +75.1 ps (func, SS), hold +9.9 ps (FF), drop 0.77% (VSS), 67.52%
utilization. The frozen check found no change of ports or pin order against
release 1.2's extract.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree
     - clk_otn insertion 175.8 to 262.9 ps, skew 56.9 ps (SS); clk_rx0
       skew 62.4 ps; SRAM offsets -57.0 to -60.8 ps against -60 ps
   * - clock slew
     - 73.9 ps worst (SS, ``clkbuf_0_u_lane0_u_fifo__0037_/A``)
   * - hold buffers, SLVT
     - 0.68%, 0.18%
   * - utilization
     - 64.98% as sized with the spares, 67.52% final
   * - placed design
     - PASS at detailed placement, 65.97% against the ceiling of 70%; 38
       islands, 76 spare scan flip-flops and 38 spare gates counted apart
   * - spare table, pin table
     - 38 islands of 16 cells, each clocked from its own domain; 302 pins
       on release 1.2's edges in release 1.2's order
   * - views
     - every view read back; the slow model within +1.0 / -15.0 ps of the
       flat block on every port

Power by part (``make power-parts``, mW): macros at the specification's
figure 16.000, macro clock pins 5.305, other macro pins 0.038, macro leakage
1.031, flip-flops 4.420, clock gates 0.079, clock tree 2.392, other logic
1.766, spare cells 0.098, standard-cell leakage 0.068; sum 31.195. Against
release 1.2 the spares add 0.098 mW, and the other logic takes 0.039 mW less
with 7% less wire (327,243 um against 350,465 um).

DRC windows
===========

The die holds 26 x 8 = 208 windows of 9.915 x 8.775 um, and each draw of the
deck takes 42 of them. The windows of seeds 1 to 82 were read from runs that
were stopped once their window files were written, as in run record *DRC
windows of the whole die*; those stopped runs judged nothing. A set of 19
seeds that, with the whole sign-off's own draw, holds every window was then
picked, and each was run in full with ``-j 4``:
``DRC_SEEDS`` = 3 4 5 6 7 10 13 24 25 30 36 39 40 50 63 64 71 72 80.

Every draw passed (``PASS  drc  3 of 3 items passed``, 650 to 1,322 s
each, three side by side with other runs), and ``make check-drc-windows``
read them all on the final DEF:

.. code-block:: text

   drc_windows: die 257.796 x 70.200 um, 26 x 8 windows of 9.915 x 8.775 um, layout 468762f30a05
   drc_windows: davangere_map: drc pass, 42 windows, 42 new, 42 checked so far
   drc_windows: drc_seed3: drc pass, 42 windows, 33 new, 75 checked so far
   ...
   drc_windows: drc_seed72: drc pass, 42 windows, 2 new, 205 checked so far
   drc_windows: drc_seed80: drc pass, 42 windows, 3 new, 208 checked so far
   drc_windows: ##########################
   drc_windows: ##########################
   drc_windows: ##########################
   drc_windows: ##########################
   drc_windows: ##########################
   drc_windows: ##########################
   drc_windows: ##########################
   drc_windows: ##########################
   drc_windows: PASS: all 208 windows checked by 20 draws

The map prints the north row first; ``#`` is a window that a passing draw
held. No window holds a rule beyond a stock block's.

Clean run of the release commit
===============================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` ran from a
fresh clone beside the locked copy, with an empty build folder, twice.

The first, at commit 953098b, rebuilt the final DEF (SHA-256
468762f30a05...) and passed the sign-off, but ``make signoff`` ended with
exit status 2: the DRC windows check failed on its bad input for the wrong
reason, because the case still expected release 1.2's 232 windows. The
check itself reported ``166 of 208 windows were not checked``, as it must.
Commit 388059c corrected the case. Commits 6161867 to a72719e then added the
used-spare list, the 2 um gap between bumps, the fixed utilization bounds
and ``check-faults`` in ``make signoff``. None of them changes the layout,
and the rebuilt bump map equals the committed one.

The second, at the release commit a72719e, ended with exit status 0 after
60 min 47 s and left the checkout unchanged:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 128 s
   PASS  drc          3 of 3 items passed, 1059 s
   PASS  mutants      2 of 2 items passed, 1557 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       96 of 96 items passed, 0 s
   SIGNOFF PASS davangere_map: 31 passed; not applicable: antenna, levels, faults
   clock_tree: PASS: insertion within 350.0 ps, skew within 80.0 ps, offsets within 150.0 ps and within 15.0 ps of their schedule
   scan_capture: PASS: every flip-flop behind the 94 register gates captured as its gate's enable says, and an enable forced low changed captured bits behind each of the 30 gates on scan_en
   check-scan-capture-used-spare: passed with the spares listed, failed without, as it must
   check-placed-used-spare: passed with the spare listed, failed without, as it must
   check_placed failed on each of 15 bad designs, as it must
   utilization, bump_map, lane_latency, scan_shift and four_state failed on their bad inputs, as they must
   clock_tree, clock_slew, hold_buffers, vt_share, drc_windows, scan_capture, spare_table and pin_table failed on their bad inputs, as they must
   views: every view read back and agreed with the routed block
   views_liberty, views_layout, views_sdc, views_netlist and views_spef failed on their bad inputs, as they must

Its figures equal the table's: die 18,097.3 um2, power 31.195 mW, setup
+75.1 ps (func, SS), hold +9.9 ps (FF), drop 0.77% (VSS), 67.52%
utilization. The lane content held at the frame pulse read 4,157.0 to
4,161.4 bits in ``make check-lane-latency`` (the register mean of the
sign-off's bench, 4,159.7 to 4,161.4 bits). The DRC draws of section DRC
windows judged the same DEF, so they stand for the release commit.

.. image:: images/final_2_0.png
   :width: 100%
