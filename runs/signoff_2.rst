==================================
Second whole sign-off, both modes
==================================

``signoff run signoff/davangere_map.toml -j 9 --record`` on the layout that
``make final`` builds at commit c38b750 (RTL of commit 8a23fe8), after the
fixes of the first whole run (run record *First whole sign-off, both modes*). It took 28 minutes.

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       40 of 40 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        8 of 8 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.015 % (at most 2), 14.1 mV at u_lane1.u_buffer.u_sram_low.u_macro (99.289, 52.224)
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 61 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm' at (61.81, 17.53) ... ; stock blocks have none
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL davangere_map (not signed off): 27 passed; failed: ir, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (53cee02)
     - Second run (c38b750)
   * - worst setup slack, all modes and corners (ps)
     - +118.3
     - +85.1 (func, SS)
   * - worst hold slack (ps)
     - +5.4
     - +5.3 (func and shift, FF)
   * - port registers beyond 5% of the mean clk_otn arrival
     - 101
     - 0 (port skew 21.0 ps)
   * - clock skew, clock latency (ps)
     - not recorded
     - 37.7, 231.5
   * - static drop VDD / VSS
     - 2.21% / 2.60%
     - within 2% / 2.015%
   * - DRC markers outside the stock classes
     - 64 (V1.S.3)
     - 61 (V1.S.3)
   * - power on the workload (mW)
     - 55.3
     - 55.2 (40.7 of it in the macros)
   * - placed cells, utilization
     - not recorded
     - 44,617, 54.3%

The port-skew fix (shared tap levelled with the lane taps) cost 33 ps of
setup slack on clk_otn, whose worst path now ends at the south port
registers, and left every setup and hold item met.

The drop on VSS is 0.015 points over the limit, at the middle of the lane 1
west macro, halfway between its two bumps. Each bump was fed at three points
on every M9 strap under its pad; the bump map now feeds five, 3 um apart (see
the README for the drop of that configuration). V1.S.3 stays open: the
router's own checker, which holds the technology LEF's rules, finds no
violation, so the rule is not in the LEF, and the markers need a rule of the
router's or a repair after routing.

The layout picture of this run:

.. image:: images/final.png
   :width: 100%
