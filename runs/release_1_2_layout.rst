==================
Release 1.2 layout
==================

Release 1.2 is release 1.1's function with clock gates on the eight lane
buffer macros and on 3,607 flip-flops of the mapper, gearbox, lane buffer,
configuration copies and south port (*Davangere-MAP specification*, section
Power). It was laid out again from synthesis with the release's scripts, in
the frozen outline with release 1.1's pins. This record gives the trial
layouts that decided the flow changes, the kept layout, and its power by
part against release 1.1 (run record *Power of release 1.1*).

Trial layouts
=============

Every trial ran ``make final THREADS=8`` and, where named, ``signoff run
signoff/davangere_map.toml --only power`` with its own ``--out``. None of
them is kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - What was tried
     - What it showed
   * - trial-gates-1
     - 97b3984
     - the tree step with each SRAM gate behind a buffer from the lane's tap
     - SRAM clock pins 21.5 to 27.7 ps later than their -60 ps offset with
       the largest buffer
   * - trial-gates-2
     - 97b3984
     - each SRAM gate hung straight on the lane's tap or a lower tree net
     - six pins within 5.7 ps; two east pins 43 ps late, because both gates
       on the tap passed the 64 ps slew aim over their long wires and the
       east gate went to a lower net
   * - trial-gates-3
     - 97b3984
     - a BUFx12f tap for each lane's two SRAM gates from its trunk branch
     - every SRAM pin within 0.6 ps of its offset; 166 hold buffers at the
       tree step. Routed: setup +109.2 ps, hold +8.9 ps. The clock-slew check
       failed on the clk_rx port nets (84.6 to 91.9 ps at SS), where two gate
       buffers split the 17 gates of a lane side by side. Power 30.96 mW
   * - trial-gates-4
     - 97b3984
     - one gate buffer on each clk_rx port net, driving two or three
       buffers that split the gates from west to east
     - clock slew within 80 ps in both modes at SS and FF; setup +109.4 ps
       after routing
   * - trial-outline
     - d4bfb88 (gates on ``scan_en``)
     - the same flow
     - power 30.977 mW, setup +98.1 ps, hold +10.5 ps; but the floorplan had
       sized the core from the new netlist, 286.902 um wide with 292 pins
       moved, and the sign-off's frozen check failed pins and outline
   * - trial-pins
     - d4bfb88, floorplan of 88131c1
     - the floorplan keeping release 1.1's rows, sites, macros and pins
     - frozen check passes; power 31.149 mW, setup +106.7 ps, hold +10.3 ps
       after the repair step. The clock-slew check failed on the port nets
       of clk_rx2 (85.0 ps at ``clk_rx2_gates/A``) and clk_rx3 (82.4 ps),
       whose gate buffers stood at their gates' centroid, far from the pins
       that release 1.1 fixes

The kept layout
===============

The kept layout is the one that ``make final THREADS=8`` builds at commit
ccfaebc (run release-1.2-layout): the floorplan keeps release 1.1's rows,
sites, macros and signal pins from the committed extract, and each clk_rx
port's gate buffer stands halfway from the pin to its gates. The whole
sign-off ran on it with ``--record`` (``signoff run
signoff/davangere_map.toml -j 8 --record``), and the project's own checks,
their bad inputs and the hand-off views ran beside it (``make -k checks
own-check-faults-routed views fault-views``).

