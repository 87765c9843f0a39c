=======================
Release 1.0 sign-off
=======================

From a fresh clone of commit 798ef89, with ``build/`` linked to an empty
folder, one command rebuilt the level to GDS, ran the whole sign-off with the
release bars and then the own checks and the hand-off views::

   make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release

This run is both the release run of the sign-off and the clean ``make
signoff`` of the release commit. Since commit 36b8ac3, whose clean run
(run record *Clean sign-off from one make command*) wrote ``runs/signoff.csv``, only documents, the
generated offset table and the placed-design check of CI had changed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1418 s
   PASS  power        8 of 8 items passed, 1461 s
   PASS  gatesim      24 of 24 items passed, 1486 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  mutants      2 of 2 items passed, 1582 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       96 of 96 items passed, 0 s
   SIGNOFF PASS davangere_map: 30 passed; not applicable: frozen, antenna, levels, faults

The record check held every figure of the run to ``runs/signoff.csv`` and
found none outside 2%. The main figures are the same as the clean run's to
the last digit, so the layout was rebuilt exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (clean run, 36b8ac3)
     - Release run (798ef89)
   * - worst setup slack
     - +109.2 ps
     - +109.2 ps (0.109248 ns)
   * - worst hold slack
     - +9.8 ps
     - +9.8 ps (0.009798 ns)
   * - drop VDD / VSS
     - 1.31% / 1.37%
     - 1.3129% / 1.372%
   * - power on the workload
     - 54.67 mW
     - 54.67 mW
   * - standard-cell area
     - 7,618 um2
     - 7,617.9 um2
   * - coverage, lines / branches
     - 99.7% / 98.9%
     - 99.68% / 98.92%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - lowest lane's blocks per 1,000 clk_rx cycles
     - 249.99
     - 249.992

Own checks and views
====================

The command took 63 minutes and ended with exit status 0.

.. code-block:: text

   clock_tree: PASS: insertion within 350.0 ps, skew within 80.0 ps, offsets within 150.0 ps and within 15.0 ps of their schedule
   clock_slew: PASS: every clock-tree pin within its limit, modes func and shift, at ss and ff
   hold_buffers: share 0.42%, limit 8.0%
   vt_share: SLVT share 0.77%, limit 32.0%
   utilization: floorplan as sized 52.04%, target 52.0% within 0.5 points
   lane_latency: PASS: every lane holds its content within one block of the depth
   scan_shift: PASS: 21569 scan output bits and 11741 flip-flops as expected   (stitched and final netlists)
   four_state: PASS: 748 clk_otn and 69 clk_cfg samples known, 401 valid words and 8 read answers known   (synthesized and final netlists)
   clock_tree, clock_slew, hold_buffers and vt_share failed on their bad inputs, as they must
   views_liberty, views_layout, views_sdc (func, shift), views_netlist (both), views_spef (ss, tt, ff): PASS
   views_liberty, views_layout, views_sdc, views_netlist and views_spef failed on their bad inputs, as they must

Not checked: the 78 DRC windows that no draw covered (run record *Clean sign-off from one make command*);
the seeds were not drawn again on this run, whose layout equals the clean
run's.
