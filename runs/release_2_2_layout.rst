==================
Release 2.2 layout
==================

Release 2.2 mends one fault of release 2.1's control law (*Davangere-MAP
design review*, finding L5, and W1 of the reading that followed) and lays
the block out again in release 2.0's outline. ``make final THREADS=8`` at
commit 5d26be7 (RTL of c9a0604, routing script of 1ba9874) built it from
synthesis. The final DEF has the SHA-256 ff31630c98e3..., and every figure
below comes from that layout unless a row says otherwise.

Fault and tests
===============

With the count raised above the client's mean, a loss of signal made a lane
refill to the depth, after which the rest of the frame and the next frame
read at the raised count. The runs below fail on release 2.1's mapper
(commit 88d063e) or on the first mended mapper (commit 91960c2) and pass on
release 2.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Run
     - Fault
     - On the earlier mapper
   * - refill_level (in registers)
     - L5, DEPTH 100 lowered to 8, or a 3,300-cycle grant stop at depth 8,
       and a 100 ns loss of signal on lanes 0 and 2 three frames later
     - Release 2.1: 34 errors, among them ``lane 0 after the depth fall: 4
       underruns, Cm 1280 in the frame of the loss, then 1280 and 1269``,
       ``lane 2 after the grant stop: 3 underruns`` and ``Cm 1280 at the
       pulse that ends a disturbed frame, expected the nominal count 1269``
   * - grant_stop, part with the loss inside a 5,200-cycle stop (in slots)
     - W1, the FIFO filling again after the flush
     - Commit 91960c2: ``lane 0: Cm 1269 at the pulse that ends the frame
       with the grant stop and the loss of signal, expected the drain count
       1280``, the same on lane 2, with seeds 1 to 8

On the mended RTL the refill_level run reads ``lane 0 after the depth fall:
0 underruns, Cm 1280 in the frame of the loss, then 1269 and 1269`` and ``68
replacement blocks until the restart, 0 after it``. The reference model's
tests in ``tests/model/test_restart.py`` fail on release 2.1's model in 12
of 13 cases, and its two scenarios of the fault give 0 underruns against 2
to 4 at each of 34 cause points under the old rule. The clock gate assertion
bench passes all twelve runs, and its four new faulty copies fail.

Runs before the kept one
========================

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
     - Fix
   * - 1 (working copy after a5d3071)
     - The first mend tracked the frame's remaining excess with a second
       accumulator (81 flip-flops a lane) and bounded the nominal count at
       the pulse in one cycle. Synthesis gave 43,797 cells and 6,785.7 um2
       of standard cells, and ``cm_active`` had the worst estimated path
       (-115 ps before repair), 24 cells deep.
     - The level from the whole frame's excess, set once a frame.
   * - 2 (working copy)
     - The nominal count bounded in two steps into a register of its own,
       the level in one: 42,786 cells and 6,577.8 um2; ``refill_level``
       -35 ps before repair.
     - The level in two steps in its own register, and the nominal count
       clamped to P - 1 without the step bound, so no register.
   * - 3 (91960c2)
     - 42,311 cells, 6,532.1 um2; routed with no overflow, ECO at setup
       +78.0 ps and hold +9.2 ps. The netlist fills the outline to 65.70% as
       sized, above the band of 65% within 0.5 points, and the utilization
       checks failed. The reading then found W1.
     - A kept outline may be filled up to the ceiling of 70% (commit
       0c442ff, design review R11); the drain count first after a
       disturbed frame (commit c9a0604).
   * - 4 (c9a0604)
     - The second global route left three horizontal edges full (capacity
       11, usage 11) in the gcell row from 66.69 to 67.26 um, which
       straddles the north edge at the west corner of lane 0's high macro,
       and the route stage stopped.
     - The pin-access reserve ends two cell rows below the north edge
       (commit 1ba9874).
   * - 5 (1ba9874)
     - Routed with no overflow and no routing violation. Kept.
     -

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 42,445 cells (sign-off count), 11,733 flip-flops
   * - floorplan
     - 65.75% as sized with the scan flip-flops and the spares, in release
       2.0's outline
   * - detailed placement
     - 66.81% placed; clk_otn +110.8 ps with ideal clocks
   * - clock trees
     - 149 hold buffers (0.14% of standard-cell area); clk_otn +70.1 ps
   * - global route after repair
     - no overflow; clk_otn +65.5 ps
   * - ECO
     - 0 routing violations; setup +74.6 ps, hold from +6.4 to +9.4 ps, no
       slew, capacitance or fanout miss

Sign-off
========

