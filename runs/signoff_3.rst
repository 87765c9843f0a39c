=================================
Third whole sign-off, both modes
=================================

``signoff run signoff/davangere_map.toml -j 8`` on the layout that
``make final`` builds at commit e0cccb3: the M2 rails under the grid's V1
cuts, the scan outputs gated by ``test_mode``, the ECO stage after routing
and eight rows of cuts in the via stacks from M5 to M8. The clock tree was
still the one of the second run. It took 31 minutes.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 305 s
         fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  slack        36 of 36 items passed, 307 s
   PASS  clocks       40 of 40 items passed, 1036 s
   FAIL  exceptions   2 of 3 items passed, 1036 s
         fail paths: 1 of 32 exceptions match no path in any mode: set_false_path at constraints/func.sdc:88
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 1616 s
   PASS  gatesim      22 of 22 items passed, 1682 s
   PASS  mutants      2 of 2 items passed, 1882 s
   FAIL  record       95 of 96 items passed, 0 s
         fail excepted_endpoints: 3014, recorded as 3024 (within 0.02)
   SIGNOFF FAIL davangere_map (not signed off): 27 passed; failed: electrical, exceptions, record

What it decided
===============

The DRC and drop fixes hold in a whole run: drc passes on its 47 windows and
the drop is 1.32% on VDD and 1.37% on VSS (run records *DRC V1.S.3: grid
vias without end-cap* and *Static drop margin*).

The gate that holds each scan output low outside test mode drove its port
directly, which the electrical check does not accept for a port. Each scan
output now has a buffer at its pin (commit 8461e9a).

With ``test_mode`` held at 0 the functional mode has no path to a scan
output, so the false path to ``scan_out*`` in the functional constraints
matched nothing. It was removed. The flow frees ``test_mode`` for repair, so
it sets that false path itself for its own sessions (``free_test_ports``).

The record check compares the run's figures with ``runs/signoff.csv`` from the
second run. The count of excepted endpoints moved with the scan output gates.
The file is written again by the recorded run of the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (c38b750)
     - Third run (e0cccb3)
   * - worst setup slack (ps)
     - +85.1 (func, SS)
     - +83.1 (func, SS)
   * - worst hold slack (ps)
     - +5.3 (FF)
     - +8.5
   * - drop VDD / VSS
     - 1.863% / 2.015%
     - 1.32% / 1.37%
   * - DRC rules beyond a stock block's
     - 1 (V1.S.3, 61 markers)
     - 0
   * - power on the workload (TT)
     - 55.16 mW
     - 55.38 mW
   * - mutants caught (all / control)
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20 (the new runs were not yet in this tree)

Not checked in this run: the clock trees of the clock offset work and the
new bench runs, which joined the tree after it started.