Two whole sign-offs before it were stopped. The first, on the layout of
trial-pins, failed crossings: the lane alarm toggles' entries had left with
release 1.1's ECO configuration, and they were added to the level's
configuration (commit 91476fb). The second was
stopped when the clock-slew check failed on trial-pins. The third ran on the
kept layout:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  macros       7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  frozen       4 of 4 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  lvs          7 of 7 items passed, 267 s
   PASS  electrical   13 of 13 items passed, 272 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  corners      11 of 11 items passed, 276 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  crossings    14 of 14 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 454 s
   PASS  routing      6 of 6 items passed, 736 s
   PASS  rtl          6 of 6 items passed, 986 s
   PASS  bench        20 of 20 items passed, 1210 s
   PASS  exceptions   3 of 3 items passed, 1422 s
   PASS  clocks       40 of 40 items passed, 1422 s
   PASS  constrained  19 of 19 items passed, 1422 s
   PASS  sdc          27 of 27 items passed, 1423 s
   PASS  power        8 of 8 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 2090 s
   PASS  drc          3 of 3 items passed, 2172 s
   PASS  gatesim      24 of 24 items passed, 2659 s
   PASS  mutants      2 of 2 items passed, 3043 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS davangere_map: 30 passed; not applicable: antenna, levels, faults, record

Its main figures: setup +99.0 ps (func, SS) and +315.2 ps (shift, SS), hold
+9.9 ps (FF) and +31.5 ps (SS); static drop 0.73% (VDD) and 0.76% (VSS);
power 31.15 mW; coverage 99.7% of lines and 99.0% of branches; mutants 27 of
30 and 19 of 20, with survivors 12, 13, 14 and 106 (*Davangere-MAP
specification*, section Checks of release 1.2); the frozen check 0 changes of
ports, pins, pin order and outline against release 1.1's extract; equivalence
of the final netlist with the synthesized one, 11,813 registers. The bench's
twelve runs took 64 s in the check.

.. list-table:: Own checks on the kept layout
   :header-rows: 1

   * - Check
     - Result
   * - clock tree (SS / FF)
     - clk_otn insertion 182.7 to 264.4 ps, skew beyond the offsets 47.1 /
       52.4 ps; clk_rx0 to clk_rx3 insertion 163.0 to 219.9 ps, skew 35.5 to
       55.7 ps (clk_rx0, SS); clk_cfg skew 13.5 ps
   * - SRAM clock offsets
     - -53.9 to -62.5 ps at SS against -60 ps, -32.5 to -37.6 ps at FF
       against -35.6 ps; each pin driven by its own clock gate (table
       *Clock offsets*, generated)
   * - clock-tree slew
     - worst 74.2 ps at SS (``clk_otn_sram_tap0/A``), both modes
   * - hold buffers
     - 887 buffers, 71.1 um2, 0.92% of standard-cell area
   * - SLVT share
     - 0.38%
   * - utilization
     - 52.25% at the floorplan as sized, 54.44% final
   * - lane latency
     - every lane within one block of the depth (4,157.0 to 4,161.4 bits)
   * - scan shift, four-state
     - pass on the stitched and final netlists, and on the synthesized and
       final netlists
   * - hand-off views
     - every read-back check passes but the slow Liberty model's: the model
       reads the hold check of ``cfg_addr[4]`` 15.82 ps pessimistic against
       the flat block (block 17.1 ps, model 1.3 ps), over the check's bound
       of 15.0 ps. Release 1.0's model was at most 10.95 ps pessimistic. The
       miss is on the safe side and stays open

Power of the kept layout
========================

The sign-off's power check on the kept layout, split by ``make power-parts``
(``POWER_DIR=build/signoff/davangere_map/power``):

.. list-table:: Power by part at TT on the workload, release 1.1 (run release-1.1-checks) and release 1.2 (run release-1.2-layout)
   :header-rows: 1

   * - Part
     - Cells, 1.1 / 1.2
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - Macros, the specification's 2 mW each
     - 8
     - 16.000
     - 16.000
   * - Macros, Liberty clock pin
     - 8
     - 23.493
     - 5.305
   * - Macros, Liberty other pins and read data nets
     - 
     - 0.141
     - 0.047
   * - Macros, Liberty leakage
     - 
     - 1.031
     - 1.031
   * - Flip-flops and their output nets
     - 11,793 / 11,805
     - 8.694
     - 4.420
   * - Clock gates and their gated nets
     - 64 / 102
     - 0.016
     - 0.078
   * - Clock-tree buffers and their nets
     - 940 / 1,034
     - 3.538
     - 2.394
   * - Other logic and its nets
     - 
     - 1.722
     - 1.805
   * - Standard-cell leakage
     - 
     - 0.071
     - 0.069
   * - Sum, the sign-off's power_mw
     - 
     - 54.706
     - 31.149