``signoff run signoff/davangere_map.toml -j 8 --record`` on the layout, in
47 min 6 s beside two test runs:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 92 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  rtl          6 of 6 items passed, 388 s
   PASS  bench        20 of 20 items passed, 596 s
           note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  gatesim      24 of 24 items passed, 2428 s
   PASS  mutants      2 of 2 items passed, 2817 s
           note: survivor 22 (all): rtl/gmp_mapper.sv:579: u_lane2.u_mapper.nominal_active[2] inverted in 'nominal_active > slot_limit', in the logic of u_lane2.u_mapper.nominal_count
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS davangere_map: 30 passed; not applicable: antenna, levels, faults, record

Its figures: die 18,097.3 um2 (goal 18,100), power 31.29 mW (goal 35.0),
setup +83.6 ps (func, SS), shift +338.0 ps, hold +9.2 ps (FF), +23.7 ps
(SS), drop 0.763% (5.3 mV), 68.48% utilization by the sign-off's count,
coverage 99.70% of lines and 98.83% of branches, mutants 26 of 30 and 19 of
20 (survivors 12, 13, 14, 22 and 107). Mutant 22 is new: it inverts bit 2 of
the nominal count in its clamp to P - 1 at a pulse that ends a disturbed
frame, which no run reached with the nominal count within four words of P -
1. The own checks on the layout read insertion 180.8 to 268.2 ps and skew
50.2 ps for clk_otn at SS, hold buffers 0.84% of standard-cell area, SLVT
1.47% of instances, the worst clock-tree slew 70.7 ps (SS,
``u_lane3.u_buffer.u_sram_low.u_clock_gate/GCLK``) and the lane content
4,157.0 to 4,161.4 bits at the frame pulse.

DRC windows
===========

``DRC_SEEDS`` was run in full on this layout, two draws side by side at
``-j 3`` beside the clean run (462 to 696 s each). Every draw passed, and
with the default draw of the sign-off they hold 207 of the 208 windows:

.. code-block:: text

   drc_windows: die 257.796 x 70.200 um, 26 x 8 windows of 9.915 x 8.775 um, layout ff31630c98e3
   drc_windows: davangere_map: drc pass, 42 windows, 42 new, 42 checked so far
   drc_windows: drc_seed3: drc pass, 42 windows, 35 new, 77 checked so far
   ...
   drc_windows: drc_seed80: drc pass, 42 windows, 3 new, 207 checked so far
   drc_windows: FAIL: 1 of 208 windows were not checked: (2,7)

Window (21,3), which no draw reached on release 2.1's layout, is drawn now,
so the draws depend on the layout as well as on the seed. Window (2,7), at
the north edge over lane 0's west macro, is drawn by none of them, and no
further seed was scouted for it.

Clean run of the release commit
===============================

Commit 3c43b17 adds the refill_level part that kills mutant 22 to the tests,
on top of the layout's commit 5d26be7. ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` ran from a fresh clone of 3c43b17
beside the locked copy, with an empty build folder. It rebuilt the final DEF
(SHA-256 ff31630c98e3...), ended with exit status 0 after 121 min 14 s,
beside the DRC draws, and left the checkout unchanged:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 129 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  bench        20 of 20 items passed, 1104 s
           note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 3096 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       108 of 108 items passed, 0 s
   SIGNOFF PASS davangere_map: 31 passed; not applicable: antenna, levels, faults
   clock_tree: PASS: insertion within 350.0 ps, skew within 80.0 ps, offsets within 150.0 ps and within 15.0 ps of their schedule
   hold_buffers: share 0.84%, limit 8.0%
   vt_share: SLVT share 1.47%, limit 32.0%
   utilization: floorplan as sized 65.75% in the outline kept from signoff/release_2_0_outline.def, from 64.5% to the ceiling of 70.0%
   lane_latency: PASS: every lane holds its content within one block of the depth
   views_liberty: PASS: the ss, tt and ff models agreed with the flat block port by port, within +1.0 / -15.0 ps
   views: every view read back, and the ss, tt and ff models agreed with the flat routed block port by port
   views_liberty, views_layout, views_sdc, views_netlist and views_spef failed on their bad inputs, as they must

The mutants read 27 of 30 and 19 of 20, with survivors 12, 13, 14 and 107;
mutant 22 of the record run is killed. The views' Liberty check compared 504
port checks through each model: +0.09 / -0.96 ps (ss), +0.12 / -0.62 ps
(tt) and +0.12 / -0.52 ps (ff), the six reset inputs left out.

.. image:: images/final_2_2.png
   :width: 100%
