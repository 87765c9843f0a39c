=========================
Davangere-MAP integration
=========================

Davangere-MAP is delivered as a routed macro, ``davangere_map``, for the
fronthaul transport chip. The chip places three instances between the SerDes
quads on their north edge and the ODU4 multiplexer on their south edge. Each
instance maps four CPRI option 7 clients into ODU4 slots, and is programmed
through a register port on its west edge. The function, ports and registers
are specified in *Davangere-MAP specification* and *Davangere-MAP interface*.
This guide tells you what you need to place, clock, power, time and test the
macro in the chip, and how to read the views that come with it.

This guide serves release 2.3, the compact derivative of release 1.2 for a
chip whose mapper strip is shorter, with four faults of release 2.0's RTL
mended (section Release 2.1: control law and start-up repairs), the refill
after a raised count mended (section Release 2.2: refill after a raised
count) and the refill level held within the buffer (section Release 2.3:
refill level within the buffer). Release 2.3 keeps release 2.0's outline,
pins, macros, bumps, constraints, port budgets and register map, so it is a
drop-in for releases 2.0 to 2.2. Against release 1.2 it
has a smaller outline, new pin positions, new bumps and 38 islands of spare
cells, so it is not a drop-in for release 1.2. If you integrate release 1.2
in the first chip, read its figures in section Release 1.2 layout and in the
release 1.2 columns of the tables, and use release 1.2's own views.

Figures of this layout
======================

The figures that change with the layout are collected in the table below,
each with the run that made it, so that you can replace them together when
the next layout is released. The table gives release 2.3's layout, the
layout that ``make`` builds at commit c67bea6 and later (final DEF SHA-256
27dd800c50bc...). The sign-off figures and the views' figures come from the
clean ``make signoff`` of commit d2bc29e under the release bars (the layout's
sign-off and the release 2.3 views run), and the others from the project's
own checks on the same layout. A row marked
release 2.0 was not measured again, and the sections below give release
2.0's layout where they are not marked otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Value
     - Run
   * - die outline
     - 257.796 x 70.200 um (18,097.3 um2)
     - release 2.0 views run (abstract)
   * - core and utilization
     - 253.476 x 63.450 um at (2.160, 3.510), 68.5% utilization
     - the layout's sign-off
   * - placed cells, taps and macros (fill and decap left out)
     - 50,351 (46,972 cells with the 608 spare cells, 3,371 taps, 8 macros)
     - final DEF
   * - instances in either netlist (with fill, decap and taps)
     - 92,468 (release 2.0)
     - release 2.0 views run (netlist check)
   * - spare cells
     - 38 islands of 16 cells, 608 cells, 79.8 um2
     - spare-cell stage of the layout
   * - worst setup slack, both modes, every corner
     - +67.2 ps (func, SS); shift +343.5 ps
     - the layout's sign-off
   * - worst hold slack
     - +9.2 ps (FF)
     - the layout's sign-off
   * - mean clk_otn arrival at the registers, SS / TT / FF
     - 199.6 / 149.2 / 121.6 ps
     - release 2.3 views run (ideal edge at the pin)
   * - mean clk_rx0 to clk_rx3 arrival, SS / TT / FF
     - 139.1 to 143.2 / 103.6 to 106.3 / 83.4 to 85.4 ps
     - release 2.3 views run (ideal edge at the pin)
   * - mean clk_cfg arrival, SS / TT / FF
     - 86.9 / 65.3 / 53.6 ps
     - release 2.3 views run (ideal edge at the pin)
   * - clk_otn insertion, least and largest, at SS
     - 176.8 to 269.3 ps (with the BUFx4 driver and the 5% derate)
     - ``make check-clock-tree`` on the layout
   * - clk_otn port registers off the mean arrival
     - port skew 25.6 ps (SS); the sign-off's clocks check passed
     - the layout's sign-off
   * - south port slack, setup at SS / hold at FF
     - inputs +259.0 / +27.1 ps, outputs +290.6 / +20.4 ps (release 2.0)
     - release 2.0 views run (functional constraints)
   * - static drop, worst rail
     - 0.77% of the supply (5.4 mV), worst rail
     - the layout's sign-off
   * - power on the workload, one instance
     - 31.26 mW, 22.38 mW of it in the eight macros (estimate)
     - the layout's sign-off
   * - power on the workload, three instances
     - 93.8 mW (estimate)
     - the layout's sign-off
   * - timing models against the flat block, each at its own corner
     - 504 port checks a model; most optimistic +0.12 (ss), +0.05 (tt),
       +0.13 ps (ff); most pessimistic -0.55, -0.27, -0.19 ps
     - release 2.3 views run (Liberty check)
   * - scan chains
     - 10, of 1,667, 1,084, 147 and 582 flip-flops; no spare flip-flop on
       a chain
     - scan stitch of the layout
   * - bumps
     - 26 (13 VDD, 13 VSS), 57 supply pin rectangles
     - release 2.0 views run (abstract)
   * - hold buffers, clk_otn skew beyond the offsets
     - 0.93% of the standard-cell area; 53.3 ps (SS), 51.1 ps (FF)
     - ``make check-hold-buffers``, ``make check-clock-tree`` on the layout
   * - DRC
     - no rule beyond a stock block's in 205 of the die's 208 windows of
       9.915 x 8.775 um; windows (2,7), (21,3) and (25,7) drawn by no seed
     - the layout's sign-off's draw and the 19 seeds of ``DRC_SEEDS``
       (``make drc-windows``)

Release 2.3's clean ``make signoff`` under the release bars passed at commit
d2bc29e (section Release 2.3: refill level within the buffer); the README's
Status says what is closed and what is open. On the same layout the
clock-tree check passed, the clock-slew check passed in both modes at SS and
FF (worst 70.7 ps against 80 ps), and the views' read-back checks passed and
each failed on its bad input. Section Release notes says how each release
was signed off, and the open items are listed in the README.

Release 1.2 layout
------------------

