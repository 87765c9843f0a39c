==================================
Fourth whole sign-off, both modes
==================================

``signoff run signoff/davangere_map.toml -j 7`` on the layout that
``make final`` builds at commit 6c7c30b: the third run's layout with the scan
output buffers, without the false path to the scan outputs, and with the clock
trees built to the 80 ps clock-path slew limit and the SRAM offsets realized
last. It took 40 minutes beside other builds.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 272 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  clocks       40 of 40 items passed, 748 s
   PASS  exceptions   3 of 3 items passed, 748 s
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  ir           2 of 2 items passed, 2112 s
   PASS  gatesim      24 of 24 items passed, 2174 s
   PASS  mutants      2 of 2 items passed, 2369 s
         note: survivor 14 (all): rtl/sram_256x34.sv:11: u_lane0.u_buffer.sram_write stuck at 1 at pin we_in of u_lane0.u_buffer.u_sram_high.u_macro
         note: survivor 105 (control): rtl/register_file.sv:258: u_register_file.gen_lane[1].rx_config_pending stuck at 1
   FAIL  record       94 of 96 items passed, 0 s
         fail excepted_endpoints: 3014, recorded as 3024 (within 0.02)
         fail exceptions: 31, recorded as 32 (within 0.02)
   SIGNOFF FAIL davangere_map (not signed off): 29 passed; failed: record

What it decided
===============

Every check of the design passed. The record check failed only because
``runs/signoff.csv`` still held the second run's figures, from before the
scan output gates and the removed exception; it is written again by the
recorded clean run (run record *Clean sign-off from one make command*).

The project's clock-tree check on the same layout read clk_rx skews of 70.4,
78.5, 67.2 and 19.2 ps at SS against the 80 ps limit. A few FIFO clock gates
of lanes 0 to 2 had been hung on the root net of their tree, which the
free-branch delay buffers then delayed a second time. Every gate now moves to
its lane's gate buffer, and the setup repair of the clock-tree stage keeps to
the failing paths (commits 9bfeba6 and 7b465e7). On the rebuilt layout the
skews are 17.8, 31.4, 18.2 and 19.0 ps and setup after the ECO stage rose from
+78.0 to +102.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (e0cccb3)
     - Fourth run (6c7c30b)
   * - worst setup slack (ps)
     - +83.1
     - +86.0
   * - worst hold slack (ps)
     - +8.5
     - +9.7
   * - standard-cell area (um2)
     - 7,770
     - 7,644
   * - power on the workload (TT)
     - 55.38 mW
     - 54.69 mW
   * - drop VDD / VSS
     - 1.32% / 1.37%
     - 1.31% / 1.37%
   * - mutants caught (all / control)
     - 29 of 30 / 17 of 20
     - 29 of 30 / 19 of 20
