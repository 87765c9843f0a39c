=====================
First routed builds
=====================

The first clock-tree and routing runs of the full design, and their fixes.
They ran from the working tree between commits 14d73ee and 20853be, with the
RTL that commit 8a23fe8 later landed and the flow that commit 20853be landed.
Every figure below is from ``make final`` in the project's build folder.

Clock tree and hold buffers
---------------------------

The first clock-tree stage left 9,346 hold buffers (798 um2, 9.5% of the
standard-cell area, over the 8% target), and hold repair stopped at its buffer
limit with 4,997 endpoints still missing hold at the fast corner by up to
43.9 ps. The worst endpoints were scan inputs of the FIFO storage flip-flops,
for example ``u_lane1.u_fifo.gen_entry[4].entry_word[40]/SI``:

.. code-block:: text

   Found 4997 endpoints with hold violations.
   final |  2 |  9346 |  0 | +7.4% | -6.027 | -37.997 | u_register_file.rx_config[0][14]$_DFFE_PP_/D
   Max buffer count reached: hold repair stopped after inserting 9346 buffers

The storage flip-flops sit behind their entries' clock gates, whose branches
arrive 23 to 126 ps after the free leaves of the same tree
(``cts/gated_levels.txt``). Chains stitched by location alone ran from free
flip-flops into gated ones and back, so each such link needed hold buffers.
The stitch now keeps the flip-flops of one gated branch together in each
chain. The next build had 994 hold buffers (87 um2, 1.1%).

Global routing
--------------

The first global route left two M6 edges over the capacity reduced by the
layer adjustment, near the north edge of lanes 0 and 1, where the grid's via
stacks from M5 to M8 already take M6 tracks:

.. code-block:: text

   Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   M6   516921   136870   26.48%   1 / 0 / 2

M6 now keeps all its tracks; M2 to M4 keep a reserve of a quarter and M5 and M7
of a tenth. Global routing then ended with no overflow, and detailed routing
with no violation.

First partial sign-off
----------------------

A partial sign-off run (placement, grid, macros, routing, timing) on that
layout found 47 input ports that met logic with no buffer, and five hold
misses in shift mode from ``scan_in`` to the first flip-flop of a chain (worst
-44 ps at SS). The functional constraints leave the scan inputs untimed, so
the flow's hold repair never saw them. The flow now buffers every input port
after placement and times the scan inputs for hold, from their minimum delay,
before each hold repair. The next partial run passed slack in both modes at
every corner and electrical.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - After the fixes
   * - hold buffers, share of cell area
     - 9,346, 9.5%
     - 994, 1.1%
   * - global-route overflow (edges)
     - 2
     - 0
   * - routing violations
     - not routed
     - 0
   * - setup WNS clk_otn at SS after routing (ps)
     - not routed
     - +111.7
   * - hold WNS at FF after routing (ps)
     - not routed
     - +6.8 (clk_otn)
   * - ports without a buffer
     - 47
     - 0
   * - shift-mode hold misses
     - 5
     - 0