Release 1.2 keeps its own outline, pins, bumps and views. Its figures are
those of the run record *Release 1.2 layout* and of ``make views`` at commit
250eb6e on that layout (the model run, run record *Hold of cfg_addr[4] in the
slow timing model*). Its insertion delays and port slacks are in the release
1.2 columns of sections Insertion delay and Port budgets. Its scan chains
have the lengths of release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Figure
     - Release 1.2
     - Run
   * - die outline
     - 286.308 x 76.680 um (21,954.1 um2), core 281.988 x 70.470 um at
       (2.160, 2.970)
     - its views run (abstract)
   * - west pins (M4)
     - y = 3.900 to 72.636, pitch 0.576 or 0.624, with wider gaps between
       some groups
     - its final DEF
   * - south pins (M5)
     - x = 127.644 to 166.812, ``clk_otn`` at 147.228, pitch 0.384
     - its final DEF
   * - north pins (M5)
     - lane 0 at x = 11.052 to 23.916, lane 1 at 79.548 to 92.364, lane 2 at
       147.996 to 160.860, lane 3 at 216.492 to 229.308, pitch 0.576 or
       0.624
     - its final DEF
   * - placed cells, taps and macros (fill and decap left out)
     - 48,635
     - its final DEF
   * - instances in either netlist
     - 110,676
     - its views run (netlist check)
   * - worst setup and hold slack
     - +99.0 ps (func, SS), +9.9 ps (FF)
     - its sign-off
   * - clk_otn insertion, least and largest, at SS
     - 182.7 to 264.4 ps
     - ``make check-clock-tree``
   * - clk_otn port registers off the mean arrival
     - 0 of 101 beyond 5% of the period, port skew 25.1 ps (SS)
     - its sign-off
   * - static drop, worst rail
     - 0.76% of the supply (VSS), 0.73% (VDD)
     - its sign-off
   * - power on the workload, one and three instances
     - 31.15 mW (22.38 mW in the macros) and 93.4 mW (estimate)
     - its sign-off
   * - slow timing model against the flat block
     - 504 port checks, +0.39 ps most optimistic, -0.75 ps most pessimistic
     - model run (Liberty check)
   * - bumps
     - 27 (13 VDD, 14 VSS), 62 supply pin rectangles, in rows at y = 61.44
       and 43.44 (macros), 62.44 and 42.44 (register file) and 17.205
       (south)
     - its views run (abstract)
   * - DRC
     - no rule beyond a stock block's in any of the 232 windows of 10 um
     - its sign-off's draw and the 19 seeds of ``DRC_SEEDS``

*Davangere-MAP pin positions* gives every pin's position in release 1.2 beside
its position in release 2.0.

Outline and pins
================

The die of release 2.0 is 257.796 x 70.200 um (18,097.3 um2), with its core of
253.476 x 63.450 um at (2.160, 3.510). Release 1.2's die is 286.308 x
76.680 um (21,954.1 um2).

Signal pins are on the edges, on M4 (west) and M5 (north and south), each a
0.024 um wide rectangle reaching 0.192 um into the outline. Every pin is on
the same edge, on the same layer and in the same order along its edge as in
release 1.2, but at a new position. *Davangere-MAP pin positions* lists every
pin with its layer and centre in both releases. It is generated from the final
DEF by ``make pin-table``, which fails unless the ports, edges and order are
release 1.2's. Positions are pin centres in um from the lower left corner of
the die. Pins are listed in order along each edge, from south to north on the
west edge and from west to east on the others. The table below sums them up
by edge, measured from the release 2.0 final DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 8 32 22 28

   * - Edge
     - Layer
     - Pins, in order
     - Span
     - Pitch
   * - west
     - M4
     - ``scan_out[9]`` to ``[0]``, ``scan_in[9]`` to ``[0]``, ``scan_en``,
       ``test_mode``, ``cfg_rdata[0]`` to ``[31]``, ``cfg_ack``,
       ``rst_cfg_n``, ``clk_cfg``, ``cfg_write``, ``cfg_req``,
       ``cfg_wdata[0]`` to ``[31]``, ``cfg_addr[0]`` to ``[15]``
     - y = 4.380 to 66.204
     - 0.768 (0.720 twice) from ``scan_out[9]`` to ``test_mode``, 1.632 to
       ``cfg_rdata[0]``, then 0.528 or 0.480
   * - south
     - M5
     - ``otn_data[95]`` to ``[48]``, ``rst_otn_n``, ``otn_frame``,
       ``otn_grant``, ``clk_otn``, ``otn_valid``, ``otn_lane[1]``,
       ``otn_lane[0]``, ``otn_data[47]`` to ``[0]``
     - x = 113.484 to 152.652, ``clk_otn`` at 133.068
     - 0.384
   * - north, lane N
     - M5
     - ``rxN_data[0]`` to ``[9]``, ``clk_rxN``, ``rst_rxN_n``,
       ``rxN_los``, ``rxN_data[10]`` to ``[19]``
     - lane 0 at x = 11.196 to 20.652, lane 1 at 72.492 to 81.900, lane 2
       at 133.788 to 143.196, lane 3 at 195.084 to 204.492
     - 0.432 or 0.384

The south pins sit at the centre of the lane span, under the shared calendar
and port registers, with the halves of ``otn_data`` on either side of the
clock. Route the ODU4 bus to the south edge of each instance straight from
the multiplexer. The north pins of lane N sit over that lane's column, beside
its west macro, so that each SerDes quad feeds its own lane. Your routes to
the quads, the multiplexer and the register port must be drawn again for
release 2.0, since every pin has moved.

Signals use M1 to M7 inside the block, and the abstract blocks M1 to M9 over
the whole outline. M8 and M9 carry the block's supply mesh, so nothing of the
chip's may be routed over the macro.

Clocks
======

Every clock enters at its own pin and has its own tree inside the block. The
clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Functional period
     - Shift period
     - Source in the chip
   * - ``clk_otn``
     - 916 ps (1,091.6 MHz)
     - 10 ns
     - the ODU4 multiplexer's clock, shared with it
   * - ``clk_rx0`` to ``clk_rx3``
     - 2,034 ps (491.52 MHz)
     - 10 ns
     - each from its SerDes quad's recovered clock
   * - ``clk_cfg``
     - 10 ns (100 MHz)
     - 10 ns
     - the board controller's clock

Insertion delay
---------------

Every port budget counts from the mean clock arrival at the block's registers.
The chip's tree must therefore match that arrival, not the arrival at the
block's clock pin. The table gives the mean from the pin, with an ideal edge
at the pin, as the timing models see it: release 2.0's from the release 2.0
views run, release 1.2's from the model run on its layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Release 1.2, SS / TT / FF (ps)
   * - ``clk_otn``
     - 193.9
     - 144.9
     - 117.8
     - 201.7 / 151.8 / 124.5
   * - ``clk_rx0``
     - 146.2
     - 108.2
     - 86.7
     - 140.8 / 105.4 / 85.4
   * - ``clk_rx1``
     - 150.7
     - 111.4
     - 89.2
     - 147.2 / 108.8 / 87.2
   * - ``clk_rx2``
     - 141.9
     - 105.9
     - 85.5
     - 140.7 / 105.0 / 84.7
   * - ``clk_rx3``
     - 137.0
     - 101.6
     - 81.7
     - 134.3 / 100.1 / 81.0
   * - ``clk_cfg``
     - 81.2
     - 61.0
     - 49.7
     - 95.5 / 71.5 / 58.4

