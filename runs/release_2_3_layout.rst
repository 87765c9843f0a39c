==================
Release 2.3 layout
==================

Release 2.3 mends two faults of release 2.2's refill level (*Davangere-MAP
design review*, findings L6 and L7, and X1 to X5 of the reading that
followed) and lays the block out again in release 2.0's outline. ``make
final THREADS=8`` at commit 26fb00c built it from synthesis, and the ECO
stage of commit c67bea6 added a port buffer on the routed block. The final
DEF has the SHA-256 27dd800c50bc..., and every figure below comes from that
layout unless a row says otherwise.

Faults and tests
================

Release 2.2's level was held at the buffer's 256 blocks and ignored a count
below the nominal count. A lane that restarted late in a frame on the drain
count then held its content near 256 blocks for two frames, and a lane that
restarted early in a frame on nominal - 64 took about 95 blocks more than the
buffer had room for. The parts below run in refill_levels(), at the end of
the registers run and in the refill_level run, and fail on release 2.2's
mapper (commit 4963e02) at the build's 16 FIFO entries.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - Part
     - Fault
     - On release 2.2's mapper
   * - Late restart on the drain count 1,280, DEPTH 240
     - L6
     - ``S 16660 bits at pulse 1 after the restart in frame 38 (Cm 1280,
       nominal 1269, depth 240), not below 16441`` and 259 and 260 blocks
       sent from the restart block on against a level of 244
   * - The same at P 1,601, DEPTH 200 (drain count 1,333)
     - L6
     - S up to 255.0 blocks on lane 0, and 259 to 262 blocks sent against
       the level
   * - Restart early in a frame on nominal - 64 after DEPTH 8 is raised to
       197
     - L7
     - ``RX_FIFO counts 8 blocks dropped after the restart`` (lane 0; 7 on
       lane 2), the same blocks missing from the stream, and S 17,649 bits
       (271.5 blocks) at the next pulse

At four FIFO entries (``make bench-run TEST=refill_level
BENCH_FIFO_ENTRIES=4``) release 2.2's mapper dropped one block after the
late restart at DEPTH 240 in 9 of 12 seeds and 18 to 21 blocks a lane after
the restart on nominal - 64 in every seed; the mended mapper dropped none in
the 12 seeds of the first mend and in seeds 1 to 3 of the kept one. The
reference model's content scenarios peak at 252 blocks (first mend) after the
late restart against 258 to 260 under release 2.2's rule, and at 201 or 241
blocks after the restart on nominal - 63 against 272 with 11 to 49 blocks
dropped. ``make model-test`` passes 99 tests, and the clock gate assertion
bench passes its twelve runs while each of its 24 faulty copies, four of them
new, fails for its stated reason.

Runs before the kept one
========================

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
     - Fix
   * - 1 (8827ac7)
     - The level signed and held within 8 to 248 blocks. 65.82% as sized,
       66.81% placed, 68.42% final, routed with no violation, setup
       +82.2 ps at the flow's final report. The reading of the mend (X2)
       then showed a restart 4 blocks above the level and REFILL going on
       past a pulse, which held the buffer at its top for 6 cycles at the
       top of 248; the sign-off run was stopped.
     - The top at 244 (commit 26fb00c).
   * - 2 (26fb00c)
     - Routed with no overflow and no routing violation (final DEF
       ffd8ba681d3d...). The sign-off run with ``--record`` ended SIGNOFF
       FAIL: electrical found ``rst_rx0_n`` meeting logic with no buffer,
       because the setup repair of detailed placement had moved two of its
       three reset synchronizer flip-flops back onto the port net behind an
       inverter.
     - The ECO stage buffers such a port again (commit c67bea6).
   * - 3 (c67bea6)
     - The ECO buffered ``rst_rx0_n`` alone, placed 60 new, resized or
       moved cells against 59 before and routed 123 nets again with no
       violation. Kept.
     -


The restart and content figures of the reading's cases (a restart 4 blocks
above the level after a count slot and a stuff slot, and REFILL going on
past a pulse, P 1,315, DEPTH 240, E = 12) were taken again on the kept RTL
with a review test in a copy of the testbench, which is not committed: in 15
runs (five phases, three loss points) the restart came at most 8 blocks
above its frame's level, the content peaked at 249 to 252 blocks, and the
buffer never reached its top.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 42,528 cells (sign-off count), 11,733 flip-flops
   * - floorplan
     - 65.79% as sized with the scan flip-flops and the spares, in release
       2.0's outline
   * - detailed placement
     - 66.86% placed
   * - clock trees
     - 137 hold buffers (0.16% of standard-cell area)
   * - global route after repair
     - no overflow
   * - ECO
     - 0 routing violations; setup +57.3 ps and hold +9.6 ps by the flow's
       own timing, no slew, capacitance or fanout miss; ``rst_rx0_n``
       buffered again

