=====================================
Clean sign-off from one make command
=====================================

From a fresh clone of commit 36b8ac3, with ``build/`` linked to an empty
folder, one command rebuilt the level from the RTL to GDS (synthesis, every
layout stage and the ECO stage), ran the whole sign-off in both modes with
``--record``, then the project's own checks with their bad inputs and the
hand-off views with theirs::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

The command took 84 minutes beside other runs on the machine: 6 for the
layout stages, 43 for the sign-off and the rest for the own checks and the
views. It ended with exit status 0.

Sign-off
========

.. code-block:: text

   PASS  placement    4 of 4 items passed, 43 s
   PASS  lvs          7 of 7 items passed, 191 s
   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        36 of 36 items passed, 237 s
   PASS  routing      6 of 6 items passed, 837 s
   PASS  exceptions   3 of 3 items passed, 1425 s
   PASS  clocks       40 of 40 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 1568 s
         note: the deck ran on 47 of the die's 232 windows; --seed draws others
   PASS  bench        20 of 20 items passed, 1694 s
   PASS  power        8 of 8 items passed, 1972 s
   PASS  ir           2 of 2 items passed, 2119 s
   PASS  gatesim      24 of 24 items passed, 2380 s
   PASS  mutants      2 of 2 items passed, 2557 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       94 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS davangere_map: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the report:

.. code-block:: text

   setup/func/SS   0.10925 ns, u_lane0.u_mapper.depth_active[0] to u_lane0.u_buffer.fill[8]
   hold/func/FF    0.009798 ns, u_lane1.u_rx_front.held_plus_search to u_lane1.u_rx_front.offset[3]/SI
   setup/shift/SS  0.36993 ns
   drop/VDD        1.3129 % (at most 2), 9.19 mV at u_lane1.u_buffer.u_sram_low.u_macro (99.289, 52.608)
   drop/VSS        1.372 % (at most 2), 9.6 mV at u_lane1.u_buffer.u_sram_high.u_macro (126.613, 52.224)
   power total     54.67 mW on the run test=workload, mode func, corner TT
   coverage        99.681 % of lines, 98.918 % of branches
   mutants         29 of 30 caught (2 others proved equivalent); control 19 of 20 (1 other proved equivalent)
   goals           die_area_um2 21954 (at most 21954); bench_lane_blocks_per_kcycle 249.99 (at least 249.9)

Own checks
==========

.. code-block:: text

   clock_tree: PASS: insertion within 350.0 ps, skew within 80.0 ps, offsets within 150.0 ps and within 15.0 ps of their schedule
   clock_slew: PASS: mode func: every clock-tree pin within its limit at ss   (and at ff, and in mode shift)
   hold_buffers: share 0.42%, limit 8.0%
   vt_share: SLVT share 0.77%, limit 32.0%
   utilization: floorplan as sized 52.04%, target 52.0% within 0.5 points
   lane_latency: PASS: every lane holds its content within one block of the depth
   scan_shift: PASS: 21569 scan output bits and 11741 flip-flops as expected   (stitched and final netlists)
   four_state: PASS: 748 clk_otn and 69 clk_cfg samples known, 401 valid words and 8 read answers known   (synthesized and final netlists)
   clock_tree, clock_slew, hold_buffers and vt_share failed on their bad inputs, as they must
   views_liberty: PASS: the ss model times every port within +1.0 / -15.0 ps of the flat block
   views_layout: PASS: the abstract and the GDS have the DEF's outline and pins, and the supply pins hold every feed point of the bump map
   views_sdc: PASS (func and shift), views_netlist: PASS (both netlists), views_spef: PASS (ss, tt, ff)
   views_liberty, views_layout, views_sdc, views_netlist and views_spef failed on their bad inputs, as they must

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS / FF (ps)
   * - clk_otn
     - 163.3 to 232.4
     - 21.6 / 38.5 beyond the offsets
   * - clk_rx0
     - 191.2 to 209.0
     - 17.8 / 9.9
   * - clk_rx1
     - 178.5 to 209.9
     - 31.4 / 20.3
   * - clk_rx2
     - 183.1 to 201.3
     - 18.2 / 12.3
   * - clk_rx3
     - 197.8 to 216.8
     - 19.0 / 18.2
   * - clk_cfg
     - 153.3 to 159.9
     - 6.6 / 6.3

The SRAM clock pins land from -56.2 to -61.9 ps at SS against the scheduled
-60 ps, and from -32.6 to -35.5 ps at FF against -34.9 ps. The worst clock-tree
slew is 75.0 ps at SS (``clk_rx3_gates/A``) against the 80 ps limit.

DRC windows
===========

The deck of the sign-off checks 47 of the die's 232 windows of 10 um in a
run. Five further draws with ``signoff run signoff/davangere_map.toml --only
drc --seed N`` (N = 1 to 5, each with its own ``--out``) ran on the same final
layout, and each passed. The windows that each draw covered were read from
its window files; columns count 9.873 um from the west edge of the die and
rows 9.585 um from the south edge.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New windows
     - Windows checked so far
   * - clean sign-off
     - 47
     - 47
     - 47
   * - seed 1
     - 47
     - 34
     - 81
   * - seed 2
     - 47
     - 26
     - 107
   * - seed 3
     - 47
     - 15
     - 122
   * - seed 4
     - 47
     - 20
     - 142
   * - seed 5
     - 47
     - 12
     - 154

Windows checked (``#``) and not checked (``.``), north row first:

.. code-block:: text

   #...###.#####.#.###...#.##...
   ###.##..#..##..##...####.#.#.
   ####.#.##..##.#...#.###..#..#
   ###.#.#.##.#.###..#..#.#.#.#.
   .########.######.############
   #.#######.######.###########.
   ###..#####.#############..##.
   #####..#.#...######....##.#..

154 of the 232 windows (66%) were checked, every one clean; the other 78 were
not checked. Each further draw added fewer new windows, so covering the rest
this way would take many more runs of about 16 minutes each.

Not checked
===========

The sign-off's drc judges only the windows that it draws; the windows that no
seed drew were not checked. The macros are black boxes in the GDS, taken as
their LEF pins. Power, the drop and every path that touches a macro rest on
the macros' typical-only view and on 2 mW per macro, so they are estimates.