The chip's buffer that drives the pin adds its own delay, and its slew
lengthens the block's first stages. The clock-tree check, which times the
block with the BUFx4_ASAP7_75t_R that the constraints assume and with the 5%
late derate, reads a clk_otn insertion of 175.8 to 262.9 ps at SS on the
release 2.0 layout (182.7 to 264.4 ps on release 1.2's). The slow model has
neither, so it gives less. Each timing model carries the insertion of every
clock as its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which a
tree builder can read to balance the macro's clock pin.

clk_otn and the ODU4 multiplexer
--------------------------------

The south budgets (input delay 460 ps, output delay 410 ps) assume that the
block's port registers and the multiplexer's registers are clocked by the same
edge at the same time. Deliver ``clk_otn`` to each instance's pin earlier than
to the multiplexer's registers by the block's mean insertion, 193.9 ps at SS
and 117.8 ps at FF without your driver (release 1.2: 201.7 and 124.5 ps).
Give the three instances the same arrival, because each talks to the same
multiplexer.

The block holds every clk_otn port register within 5% of the period of its
mean arrival, so the balance is set by the mean and not by the register. The
insertion falls by 76.1 ps from SS to FF. A chip tree built of buffers that
track the block's keeps the balance over the corners. Any error in it moves
the block's edge against the multiplexer's, and the slack on either side of
the port absorbs it. On the block's side the south ports keep +27.1 ps of hold
at FF on the inputs and +20.4 ps on the outputs, and +259.0 ps and +290.6 ps
of setup at SS. Hold at FF is therefore the bound. Keep the balance error
well inside 20 ps at the fast corner, less what the multiplexer's own hold
needs. Release 1.2 keeps +26.2 ps and +30.7 ps of hold there, so its bound is
26 ps.

The north and west ports follow the same rule with their own clocks. Their
budgets leave more room (810 ps on the receive inputs, 5 ns on the register
port).

Resets
======

Every reset pin is asynchronous and active low, and is synchronized inside
the block into every domain that needs it. Drive each from your reset
controller without a timing relation to any clock. The timing models carry
setup and hold arcs on the reset pins, which the model writer derived from
the block's 0.9 ns bound between each pin and its first synchronizer stage.
They are not timing requirements. Time the reset pins as asynchronous at the
chip level.

Each pin must stay low for at least 200 ns while every clock runs, and for
200 ns after a stopped clock has returned (*Davangere-MAP specification*,
section Minimum reset length). The longest flush inside needs 42 ns, so the
minimum leaves more than four times that.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Minimum low
     - What it does alone
   * - ``rst_otn_n``
     - 200 ns
     - Resets the clk_otn logic of all four lanes and the shared calendar.
       The lane buffers and FIFOs are emptied, the outputs drive zero and
       grants and frame pulses are ignored. After the release each lane sends
       stuff words until its first frame pulse. The receive fronts keep their
       lock.
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - 200 ns
     - Resets the receive logic of one lane, which hunts again. Its FIFO is
       emptied, and its data slots carry replacement blocks until the buffer
       has refilled to its refill level, the depth in a frame on the
       nominal count. The other lanes and the output are not
       affected.
   * - ``rst_cfg_n``
     - 200 ns
     - Returns the register file to its defaults and clears ALARM. The lanes'
       configuration returns to the defaults too, so you must program them
       again. The register port acknowledges nothing while it is low.

The details, and what each domain sees of the others' resets, are in
*Davangere-MAP specification*, section What each reset does alone, and
*Davangere-MAP interface*, section Resets at the ports.

Port budgets
============

Budgets count from the mean arrival of the port's clock at the block's
registers. Every input is assumed driven by a BUFx4_ASAP7_75t_R and every
output loaded with 5 fF. Every output comes straight from a flip-flop, and the
receive and south inputs are registered at the port, so the block's share of
those paths is the port wire and its input buffering.

The slack in the table is the block's own margin against its budget, taken
by the release 2.0 views run with the handed constraints and the extracted
parasitics of each corner. Each figure is the worst of SS, TT and FF. Setup is
always worst at SS, and hold at FF except on the receive inputs of lane 3,
where the three corners lie within 1 ps of each other. The last column gives
release 1.2's slacks, from its views run, in the same way.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 16 14 16 18

   * - Ports
     - Clock
     - Mode
     - Budget (max / min)
     - Setup slack (SS)
     - Hold slack (corner)
     - Release 1.2, setup / hold
   * - ``rxN_data``, ``rxN_los``
     - ``clk_rxN``
     - func
     - input 810 / 50 ps
     - +1,043.1 ps (lane 1)
     - +34.3 ps (lane 3, TT)
     - +1,063.7 ps (lane 3) / +35.1 ps (lane 2, TT)
   * - ``otn_frame``, ``otn_grant``
     - ``clk_otn``
     - func
     - input 460 / 0 ps
     - +259.0 ps
     - +27.1 ps (FF)
     - +261.0 / +26.2 ps (FF)
   * - ``otn_data``, ``otn_lane``, ``otn_valid``
     - ``clk_otn``
     - func
     - output 410 / 0 ps
     - +290.6 ps
     - +20.4 ps (FF)
     - +247.6 / +30.7 ps (FF)
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - func
     - input 5 / 0 ns
     - +3,589.2 ps
     - +12.9 ps (FF)
     - +3,607.9 / +17.4 ps (FF)
   * - ``cfg_rdata``, ``cfg_ack``
     - ``clk_cfg``
     - func
     - output 5 / 0 ns
     - +4,534.4 ps
     - +36.6 ps (FF)
     - +4,524.0 / +37.6 ps (FF)
   * - ``scan_in``
     - chain's clock
     - shift
     - input 3 / 0 ns
     - +6,410.4 ps
     - +19.9 ps (FF)
     - +6,447.0 / +13.6 ps (FF)
   * - ``scan_out``
     - chain's clock
     - shift
     - output 3 / 0 ns
     - +6,345.0 ps
     - +55.3 ps (FF)
     - +6,316.6 / +58.5 ps (FF)

In functional mode ``scan_en`` and ``test_mode`` are held at 0, the scan
ports are not timed, and ``cfg_wdata[31:16]`` is read by nothing. In shift
mode both are held at 1 and only the scan ports are timed. The reset pins
have no port budget in either mode.

The handed constraints state each budget as a number against a named
register clock pin (``-reference_pin``). The constraints of the block compute
the mean arrival of each clock over its registers at SS, TT and FF, and name
the register whose arrival stays nearest that mean at all three. Written out
with that register, the constraints hold no procedure and no path of the
build machine, and they state the same budgets as the block's own
constraints. The port slacks above were taken with them.

Scan
====

Ten chains are stitched, each in one clock domain, so that none needs a
lockup latch. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
     - Contents
   * - 0 to 3
     - ``clk_rx0`` to ``clk_rx3``
     - 1,666 each
     - receive front, transcoder, FIFO write side and storage of lane n
   * - 4 to 7
     - ``clk_otn``
     - 1,103 each
     - clk_otn logic of lanes 0 to 3
   * - 8
     - ``clk_otn``
     - 147
     - calendar, port registers and shared synchronizers
   * - 9
     - ``clk_cfg``
     - 582
     - register file

To shift, hold ``test_mode`` and ``scan_en`` at 1 and run every clock at up to
100 MHz from its own pin. ``test_mode`` holds every synchronized reset
released and opens the 64 FIFO entry gates, and ``scan_en`` opens the other
register and SRAM gates, so every gate but the spare ones is open in shift.
The scan ports have
3 ns each way against the mean arrival of their chain's clock. A full load of
the longest chains takes 1,666 cycles, 16.66 us at 100 MHz. ASAP7's scan
flip-flop has only an inverted output, so data inverts at every stage of a
chain. The chain lengths are those of the scan stitch of the release 2.0
layout, and release 1.2's chains have the same lengths. The 76 spare
flip-flops of release 2.0 are on no chain. The chains are stitched by
placement, so the order of the flip-flops differs from release 1.2's:
generate the test patterns from release 2.0's netlist and its chain list
(``scan_chains.txt`` of the scan stitch), not from release 1.2's.

Each scan output passes through an AND gate with ``test_mode`` and a buffer
at its pin, so in functional mode every ``scan_out`` is held low, as the RTL
ties it. In test mode a scan output shows the last flip-flop of its chain,
which may hold no reset value until the chain has been loaded once.

Spare cells
===========

Release 2.0 carries 38 islands of spare cells, so that a later fix can change
only metal (*Davangere-MAP specification*, section Spare cells). Release 1.2
has none. Each island holds 16 LVT cells in two rows: two TIELOx1 tie cells,
two INVx2, two BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an
XOR2x1, two SDFHx1 scan flip-flops and an ICGx1 clock gate. The 608 cells take
79.8 um2. Every input but the clock pins is tied low and every output is left
open, so the spare clock gates stay closed in every mode. The clock pins of
the spare flip-flops and clock gates hang on their island's clock tree, so
they load the trees and are counted in every clock, timing and power figure
of this guide. Their instance names begin with ``spare_``.

*Davangere-MAP spare cells* lists every island with its position, cells and
clock. It is generated from the final layout by ``make spare-table``. The
table below sums it up by region, from the spare-cell stage of the release
2.0 layout. Positions are the lower left corner of the island in um from the
lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 26 26 28 20

   * - Region
     - Islands
     - Position
     - Clock
   * - register file column
     - 3
     - x = 4.374, y = 13.770, 35.100 and 56.160
     - ``clk_cfg``
   * - each lane's north band
     - 3: the strip west of the macros, the channel, the strip east of them
     - y = 45.630
     - ``clk_rxN`` in the strips, ``clk_otn`` in the channel
   * - each lane's south band
     - 5, across the column
     - y = 13.770
     - ``clk_otn``
   * - shared region
     - 3
     - x = 122.958 to 137.808, y = 7.290
     - ``clk_otn``

In all, 27 islands are on ``clk_otn``, two on each ``clk_rxN`` and three on
``clk_cfg``. A fix that uses spares rewires them in metal and keeps the
outline, the pins, the bumps and the place of every cell.

Power
=====

Supply pins and bumps
---------------------

The block has one supply, VDD, and its ground, VSS. Its mesh runs on M8
(horizontal) and M9 (vertical), with M9 straps 1.6 um wide every 4 um,
alternating between the nets. In release 2.0 the supply enters through 26
bumps with 16 um pads, 13 on VDD and 13 on VSS, and the abstract's supply pins
are the M9 straps of each pad's net under the pad, 57 rectangles in all.
Release 1.2 has 27 bumps (13 on VDD, 14 on VSS) and 62 such rectangles in its
own abstract. Connect your bumps there and nowhere else. Each row is given by
the y of its pad centres, and each pad by the x of the M9 straps under it, in
um from the lower left corner of the die. Release 2.0's pads are those of its
bump map, every feed point of which the release 2.0 views run found on the
abstract's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Row (y in release 2.0; in release 1.2)
     - Net
     - Release 2.0 pads, by the x of the M9 straps that they cover
     - Release 1.2 pads
   * - macro row, upper (54.96; 61.44)
     - VDD
     - 23.16 to 31.16, 87.16 to 95.16, 143.16 to 151.16, 207.16 to 215.16
     - 23.16 to 39.16, 95.16 to 103.16, 159.16 to 175.16, 231.16 to 239.16
   * - macro row, upper (54.96; 61.44)
     - VSS
     - 51.16 to 59.16, 115.16 to 123.16, 171.16 to 179.16, 235.16 to 243.16
     - 51.16 to 59.16, 123.16 to 131.16, 187.16 to 203.16, 259.16 to 267.16
   * - macro row, lower (36.96; 43.44)
     - VDD
     - 47.16 to 63.16, 111.16 to 119.16, 175.16 to 183.16, 231.16 to 247.16
     - 55.16 to 63.16, 119.16 to 135.16, 191.16 to 199.16, 255.16 to 271.16
   * - macro row, lower (36.96; 43.44)
     - VSS
     - 19.16 to 35.16, 83.16 to 91.16, 147.16 to 155.16, 203.16 to 219.16
     - 27.16 to 35.16, 91.16 to 107.16, 163.16 to 171.16, 235.16 to 243.16
   * - register file, upper (55.96; 62.44)
     - VSS
     - 3.16 to 11.16
     - 3.16 to 11.16
   * - register file, lower (35.96; 42.44)
     - VDD
     - 7.16 to 15.16
     - 7.16 to 15.16
   * - south row (14.235; 17.205)
     - VDD
     - 47.16 to 55.16, 111.16 to 119.16, 175.16 to 183.16, 231.16 to 247.16
     - 47.16 to 55.16, 103.16 to 119.16, 167.16 to 183.16, 231.16 to 239.16
   * - south row (14.235; 17.205)
     - VSS
     - 11.16 to 19.16, 75.16 to 83.16, 139.16 to 147.16, 203.16 to 211.16
     - 11.16 to 19.16, 75.16 to 83.16, 139.16 to 147.16, 203.16 to 211.16,
       267.16 to 275.16

The macro rows put a VDD and a VSS bump over each SRAM macro, where the power
density is highest. Every two pads keep at least 2 um between their edges. In
release 2.0 the register file's two pads are centred at x = 9.469 um, 18 um
west of lane 0's west pads (27.469 um), and the pads over each macro are
centred on the macro. The sign-off's drop analysis feeds each pad at five
points 3 um apart on every strap under it, which is where your bump's current
is taken to enter.

Static drop
-----------

The block drops 0.77% of the supply on its worst rail (VSS) and 0.73% on VDD,
from its bumps to its cells, at the workload's power (5.4 mV at the typical
corner's 0.70 V), both at lane 1's west macro (the release 2.0 layout's
sign-off). Release 1.2 drops 0.76% and 0.73%. The specification allows 2%. The
drops of the levels add, because the drop from the chip's supply to the
block's bumps comes on top of the block's own. Taking the sign-off's default
bar of 5% of the supply as the chip's budget, the block takes 15% of it and
leaves 4.23% (29.6 mV at 0.70 V) for the package, the bumps and the chip's
distribution. Replace the 5% by your chip's own budget.

Workload power
--------------

One instance of release 2.0 draws 31.20 mW on the testbench's workload,
22.37 mW of it in the eight lane-buffer macros, and the three instances draw
93.6 mW (the release 2.0 layout's sign-off). The spare cells' clock pins are
included. Release 1.2 draws 31.15 mW (93.4 mW for three), and release 1.1
drew 54.71 mW (164.1 mW for three); section Release 1.2: power recovery gives
both by part. The figure comes from the sign-off's power check, which runs the
workload on the final netlist with clk_otn at 916 ps, at the typical corner
and with extracted parasitics. It rests on the macros' Liberty power, which is
a typical-only view, and on the specification's 2 mW for each macro, so it is
an estimate, and so is the drop that it drives. The plan had estimated about
30 mW.

Estimates on the SRAM's typical view
====================================

fakeram7_256x34 has a typical Liberty view only. The block's constraints
derate it by 10% early and late in place of slow and fast views. These
figures rest on that view and are estimates:

- the slack of the lane buffer's SRAM paths at SS and FF,
- the SRAM clock offsets, -57.0 to -60.8 ps at SS around the scheduled
  -60 ps (``make check-clock-tree`` on the release 2.0 layout),
- the workload power and the macros' 22.37 mW in it,
- the static drop, which follows the power.

The worst setup path of the release 2.0 layout's sign-off lies in a lane's
GMP mapper, not on a macro. The slow model's clk_otn minimum period is
848.9 ps, 67.1 ps less than the period (release 2.0 views run).

The macro also has no layout of its own in the kit. The GDS holds its LEF
abstract in its place, so a chip-level DRC and LVS see the macro as that
abstract.

Views
=====

``make THREADS=4 views`` writes the views into ``build/davangere_map/views/``
from the final database and reads each one back. Run ``make final`` first
after a change of the layout, because the views never start the layout
stages. At commit 08702a1, whose ``make final`` builds release 2.0's layout,
they are release 2.0's views, under the same file names as release 1.2's.
Nothing in the folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``davangere_map.gds``
     - the merged layout with fill cells that the sign-off reads, a copy of
       the final GDS
   * - ``davangere_map.lef``
     - abstract: outline, signal pins, supply pins at the bump pads and
       obstructions on M1 to M9 over the whole outline
   * - ``davangere_map_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the functional mode, one cell ``davangere_map``
   * - ``davangere_map_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics at each corner
   * - ``davangere_map_func.sdc``, ``_shift.sdc``
     - constraints of each mode, standalone
   * - ``davangere_map.v``, ``davangere_map_pg.v``
     - final netlist without and with the supply connections, fill, decap
       and taps included

Reading the timing models
-------------------------

Each model was written in a session with its corner alone, from the routed
block and that corner's parasitics, under the functional constraints without
their driving cell. The session times each input of a gate on its own, as the
sign-off does. Read the model of the corner that you time, and note the
following when you do.

- The delay arcs of the models are written without on-chip variation. Set
  your cell delay derates on the macro's instances as on any cell. The setup
  and hold arcs are checks, which a cell delay derate leaves alone. The
  Liberty check applies the block's own 5% and then agrees with the flat
  block. Without them the slow model reads up to 17.54 ps optimistic
  (``otn_data[51]`` setup, release 2.0 views run).
- There are no arcs for ``scan_en`` and ``test_mode`` (held at 0), for
  ``scan_in`` (not timed in functional mode) and for ``cfg_wdata[31:16]``
  (read by nothing).
- ``scan_out`` is held low in functional mode and has no arcs.
- The reset pins have setup and hold arcs that come from the block's internal
  bound, as section Resets explains.
- The clock pins carry their insertion (``min_clock_tree_path`` and
  ``max_clock_tree_path``), minimum period and minimum pulse width. The
  Liberty check times the clocks propagated, as the block was timed.

Parasitics and constraints
--------------------------

ASAP7 has one set of extraction rules, so the three SPEF files are extracted
with the same rules, one run a corner. They agree but for a few hundred of
their 2.1 million lines, where the extraction varies from run to run (in
the release 2.0 views run, 390 lines of the TT file and 420 of the FF file
differ from the SS file). In the
first views run, on an earlier layout, the largest such difference was
0.67 ohm on one resistor of 25 ohm; it was not measured again. They are given
per corner so that your scripts read one a corner. The constraint files name
ports, clocks, library cells and the block's own instances and pins, and
nothing else.
Their driving cell names no library, so that they read at any corner.

Read-back checks
----------------

Each view is read back in the tool that you would use, and each check was seen
to fail on a bad input (``make fault-views``). These are the results of the
release 2.0 views run, in which every check passed and failed on its bad
input.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - What it compares
     - Result
   * - Liberty (OpenSTA)
     - Every port's worst setup and hold slack through each of the slow,
       typical and fast models, against the flat routed block timed with
       that corner's own cell libraries and that corner's own parasitics,
       within +1.0 ps optimistic and -15.0 ps pessimistic at every corner.
       Also each corner's arcs, clock pins and nominal voltage, and that
       every clock-to-output arc gets faster from SS to TT to FF.
     - In the release 2.3 views run, 504 port checks a model, within +0.12
       and -0.55 ps (ss), +0.05 and -0.27 ps (tt), +0.13 and -0.19 ps (ff).
       264 clock-to-output arcs in order. The six reset pins are not
       compared at any corner. The bad inputs of a fast model 19 ps
       optimistic on ``otn_valid`` hold and 20 ps on ``otn_frame`` hold, a
       typical model 21 ps optimistic on setup, and fast parasitics missing
       or cut short each fail.
   * - Layout (KLayout)
     - The abstract's outline, signal pins and layers against the DEF, its
       supply pins against the bump map's feed points, and its M1 to M7
       obstructions. The GDS's top cell, extent and pin labels and shapes
       against the DEF.
     - 302 signal pins, 304 GDS pin labels and the outline equal, 57 supply
       pin shapes over every feed point
   * - Constraints (OpenSTA)
     - Each mode's file read with the final netlist. Any warning, any command
       that is not a constraint and any path or variable fails.
     - both modes read clean, 6 clocks
   * - Netlists (OpenROAD)
     - Both netlists linked with the cells' LEF, their instance count against
       the DEF, and every supply pin on its own net.
     - 92,468 instances each, 184,936 supply pins on VDD and VSS
   * - Parasitics (OpenSTA)
     - Each corner's file read with the final netlist, without a warning, and
       every net with a load annotated.
     - all three clean; 847 outputs that drive nothing, the spare cells'
       open outputs among them, have no net

Release notes
=============

Release 1.0
-----------

Release 1.0 is commit 798ef89, the first release of the block. Built from a
clean checkout of that commit with ``make signoff``, under the sign-off's
release bars, it ended SIGNOFF PASS in both modes with the figures of its run
record, and the project's own checks and the views' read-back checks passed
in the same command (run record *Release 1.0 sign-off*).

What you should know before you use it:

- The sign-off's DRC judges a sample of the die. Six draws on this layout
  covered 154 of its 232 windows of 10 um, all clean; the other 78 were not
  checked. Run your chip's DRC over the whole macro.
- The SRAM macros are black boxes with a typical-only timing view, so the
  paths through them, the power and the static drop are estimates.
- Power on the workload is 54.67 mW an instance, against about 30 mW in the
  plan, most of it in the macros' Liberty power.
- One mutant of the register file's configuration handshake survives the
  testbench; its only effect at the ports stays within the 100 ns that
  *Davangere-MAP interface*, section Configuration, allows.

Since release 1.0
-----------------

The RTL, the flow and the layout are unchanged since release 1.0: the final
DEF of the clean runs after it is the same file. Two of the points above
have changed:

- The sign-off's DRC deck has now judged every one of the 232 windows of
  this layout: the default draw and 27 further seeds, all clean (run record
  *DRC windows of the whole die*). Your chip's DRC should still run over
  the whole macro, since the SRAM's layout is yours to merge.
- The testbench now checks the configuration send rule of *Davangere-MAP
  interface*, section Configuration, at the ports, and catches the mutant
  of the configuration handshake that survived at the release.

Release 1.1: lane alarms
------------------------

Release 1.1 is commit 2f9c35a. Built from a clean checkout of that commit,
``make signoff`` rebuilt release 1.0 and signed it off unchanged, applied
the ECO to its final database and signed the ECO off, each ending SIGNOFF
PASS with the figures of its run record, and the own checks and the views'
read-back checks of both layouts passed in the same command (run record
*Release 1.1 sign-off*). The ECO had passed the sign-off's release bars
before, on the same layout.

Release 1.1 adds ALARM[15:8] to the register map (*Davangere-MAP interface*,
section Lane alarms). Bit 8 + n is set by each lock loss of lane n that
RX_STATUS[15:8] counts, and bit 12 + n when lane n's clk_rx is found lost.
Both are cleared by writing 1, as ALARM[7:0] is, and a set bit reads 1
within 62 ns of its event. Your software can watch ALARM alone and read a
lane's RX_STATUS and OTN_STATUS through their handshakes only when a bit is
set. A read of ALARM that a release 1.0 build answers has 0 in bits 15:8, so
the same driver serves both releases, but it cannot tell them apart by a
register. Nothing else in the register map changes.

The change is an ECO on the routed database of release 1.0. The ports,
their pins and order, the outline, the supply pins and the place of every
cell of release 1.0 are unchanged, and the sign-off's frozen check holds the
ECO to that. The ECO adds 601 cells (52 flip-flops) in free sites and removes
186 cells of the old read logic of ``cfg_rdata[15:8]``. ``cfg_rdata`` still
comes straight from its flip-flops, and every port budget is met as before.
Setup at SS is +109.9 ps and hold at FF +9.8 ps in the
ECO's sign-off (run record *Release 1.1: the lane alarm ECO*). Take the
release 1.1 views from ``make eco-views`` at release 1.1's commit 2f9c35a
(``make release-1.1`` runs it there), which writes them from the ECO's
layout into ``build/davangere_map_eco/views/`` under the same names.

What you should know before you use release 1.1:

- The SRAM's typical-only view still makes the paths through the macros,
  the power and the static drop estimates.
- The sign-off's DRC draws hold every window that the ECO changed, all
  clean (run record *Release 1.1: the lane alarm ECO*). Your chip's DRC
  should still run over the whole macro.
- Events from 50 ns before ``rst_cfg_n`` falls until it rises can be
  missing from ALARM[15:8], and events just before the other resets as
  *Davangere-MAP interface*, section Lane alarms, states. They are still
  counted in RX_STATUS or shown in OTN_STATUS unless that reset clears
  them too.
- Power on the workload is 54.71 mW an instance, 0.04 mW above release 1.0.

Since release 1.1
-----------------

The RTL, the flow and both layouts are unchanged since release 1.1. The
testbench patch gained checks for the survivors of two other mutant draws
(*Davangere-MAP specification*, section Checks for other mutant draws), so
the twelve runs simulate 2,293 us instead of 1,593 us. Two survivors of
those draws remain, argued equivalent at the ports under the interface's
conditions.

Release 1.2: power recovery
---------------------------

Release 1.2 is commit 23d3a48. Built from a clean checkout of that commit,
``make signoff`` under the sign-off's release bars rebuilt the layout of
commit ccfaebc to the same final DEF and ended SIGNOFF PASS with the figures
of section Release 1.2 layout, and the own checks and the views' read-back
checks passed in the same command but the slow model's hold check on
``cfg_addr[4]`` (section Since release 1.2; run record *Release 1.2
layout*). Take its views from ``make views`` at that commit.

Release 1.2 has the function of release 1.1, cycle for cycle at every port
in RTL simulation, with clock gates on the eight lane buffer macros and on
3,607 flip-flops of the mapper, gearbox, lane buffer, configuration copies
and south port (*Davangere-MAP specification*, section Power). It is a new
layout from synthesis, in the same outline and with the same pins, so it
drops into the chip in place of release 1.1:

- the ports, their pins, pin order and layers, the outline and the supply
  pins are release 1.1's, and the sign-off's frozen check holds the layout
  to an extract of release 1.1's final DEF;
- the register map, its reset values and every bound of *Davangere-MAP
  interface* are unchanged, and the port budgets of the timing views are
  the same constraints;
- the timing views, abstract, netlists and parasitics are new, written from
  the release 1.2 layout by ``make views``, under the same names.

Power on the workload is 31.15 mW an instance and 93.4 mW for the
three instances, against 54.71 and 164.1 mW for release 1.1 (run records
*Power of release 1.1* and *Release 1.2 layout*).

.. list-table:: Power on the workload at TT, one instance
   :header-rows: 1

   * - Part
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - Macros, the specification's 2 mW each
     - 16.000
     - 16.000
   * - Macros, Liberty clock pin
     - 23.493
     - 5.305
   * - Macros, Liberty other pins and read data nets
     - 0.141
     - 0.047
   * - Macros, Liberty leakage
     - 1.031
     - 1.031
   * - Flip-flops and their output nets
     - 8.694
     - 4.420
   * - Clock gates and their gated nets
     - 0.016
     - 0.078
   * - Clock-tree buffers and their nets
     - 3.538
     - 2.394
   * - Other logic and its nets
     - 1.722
     - 1.805
   * - Standard-cell leakage
     - 0.071
     - 0.069
   * - Sum
     - 54.706
     - 31.149

Most of the saving is the macros' clock-pin energy in the kit's SRAM
Liberty view, which charges every clock edge whether the macro is enabled
or not. A compiled SRAM of your chip may gate its internal clock by its
enable already, and then saves less; treat the macro figures as estimates of
the model.

What you should know before you use release 1.2:

- The new gates take ``scan_en`` at their test enable, so they are open in
  scan shift and follow their enables in capture. The FIFO entry gates of
  release 1.0 keep ``test_mode``.
- Each lane's SRAM clock pins are driven by their own clock gate, and the
  -60 ps offset of the SRAM clocks is built in the tree above the gates.
- The SRAM offsets now sit between -53.9 and -62.5 ps at SS (release 1.1:
  -56.4 to -62.1 ps), clk_otn insertion is 182.7 to 264.4 ps at SS and its
  skew beyond the offsets 47.1 ps, against 163.3 to 232.4 and 21.6 ps.
  Balance the chip's clk_otn tree to the new views' latencies, not to release
  1.1's.
- Setup at SS is +99.0 ps and hold at FF +9.9 ps in the sign-off of the
  release 1.2 layout; the static drop is 0.76% of the supply (VSS).
- The slow timing model of the release commit reads the hold check of
  ``cfg_addr[4]`` 15.8 ps more pessimistic than the flat block, beyond the
  15 ps that the views' check allows; the model errs on the safe side.
  Section Since release 1.2 tells how to take models without it.
- The sign-off's DRC deck has judged every one of the 232 windows of the
  release 1.2 layout, over its default draw and 19 further seeds, all clean
  (run record *Release 1.2 layout*). Your chip's DRC should still run over
  the whole macro.

Since release 1.2
-----------------

The RTL and release 1.2's layout are unchanged since release 1.2. The timing
models are now written with each input of a gate timed on its own (section
Reading the timing models). In the slow model this changes 34 of the 144 hold
tables and 27 of the 144 setup tables, all on the register port, and the
minimum period of every clock: 19.3 to 21.6 ps less for ``clk_rx0`` to
``clk_rx3`` and under 0.3 ps less for ``clk_otn`` and ``clk_cfg``. The
clock-to-output arcs, pulse widths and clock tree delays are unchanged. Take
the views of release 1.2's layout from ``make views`` at commit 250eb6e on
that layout. On it every read-back check passes, and each check fails on its
bad input (run record *Hold of cfg_addr[4] in the slow timing model*).

The models written at the release commit read the register port up to
15.82 ps pessimistic. The hold check of ``cfg_addr[4]`` had 1.30 ps of slack
through the slow model and 17.12 ps in the flat block, so ``make views``
failed there. The session that wrote them timed the inputs of a gate that
carry one signal as switching together, and ``cfg_addr[4]`` reaches both
``C1`` and ``C2`` of one AO332x1 gate in the register file by two ways. In
that session the early delay from ``C1`` to the gate's output was 16.40 ps,
where the flat block has 32.02 ps, so the model's rising hold table read
-9.30 ps at the smallest slews where the flat block gives -26.02 ps. The
sign-off and the Liberty check time each input alone, so the model session
now does the same. The table reads -26.02 ps (rising) and -25.11 ps
(falling), and the hold check of ``cfg_addr[4]`` 17.11 ps through the model.
The same change took the other register port checks that had read 1.1 to
11.2 ps pessimistic, hold and setup, to within 0.75 ps of the flat block.
The check allows 15 ps of pessimism and 1 ps of optimism.

.. list-table::
   :header-rows: 1

   * - Slow model against the flat block
     - Release commit (23d3a48)
     - Model run (250eb6e)
   * - ``cfg_addr[4]`` hold, model / flat block
     - 1.30 / 17.12 ps
     - 17.11 / 17.12 ps
   * - most pessimistic port check
     - -15.82 ps (``cfg_addr[4]`` hold)
     - -0.75 ps (``otn_valid`` hold)
   * - most optimistic port check
     - +0.39 ps (``otn_data[6]`` setup)
     - +0.39 ps (``otn_data[6]`` setup)
   * - port checks beyond 1 ps pessimistic
     - 15 of 504
     - none
   * - ``make views``
     - fails on the Liberty check
     - every read-back check passes

A hold check that you time on ``cfg_addr`` through the models of the release
commit reads up to 16 ps less slack than the block has. Release 1.0's model
was at most 10.95 ps pessimistic.

Release 2.0: compact derivative
-------------------------------

Release 2.0 is release 1.2's function in a smaller outline, for a chip whose
mapper strip is shorter (*Davangere-MAP specification*, section Release 2.0:
compact derivative). Its layout is the one that ``make`` builds at commit
08702a1. The whole sign-off of that layout, not under the release bars, ended
``SIGNOFF PASS davangere_map: 30 passed; not applicable: antenna, levels,
faults, record`` with the figures of this guide. In it the final netlist was
proved equal to the RTL in functional mode (11,813 registers), the frozen
check found no change of the ports or of the pin order against release 1.2,
and the function checks on the RTL gave release 1.2's coverage (99.7% of
lines, 99.0% of branches) and mutant scores (27 of 30, 19 of 20). The
clock-tree and clock-slew checks passed on the same layout, and the release
2.0 views run wrote the views and passed every read-back check. Take release
2.0's views from ``make views`` on that layout.

Release 2.0 is commit a72719e. Built from a clean checkout of that commit,
``make signoff`` under the sign-off's release bars rebuilt the same final DEF
and ended ``SIGNOFF PASS davangere_map: 31 passed; not applicable: antenna,
levels, faults``, with the figures of this guide. The own checks, their bad
inputs and the views' read-back checks passed in the same command, which
ended with exit status 0 (run record *Release 2.0 layout*).

Release 2.0 keeps from release 1.2:

- the RTL, so that every port behaves cycle for cycle as in release 1.2, and
  the scan chains with their lengths;
- the ports, the edge and layer of each pin and the order of the pins along
  each edge;
- the constraints, the clocks, the modes and the port budgets, the register
  map with its reset values and every bound of *Davangere-MAP interface*, so
  the same software drives both releases.

It changes the following, so it is not a drop-in for release 1.2:

- the outline, 257.796 x 70.200 um (18,097.3 um2) against 286.308 x
  76.680 um (21,954.1 um2);
- the position of every pin (section Outline and pins, and *Davangere-MAP
  pin positions*);
- the bumps, 26 in new rows against 27 (section Supply pins and bumps);
- 38 islands of spare cells (section Spare cells);
- the timing views, the abstract, the netlists and the parasitics, written
  from the release 2.0 layout under the same names.

.. list-table:: Release 2.0 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - utilization, final
     - 54.4%
     - 67.5%
   * - worst setup slack (func, SS)
     - +99.0 ps
     - +75.1 ps
   * - worst hold slack (FF)
     - +9.9 ps
     - +9.9 ps
   * - mean clk_otn arrival at SS, ideal edge at the pin
     - 201.7 ps
     - 193.9 ps
   * - clk_otn insertion at SS, with the driver
     - 182.7 to 264.4 ps
     - 175.8 to 262.9 ps
   * - hold slack of the south outputs at FF
     - +30.7 ps
     - +20.4 ps
   * - static drop, worst rail
     - 0.76% (VSS)
     - 0.77% (VSS)
   * - power on the workload, one and three instances
     - 31.15 and 93.4 mW
     - 31.20 and 93.6 mW

What you should know before you use release 2.0:

- Balance the chip's clk_otn tree to release 2.0's views. The south outputs
  keep 20.4 ps of hold at FF against 30.7 ps in release 1.2, so the balance
  error must stay smaller (section clk_otn and the ODU4 multiplexer).
- Setup at SS has 75.1 ps to spare, 23.9 ps less than in release 1.2, on a
  path inside a lane's GMP mapper.
- The spare cells are tied off and unused, and their clock pins load the
  trees. A fix that uses them changes only metal, and names the spares that
  it consumes in the list of used spares that the block's own checks read
  (*Davangere-MAP specification*, section Spare cells).
- The SRAM's typical-only view still makes the paths through the macros, the
  power and the static drop estimates.
- Your chip's DRC should run over the whole macro, since the SRAM's layout is
  yours to merge.

Release 2.1: control law and start-up repairs
---------------------------------------------

Release 2.1 is release 2.0 with four faults of its RTL mended and laid out
again in release 2.0's outline (*Davangere-MAP specification*, section
Release 2.1: control law and start-up repairs). It keeps release 2.0's
ports, pins, macros, bumps, spare-cell plan, constraints, port budgets and
register map, so it is a drop-in for release 2.0, and the same software
drives both. It changes what the ports show in these cases:

