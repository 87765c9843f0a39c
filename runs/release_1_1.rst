=======================
Release 1.1 sign-off
=======================

From a fresh clone of commit 2f9c35a, with ``build/`` linked to an empty
folder, one command rebuilt release 1.0 to GDS, signed it off with its
unchanged configuration, ran its own checks and views, then applied the lane
alarm ECO to release 1.0's final database, signed the ECO off and ran the
ECO's own checks and views::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

The ECO's release run (``signoff run signoff/davangere_map_eco.toml
--release`` at commit d75cf7c, run record *Release 1.1: the lane alarm
ECO*) had come before, on the same ECO layout. Since then only run records
and the README had changed.

.. image:: images/final_1_1.png
   :alt: Routed layout of release 1.1, the same file as this run drew

Verdicts
========

.. code-block:: text

   signoff 1.6d: davangere_map (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2059 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS davangere_map: 29 passed; not applicable: frozen, antenna, levels, faults, record

   signoff 1.6d: davangere_map_eco (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 251 s
           note: placement: frozen.except allows 186 changes
   PASS  crossings    14 of 14 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 2522 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS davangere_map_eco: 30 passed; not applicable: antenna, levels, faults, record

Both runs wrote their figures with ``--record`` (94 each). The rewritten
``runs/signoff.csv`` was byte for byte the committed one, so every recorded
figure of both releases came out as the README gives it. The final DEF of
release 1.0 was the release's file (SHA-256 7a4ca2c8e6f6...), and the ECO's
final DEF was the one that the ECO's sign-offs judged (d35dded4ead6...).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, README
     - Release 1.0, this run
     - Release 1.1, README
     - Release 1.1, this run
   * - worst setup slack (SS)
     - +109.2 ps
     - +109.2 ps (0.109248 ns)
     - +109.9 ps
     - +109.9 ps (0.109921 ns)
   * - worst hold slack (FF)
     - +9.8 ps
     - +9.8 ps (0.009798 ns)
     - +9.8 ps
     - +9.8 ps (0.009818 ns)
   * - drop VDD / VSS
     - 1.31% / 1.37%
     - 1.3129% / 1.372%
     - 1.31% / 1.37%
     - 1.313% / 1.372%
   * - standard-cell area
     - 7,618 um2
     - 7,617.9 um2
     - 7,663 um2
     - 7,663.3 um2
   * - power on the workload
     - 54.67 mW
     - 54.67 mW
     - 54.71 mW
     - 54.71 mW
   * - coverage, lines / branches
     - 99.7% / 98.9%
     - 99.68% / 98.92%
     - 99.7% / 99.2%
     - 99.69% / 99.15%
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - lowest lane's blocks per 1,000 clk_rx cycles
     - 249.99
     - 249.992
     - 249.99
     - 249.992
   * - ECO: added, removed, moved, resized, nets rerouted
     - not an ECO
     - not an ECO
     - 601, 186, 0, 0, 1,343
     - 601, 186, 0, 0, 1,343

The [frozen] check held ports, pins, pin order, outline and placement to
release 1.0's final DEF with 0 changes beyond the 186 removed cells that
its except list names, and the goals held the ECO's size. Mutant 14 was
the only survivor of both default draws, as before.

Own checks and views
====================

The command took 2 h 21 min (8,455 s) and ended with exit status 0. The
own checks and views of release 1.0 gave the lines of run record *Release
1.0 sign-off*, with the same figures (hold buffers 0.42%, SLVT 0.77%,
utilization 52.04% at the floorplan). Those of the ECO layout:

.. code-block:: text

   clock_tree: clk_cfg  ss        582         153.8         168.3      14.4
   clock_tree: offset u_lane3.u_buffer.u_sram_low.u_macro/clk      ss   -62.1 of   -60.0  ff   -35.1 of   -34.9 ps
   clock_tree: PASS: insertion within 350.0 ps, skew within 80.0 ps, offsets within 150.0 ps and within 15.0 ps of their schedule
   clock_slew: PASS: mode func: every clock-tree pin within its limit at ss   (and at ff, and in mode shift at both)
   hold_buffers: share 0.44%, limit 8.0%
   vt_share: SLVT share 1.04%, limit 32.0%
   utilization: final             19871.7    7663.3   112.0   3000.5  54.23%   build/davangere_map_eco/final/final.def
   lane_latency: PASS: every lane holds its content within one block of the depth
   scan_shift: PASS: 21537 scan output bits and 11793 flip-flops as expected
   four_state: PASS: 748 clk_otn and 69 clk_cfg samples known, 401 valid words and 8 read answers known   (synthesized and final netlists)
   clock_tree, clock_slew, hold_buffers, vt_share and drc_windows failed on their bad inputs, as they must
   Error: lane_alarms.tcl, 1175 alarm_eco: clock: forced leaf clknet_leaf_0_u_lane0_u_fifo__0036_ for u_lane0.lock_loss_toggle$_SDFFE_PP0P_ fails: clock gate u_lane0.u_fifo.gen_entry\[2\].u_gate.u_icg controls it
   views_netlist: PASS: build/davangere_map_eco/views/davangere_map.v parses, holds the routed block's 110958 cells and no supply connection
   views: every view read back and agreed with the routed block
   views_liberty, views_layout, views_sdc, views_netlist and views_spef failed on their bad inputs, as they must

The error line is the ECO script's clock-leaf check failing on the gated
leaf that ``make fault-eco-gated-leaf`` forces, as it must. The layout
pictures that the command drew are the committed files
``runs/images/final.png``, ``runs/images/final_1_1.png`` and
``runs/images/eco_cells_1_1.png``, byte for byte.

What failed on the way
======================

The first attempt ran from a clone under the build cache, beside which the
locked limits are not found. Its release 1.0 sign-off ended ``SIGNOFF PASS
davangere_map: 28 passed; not applicable: lock, ...``, one check fewer than
the README's, because the lock check had nothing to compare. That attempt
was stopped, and the command was run again from a clone that sits where a
checkout of the project sits, which is the run above. The lock check then
passed in both sign-offs.

Not checked
===========

The DRC seeds were not drawn again in this command; the layouts are the
files whose windows the draws of run record *DRC windows of the whole die*
and of the ECO's record already hold, all clean.

After the release: checks for other mutant draws
================================================

Commit 1c73216 added checks to the testbench patch for the survivors of
two mutant draws other than the sign-off's (*Davangere-MAP specification*,
sections Checks for other mutant draws and Mutants). The RTL and both
layouts are unchanged. On the working tree that became that commit,
``signoff run signoff/davangere_map_eco.toml --only mutants --seed 2 -j 3``
and the same with ``--seed 3`` passed. The rows before are the same draws
on release 1.1's bench, run in the same way:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - seed 2, before
     - 26 of 30
     - 16 of 20 (2 proved equivalent)
     - 0, 18, 25, 26, 91, 92, 101, 104
   * - seed 2, with the checks
     - 29 of 30
     - 19 of 20 (2 proved equivalent)
     - 26, 91 (argued equivalent)
   * - seed 3, before
     - 29 of 30 (1 proved equivalent)
     - 14 of 20 (1 proved equivalent)
     - 29, 94, 95, 96, 98, 101, 110
   * - seed 3, with the checks
     - 30 of 30 (1 proved equivalent)
     - 20 of 20 (1 proved equivalent)
     - none

Then the ECO's whole sign-off under the release bars ran at commit 1c73216
on the release 1.1 layout of the clean run above (``signoff run
signoff/davangere_map_eco.toml --release -j 14``, 2,336 s):

.. code-block:: text

   PASS  bench        20 of 20 items passed, 196 s
           note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 1886 s
   PASS  mutants      2 of 2 items passed, 2168 s
           note: survivor 14 (all): .../rtl/sram_256x34.sv:11: u_lane0.u_buffer.sram_write stuck at 1 at pin we_in of u_lane0.u_buffer.u_sram_high.u_macro
   PASS  record       96 of 96 items passed, 0 s
   SIGNOFF PASS davangere_map_eco: 31 passed; not applicable: antenna, levels, faults

Coverage stayed at 99.69% of lines and 99.15% of branches,
and the default draw gave 29 of 30 and 20 of 20 as before. The twelve runs
now simulate 2,293 us against 1,593 us. One after another on one core they
took 36.6 s of the sign-off's guide of 40 s for all runs together, but run
beside the other checks of a whole sign-off they took 59 s, and the
gate-level check took 1,886 s from the start of the run; its slowest run
(reset_each on the final netlist) took up to 470 s of CPU time. That is a
weakness of the added checks, listed in the README.