Sign-off
========

``signoff run signoff/davangere_map.toml -j 8 --record`` on the layout of
26fb00c, in 71 min 24 s beside DRC draws and simulations:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 301 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_rx0_n
   PASS  slack        36 of 36 items passed, 314 s
   PASS  bench        20 of 20 items passed, 765 s
           note: the runs took 102 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1926 s
   PASS  gatesim      24 of 24 items passed, 3672 s
   PASS  mutants      2 of 2 items passed, 4270 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL davangere_map (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

Its figures, which ``runs/signoff.csv`` records: die 18,097.3 um2 (goal
18,100), power 31.26 mW (goal 35.0), setup +67.2 ps (func, SS,
``u_lane3.u_mapper.nominal_active[2]`` to ``bounded[2]``), shift
+343.5 ps, hold +9.2 ps (FF), +30.1 ps (SS), drop 0.77% (5.36 mV, VSS),
coverage 99.70% of lines, mutants 27 of 30 and 19 of 20 (survivors 12, 13,
14 and 107). On the layout after the ECO, ``signoff run --only
electrical,slack,power,routing,record`` passed all five, electrical 13 of 13,
and the record check found its six figures unchanged:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        36 of 36 items passed, 257 s
   PASS  routing      6 of 6 items passed, 392 s
   PASS  power        8 of 8 items passed, 698 s
   PASS  record       6 of 6 items passed, 0 s
   figures: wire_length_um=3.4135e+05 power_mw=31.256 period_ns=0.916 setup_slack_ns=0.067165 hold_slack_ns=0.009172

The release run below compares its figures with this record, taken before
the ECO; no whole run with ``--record`` was made on the final layout.

DRC windows
===========

``DRC_SEEDS`` was run in full on the final layout, two draws side by side at
``-j 3`` beside the clean run. Every draw passed, and with the default draw
of the clean run they hold 205 of the 208 windows:

.. code-block:: text

   drc_windows: die 257.796 x 70.200 um, 26 x 8 windows of 9.915 x 8.775 um, layout 27dd800c50bc
   drc_windows: davangere_map: drc pass, 42 windows, 42 new, 42 checked so far
   drc_windows: drc_seed3: drc pass, 42 windows, 35 new, 77 checked so far
   ...
   drc_windows: drc_seed80: drc pass, 42 windows, 2 new, 205 checked so far
   drc_windows: FAIL: 3 of 208 windows were not checked: (2,7) (21,3) (25,7)

Windows (21,3) and (25,7) were drawn on release 2.2's layout and are not
drawn now, so the draws depend on the layout as well as on the seed. No
further seed was scouted for the three.

Clean run of the release commit
===============================

Commit d2bc29e moves the level's top from the package into the mapper, the
only unit that reads it, so that ``make check-release-diff`` passes; synthesis
gives the same netlist and the flow the same final DEF. ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` ran from a fresh clone of
d2bc29e beside the locked copy, with an empty build folder, beside
continuous integration and the DRC draws. It rebuilt the final DEF (SHA-256
27dd800c50bc...), ended with exit status 0 after 136 min 11 s and left the
checkout unchanged:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 350 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  bench        20 of 20 items passed, 1618 s
           note: the runs took 95 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1604 s
   PASS  gatesim      24 of 24 items passed, 3222 s
   PASS  mutants      2 of 2 items passed, 3667 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       108 of 108 items passed, 0 s
   SIGNOFF PASS davangere_map: 31 passed; not applicable: antenna, levels, faults
   clock_tree: PASS: insertion within 350.0 ps, skew within 80.0 ps, offsets within 150.0 ps and within 15.0 ps of their schedule
   hold_buffers: share 0.93%, limit 8.0%
   utilization: floorplan as sized 65.79% in the outline kept from signoff/release_2_0_outline.def, from 64.5% to the ceiling of 70.0%
   lane_latency: PASS: every lane holds its content within one block of the depth
   views_liberty: PASS: the ss, tt and ff models agreed with the flat block port by port, within +1.0 / -15.0 ps
   views: every view read back, and the ss, tt and ff models agreed with the flat routed block port by port
   views_liberty, views_layout, views_sdc, views_netlist and views_spef failed on their bad inputs, as they must

The mutants read 28 of 30, with survivors 13 and 14 and mutant 12 set aside
by the check, and 19 of 20, with survivor 107; the record run had counted
mutant 12 a survivor (27 of 30). Coverage read 99.70% of lines and 99.03%
of branches. The views' Liberty check compared 504 port checks through each
model: +0.12 / -0.55 ps (ss), +0.05 / -0.27 ps (tt) and +0.13 / -0.19 ps
(ff), the six reset inputs left out. Continuous integration (``.ci/run``)
passed at d2bc29e in 28 min 2 s from a clean clone with an empty HOME.

.. image:: images/final_2_3.png
   :width: 100%