- A lane whose buffer and FIFO filled, after grants stopped for (272 -
  depth) block periods or more, falls back to its depth as fast as P - 1
  allows and drops no more blocks, where release 2.0 could stay at the top
  of the buffer.
- A frame pulse closer than 33 cycles, or a frame of another slot count, no
  longer lowers the count for three frames; the content stays within the
  buffer.
- After ``rst_otn_n`` a lane holds its content at the configured depth
  until its first frame pulse, dropping the oldest blocks, where release
  2.0 filled the buffer and the FIFO and dropped blocks at the FIFO.
- The comma that the first search after ``rst_rxN_n`` finds is checked at
  negative disparity, so RX_ERRORS[31:16] counts a K28.5 of positive
  disparity there.
- OTN_EVENTS[31:24] no longer counts frames whose only mark is a full FIFO,
  and the count stays within 64 words of CM_NOMINAL but while it steps
  toward a new one.

Built from a clean checkout of commit a37413d, ``make signoff`` under the
sign-off's release bars rebuilt the layout (final DEF SHA-256
4ce9981b954e...) and ended ``SIGNOFF PASS davangere_map: 31 passed; not
applicable: antenna, levels, faults``, with the own checks, their bad inputs
and the views' read-back checks passing in the same command, which ended
with exit status 0 (run record *Release 2.1 layout*). The DRC draws hold 206
of the die's 208 windows.