The macros' Liberty clock-pin power fell from 23.49 to 5.31 mW, since each
macro now sees an edge only in the 22.4% of cycles in which it is enabled,
and the flip-flops' from 8.69 to 4.42 mW. The clock tree has more buffers
(1,034 against 940) and draws 2.39 mW against 3.54 mW. The run record
*Power of release 1.1* expected 32.0 mW for this set of gates. The macro
figures are those of the kit's SRAM Liberty view, which charges every edge,
and not of silicon.

DRC windows
===========

The sign-off's deck judges 47 of the die's 232 windows of 10 um in a draw.
The 27 seeds that held every window of release 1.0's die were drawn on the
kept layout first (``make drc-draws``, four series side by side at
``-j 3``), and every draw passed. A draw depends on the layout as well as
on its seed, so together with the whole sign-off's default draw they held
222 windows, and ``make check-drc-windows`` failed on the other ten: (1,0)
(1,3) (6,0) (19,0) (19,5) (20,0) (26,0) (26,5) (27,0) (28,6).

Seeds 500 to 503 were then drawn in full and passed; seed 500 added (6,0).
The draw favours windows that hold many signal wires, and the nine left lie
at the die's edges, where few wires run, so that a seed drawn at random
takes any one of them in only a few draws of a hundred. The further seeds
were chosen by computing, for seeds 1 to 2,999, which windows the draw
takes on this layout: a scratch script, not committed, ranked the windows
by the draw's own rule from the seed and the layout's signal wires as the
sign-off had read them in seed 500's run. Its windows for seed 500 were
those that the check placed from that run's window files. Seeds 615, 784,
1528 and 1698 hold the nine windows between them, and each was then run in
full (``make drc-draws``, four side by side at ``-j 3``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1301 s    (seed 615)
   PASS  drc          3 of 3 items passed, 1210 s    (seed 784)
   PASS  drc          3 of 3 items passed, 1087 s    (seed 1528)
   PASS  drc          3 of 3 items passed, 1065 s    (seed 1698)

Of the 32 seeds drawn on this layout, the 19 that ``DRC_SEEDS`` now lists
hold every window with the default draw; the other 13 (2, 4, 5, 9, 16, 30,
45, 47, 61, 63, 126, 247 and 474 of release 1.0's set, and 501 to 503) add
none and passed too. ``make check-drc-windows`` on the kept layout:

.. code-block:: text

   drc_windows: die 286.308 x 76.680 um, 29 x 8 windows of 9.873 x 9.585 um, layout ad8f65bbd6bb
   drc_windows: davangere_map: drc pass, 47 windows, 47 new, 47 checked so far
   drc_windows: drc_seed1: drc pass, 47 windows, 37 new, 84 checked so far
   drc_windows: drc_seed3: drc pass, 47 windows, 25 new, 109 checked so far
   drc_windows: drc_seed6: drc pass, 47 windows, 22 new, 131 checked so far
   drc_windows: drc_seed7: drc pass, 47 windows, 16 new, 147 checked so far
   drc_windows: drc_seed21: drc pass, 47 windows, 14 new, 161 checked so far
   drc_windows: drc_seed28: drc pass, 47 windows, 12 new, 173 checked so far
   drc_windows: drc_seed33: drc pass, 47 windows, 10 new, 183 checked so far
   drc_windows: drc_seed39: drc pass, 47 windows, 3 new, 186 checked so far
   drc_windows: drc_seed62: drc pass, 47 windows, 4 new, 190 checked so far
   drc_windows: drc_seed71: drc pass, 47 windows, 9 new, 199 checked so far
   drc_windows: drc_seed101: drc pass, 47 windows, 6 new, 205 checked so far
   drc_windows: drc_seed103: drc pass, 47 windows, 1 new, 206 checked so far
   drc_windows: drc_seed118: drc pass, 47 windows, 2 new, 208 checked so far
   drc_windows: drc_seed237: drc pass, 47 windows, 4 new, 212 checked so far
   drc_windows: drc_seed500: drc pass, 47 windows, 2 new, 214 checked so far
   drc_windows: drc_seed615: drc pass, 47 windows, 3 new, 217 checked so far
   drc_windows: drc_seed784: drc pass, 47 windows, 5 new, 222 checked so far
   drc_windows: drc_seed1528: drc pass, 47 windows, 6 new, 228 checked so far
   drc_windows: drc_seed1698: drc pass, 47 windows, 4 new, 232 checked so far
   drc_windows: PASS: all 232 windows checked by 20 draws

Sign-off under the release bars
===============================

``signoff run signoff/davangere_map.toml --release --out
build/signoff_release -j 12`` on the kept layout (the layout that ``make``
builds at ccfaebc, final DEF ad8f65bbd6bb...), started at commit 97744cf,
took 47 minutes (run release-1.2-release). Excerpt of its output:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  slack        36 of 36 items passed, 369 s
   PASS  lvs          7 of 7 items passed, 474 s
   PASS  drc          3 of 3 items passed, 1833 s
   PASS  power        8 of 8 items passed, 2003 s
   PASS  ir           2 of 2 items passed, 2138 s
   PASS  gatesim      24 of 24 items passed, 2350 s
   PASS  mutants      2 of 2 items passed, 2526 s
           note: survivor 12 (all): rtl/clock_gate.sv:15: u_lane0.u_buffer.u_block_gate.test_enable stuck at 1 at pin SE of u_lane2.u_mapper.u_step_gate.u_icg
           note: survivor 13 (all): rtl/sram_256x34.sv:24: u_lane0.u_buffer.sram_write stuck at 1 at pin we_in of u_lane0.u_buffer.u_sram_high.u_macro
           note: survivor 14 (all): rtl/config_receiver.sv:46: u_lane2.u_otn_config.seen inverted in 'request_sync != seen', in the logic of u_lane2.u_otn_config.configuration
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       96 of 96 items passed, 0 s
   SIGNOFF PASS davangere_map: 31 passed; not applicable: antenna, levels, faults

Its figures are those of the run with ``--record``: setup +98.983 ps (func,
SS), hold +9.898 ps (FF), power 31.149 mW (22.383 mW in the macros), 249.99
blocks per 1,000 cycles, coverage 99.695% of lines and 98.96% of branches,
mutants 27 of 30 and 19 of 20 (survivors 12, 13, 14 and 106, as in section
The kept layout). The twelve runs took 83 s in all.

Clean-checkout run of the release commit
========================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` in a fresh
clone of the release commit 23d3a48, beside the locked copy of the limits
and testbench, with an empty build folder (run release-1.2-clean). It took
62 minutes: synthesis and the layout to GDS in 4, the sign-off under the
release bars in 41, the own checks with their bad inputs and the views with
their read-back checks in the rest.

- The final DEF is the kept layout's file (SHA-256 ad8f65bbd6bb...), and the
  three timing models are byte for byte those of the kept layout's views
  run.
- The sign-off's verdicts are those of the release run check by check, and
  its 364 figures the same but the simulators' run time (69.1 s against
  83.4 s):

  .. code-block:: text

     PASS  lock         3 of 3 items passed, 0 s
     PASS  frozen       4 of 4 items passed, 176 s
     PASS  drc          3 of 3 items passed, 1406 s
     PASS  mutants      2 of 2 items passed, 1911 s
     PASS  record       96 of 96 items passed, 0 s
     SIGNOFF PASS davangere_map: 31 passed; not applicable: antenna, levels, faults

- Every own check passed with the figures of section The kept layout
  (clock tree: clk_otn 182.7 to 264.4 ps at SS, skew 47.1 ps; hold buffers
  0.92%; SLVT 0.38%; scan shift and four-state on both netlists), and every
  own check and view check failed on its bad input, as it must.
- The views were written and read back; every read-back check passed but
  the slow Liberty model's, which reads the hold check of ``cfg_addr[4]``
  15.82 ps pessimistic (block 17.116 ps, model 1.300 ps), as on the kept
  layout. The command therefore ended ``make signoff: a part failed`` with
  exit status 2, for that check alone.

The scan capture check was added after the release commit and is not part
of this run; it ran on the same final netlist (section Scan capture through
the gates).

Scan capture through the gates
==============================

The command of ``make check-scan-capture`` (checks/scan_capture.py, added after the release
run) was run on the final netlist of the kept layout with three simulator
threads, beside the clean-checkout run, and took 11 minutes. It loads the
chains with eight random patterns and captures each twice with ``scan_en``
low and ``test_mode`` high: once as built, and once with the enable of every
gate on ``scan_en`` forced low. Excerpt (lane 0 and the south port):

.. code-block:: text

   scan_capture: not judged: u_lane0.u_buffer.u_sram_high.u_clock_gate clocks only u_lane0.u_buffer.u_sram_high.u_macro, test enable scan_en
   scan_capture: 94 register gates, 7959 flip-flops, 8 random loads captured twice each, seed 1
   scan_capture: summary captures 16 flops_checked 127344 unknown 0 errors 0
   scan_capture: gate 0 u_calendar.u_port_high_gate.u_icg: open for 96 flip-flop captures, enable forced low changed 46 captured bits: seen
   scan_capture: gate 1 u_calendar.u_port_low_gate.u_icg: open for 102 flip-flop captures, enable forced low changed 45 captured bits: seen
   scan_capture: gate 2 u_lane0.u_buffer.u_block_gate.u_icg: open for 462 flip-flop captures, enable forced low changed 159 captured bits: seen
   scan_capture: gate 3 u_lane0.u_fifo.gen_entry[0].u_gate.u_icg: test enable test_mode, open in capture for 544 flip-flop captures, not forced
   scan_capture: gate 19 u_lane0.u_gearbox.u_pack_gate.u_icg: open for 1856 flip-flop captures, enable forced low changed 771 captured bits: seen
   scan_capture: gate 20 u_lane0.u_mapper.u_frame_gate.u_icg: open for 1384 flip-flop captures, enable forced low changed 444 captured bits: seen
   scan_capture: gate 21 u_lane0.u_mapper.u_slot_gate.u_icg: open for 880 flip-flop captures, enable forced low changed 266 captured bits: seen
   scan_capture: gate 22 u_lane0.u_mapper.u_step_gate.u_icg: open for 1936 flip-flop captures, enable forced low changed 296 captured bits: seen
   scan_capture: gate 23 u_lane0.u_otn_config.u_config_gate.u_icg: open for 190 flip-flop captures, enable forced low changed 81 captured bits: seen
   scan_capture: gate 24 u_lane0.u_rx_config.u_config_gate.u_icg: open for 96 flip-flop captures, enable forced low changed 34 captured bits: seen
   scan_capture: PASS: every flip-flop behind the 94 register gates captured as its gate's enable says, and an enable forced low changed captured bits behind each of the 30 gates on scan_en

``make fault-scan-capture`` failed, as it must, on the netlist with the
enable of lane 0's gearbox gate tied low (``NOT SEEN``) and on the netlist
with lane 0's block gate on ``test_mode`` (design review R4).

What was not run or is open
===========================

- The slow Liberty model's hold check on ``cfg_addr[4]`` is beyond the view
  check's bound, as above.

.. figure:: images/final_1_2.png

   The kept layout of release 1.2, written by the flow's picture step from
   the final DEF.
