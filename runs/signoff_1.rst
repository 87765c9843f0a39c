=================================
First whole sign-off, both modes
=================================

``signoff run signoff/davangere_map.toml -j 10 --record`` on the layout that
``make final`` built at commit 53cee02 (RTL of commit 8a23fe8): both modes,
``func`` and ``shift``, at the slow, typical and fast corners. It took 25
minutes.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       38 of 40 items passed
         fail port_skew/func/SS/clk_otn: 0.07042 ns (at most 0.0458), u_calendar.otn_data[4]$_DFF_P_/CLK at 0.1592, mean 0.2297; 101 of 101 port registers over
   PASS  sdc          27 of 27 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  power        8 of 8 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.2087 % (at most 2), 15.5 mV at u_lane1.u_buffer.u_sram_high.u_macro (126.613, 52.608)
         fail drop/VSS: 2.597 % (at most 2), 18.2 mV at u_lane1.u_buffer.u_sram_low.u_macro (99.289, 52.224)
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 64 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm' at (61.81, 17.53) ... and 61 more; stock blocks have none
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL davangere_map (not signed off): 26 passed; failed: ir, drc, clocks

Figures of the run: setup slack +118.3 ps and hold slack +5.4 ps over every
mode and corner, power 55.3 mW on the workload, 7,745.7 um2 of standard cells
in a core of 19,871.7 um2, 343,132 um of signal wire.

Diagnosis and fixes
-------------------

Port registers. All 101 south port registers were clocked 70 ps before the
mean clk_otn arrival, against a limit of 5% of the period (45.8 ps). They hang
on the shared tap of the clk_otn trunk, whose tree of 147 sinks came out 89 ps
earlier than the lane taps' trees of 1,098 sinks (``cts/clock_trees.txt``:
181.7 ps against 262 to 279 ps). The clock-tree stage now delays the shared tap
by buffers between the trunk and its tap buffer; three buffers bring it to
262.2 ps against 270.3 ps. The project's own clock-tree check had also read
clk_otn skew beyond the scheduled offsets of 99.7 ps at SS and 87.7 ps at FF,
most of it from the same early tap.

Static drop. Each macro had a bump of one rail only above it, so the other
rail's current came from the neighbouring macro's bump, about 27 um away. The
bump map now puts a VDD and a VSS bump over each macro, one above the other,
in turn between the two macros of a pair.

V1 spacing. 64 markers of rule V1.S.3 (corner-to-corner spacing of two V1
cuts without an M2 end-cap) in the 47 windows that the deck ran on. The
router's own checker, which holds the technology LEF's rules, found no
violation, so the rule is not in the LEF. The cause is not yet found; it stays
open.

This run recorded its figures in ``runs/signoff.csv``; the second whole run
replaced them.