Take release 2.1's views from ``make views`` on its layout: the timing
models, parasitics and netlists change with the layout, while the abstract's
outline, pins and supply pins equal release 2.0's. The views' Liberty check
now compares the typical and fast models with the flat block port by port,
as it did the slow model (section Read-back checks).

Release 2.2: refill after a raised count
----------------------------------------

Release 2.2 is release 2.1 with the refill after a raised count mended and
laid out again in release 2.0's outline (*Davangere-MAP specification*,
section Release 2.2: refill after a raised count). It keeps release 2.0's
ports, pins, macros, bumps, spare-cell plan, constraints, port budgets and
register map, so it is a drop-in for releases 2.0 and 2.1, and the same
software drives them. It changes what the ports show only in frames with
refill, a cause or a reset:

- A lane that loses its signal, or underruns, while its count lies above
  the nominal count sends replacement blocks until its content reaches the
  refill level, the depth plus 1.5 blocks for each word of that excess, and
  then runs without underrun, where release 2.1 counted two to four
  underruns at DEPTH 8.
- The pulse that ends a disturbed frame applies CM_NOMINAL, clamped to
  P - 1, or the drain count if the FIFO filled after the frame's cause,
  where release 2.1 applied the count computed before the disturbance.

Built from a clean checkout of commit 3c43b17, ``make signoff`` under the
sign-off's release bars rebuilt the layout (final DEF SHA-256
ff31630c98e3...) and ended ``SIGNOFF PASS davangere_map: 31 passed; not
applicable: antenna, levels, faults``, with the own checks, their bad inputs
and the views' read-back checks passing in the same command, which ended
with exit status 0 (run record *Release 2.2 layout*). The DRC draws hold 207
of the die's 208 windows.

Take release 2.2's views from ``make views`` on its layout: the timing
models, parasitics and netlists change with the layout, while the abstract's
outline, pins and supply pins equal release 2.0's.

Release 2.3: refill level within the buffer
-------------------------------------------

Release 2.3 is release 2.2 with the refill level mended and laid out again
in release 2.0's outline (*Davangere-MAP specification*, section Release
2.3: refill level within the buffer). It keeps release 2.0's ports, pins,
macros, bumps, spare-cell plan, constraints, port budgets and register map,
so it is a drop-in for releases 2.0 to 2.2, and the same software drives
them. It changes what the ports show only in frames in which a lane ends
REFILL and in the frames after them:

- A lane restarts at the refill level, the depth moved by 1.5 blocks for
  each word by which the frame's count lies above or below CM_NOMINAL, held
  within 8 to 244 blocks. Release 2.2 held the level at 256 blocks, so that
  a late restart on the drain count could drop a block with four FIFO
  entries, and used the depth for a count below CM_NOMINAL, so that a
  restart after a DEPTH rise dropped 7 to 9 blocks a lane.
- From the restart to the next cause the lane neither underruns nor drops a
  block under the conditions that *Davangere-MAP interface*, section Fields,
  lists.

Built from a clean checkout of commit d2bc29e, ``make signoff`` under the
sign-off's release bars rebuilt the layout (final DEF SHA-256
27dd800c50bc...) and ended ``SIGNOFF PASS davangere_map: 31 passed; not
applicable: antenna, levels, faults``, with the own checks, their bad inputs
and the views' read-back checks passing in the same command, which ended
with exit status 0 (run record *Release 2.3 layout*). The DRC draws hold 205 of the die's 208 windows.

Take release 2.3's views from ``make views`` on its layout: the timing
models, parasitics and netlists change with the layout, while the abstract's
outline, pins and supply pins equal release 2.0's.
