====================
Power of release 1.1
====================

Release 1.1 draws 54.71 mW on the sustained workload at TT, against about
30 mW planned for each of the chip's three instances.
Almost all of the excess is clocking: the eight macros take 1.345 pJ on
every clock edge whether or not ``ce_in`` is high, and most registers on
clk_otn are clocked in every cycle although they load in few. Release 1.2
keeps the function cycle for cycle and gates those clocks. This record
splits release 1.1's power by part, unit and register group, measures how
often each group loads on the workload and prices a clock gate for each.

The report
==========

Every power figure below comes from the power check of the run
release-1.1-checks: ``signoff run signoff/davangere_map_eco.toml
--release`` at commit 1c73216 on the release 1.1 layout (run record
*Release 1.1 sign-off*, section After the release). Its lines:

.. code-block:: text

   annotated       100 % (at least 95), of 195253 pins
   total           54.71 mW on the run test=workload, mode func, corner TT
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything,
         so power and IR drop are estimates

The check lists the internal, switching and leakage power of all 110,958
placed instances. The switching power of a net belongs to the instance
that drives it, so a flip-flop's output net counts with the flip-flops, a
clock net with the buffer or gate that drives it and the read data nets
with the macros. Nets driven by input ports have no driver in the list and
no power in the report. The instances sum to the report's internal,
switching and leakage figures, and with the specification's 2 mW for each
macro (*Davangere-MAP specification*, section Drop) they give power_mw.

You split the report with the release 1.1 build's sign-off and final
netlist::

   make power-parts POWER_DIR=<release 1.1 build>/signoff/davangere_map_eco/power \
     POWER_NETLIST=<release 1.1 build>/davangere_map_eco/final/final.v

``checks/power_parts.py`` traces every clock port of the design
description through buffers, inverters and clock gates in the netlist to
tell the clock tree (940 cells) and the clock gates (64, the FIFO entries')
from other cells. It fails on a missing file, an unparsed line, a netlist
that does not hold exactly the report's instances, or parts and units that
miss power_mw by more than 0.01 mW. It reads a report with gated clocks in
the same way, so it runs unchanged on release 1.2's report.

.. list-table:: Power by part, run release-1.1-checks
   :header-rows: 1

   * - Part
     - Cells
     - mW
     - Share
   * - Macros, the specification's 2 mW each
     - 8
     - 16.000
     - 29.2%
   * - Macros, Liberty clock pin (1.345 pJ an edge, both edges, 0.916 ns)
     - 8
     - 23.493
     - 42.9%
   * - Macros, Liberty other pins and read data nets
     -
     - 0.141
     - 0.3%
   * - Macros, Liberty leakage
     -
     - 1.031
     - 1.9%
   * - Flip-flops and their output nets
     - 11,793
     - 8.694
     - 15.9%
   * - Clock gates and their gated nets
     - 64
     - 0.016
     - 0.0%
   * - Clock-tree buffers and their nets
     - 940
     - 3.538
     - 6.5%
   * - Other logic and its nets
     - 98,153
     - 1.722
     - 3.1%
   * - Standard-cell leakage
     -
     - 0.071
     - 0.1%
   * - Sum, equal to power_mw
     -
     - 54.706
     - 100%

The report's own groups agree: clock_power_mw is 3.558 mW against 3.554 mW
for the tree and gates without their leakage, and sequential_power_mw
8.726 mW against 8.694 mW.

.. list-table:: Power by unit and lane in mW, internal, switching and leakage, run release-1.1-checks
   :header-rows: 1

   * - Unit
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - All
   * - u_rx_front
     - 0.278
     - 0.280
     - 0.280
     - 0.281
     - 1.120
   * - u_transcoder
     - 0.228
     - 0.225
     - 0.226
     - 0.227
     - 0.907
   * - u_fifo
     - 0.182
     - 0.183
     - 0.182
     - 0.182
     - 0.728
   * - u_buffer logic
     - 0.333
     - 0.337
     - 0.335
     - 0.334
     - 1.340
   * - u_buffer macros, Liberty
     - 6.171
     - 6.167
     - 6.163
     - 6.165
     - 24.665
   * - u_buffer macros, the specification's figure
     - 4.000
     - 4.000
     - 4.000
     - 4.000
     - 16.000
   * - u_mapper
     - 0.807
     - 0.809
     - 0.808
     - 0.808
     - 3.233
   * - u_gearbox
     - 0.452
     - 0.447
     - 0.446
     - 0.460
     - 1.805
   * - Configuration and status (u_rx_config, u_otn_config, u_rx_status, u_otn_status)
     - 0.144
     - 0.144
     - 0.144
     - 0.144
     - 0.577
   * - Lane, other registers and synchronizers
     - 0.032
     - 0.025
     - 0.026
     - 0.022
     - 0.104
   * - u_calendar
     -
     -
     -
     -
     - 0.283
   * - u_register_file
     -
     -
     -
     -
     - 0.077
   * - Top, clock tree
     -
     -
     -
     -
     - 3.543
   * - Top, reset synchronizers
     -
     -
     -
     -
     - 0.043
   * - Top, other cells (buffers added in the layout)
     -
     -
     -
     -
     - 0.282
   * - Sum
     -
     -
     -
     -
     - 54.706

Load rates on the workload
==========================

The load-rate bench ``tests/power/tb_load_rates.sv`` instantiates the
locked testbench unchanged and binds a counter into each RTL module for
every register group that a gate could serve. From the first release of
its reset, each counter counts the cycles of the group's clock, the
cycles with its load condition true, the cycles with its gate enable true
(reset opens the gate) and the cycles after which its value changed. In
every cycle out of reset it also checks the two facts that gating rests
on: with the load condition false, the RTL's next value is the idle next
state (the register's own value, or its constant), and with the gate
enable false, the value does not change. A single miss fails the run.
The gate enable is the load condition for a register that holds when
idle. A register that loads a constant when idle is gated with its load
condition or that condition one cycle late, so that it takes the constant
once and then holds it.

``make load-rates`` (with the same POWER_DIR and POWER_NETLIST) runs the
workload with ``+test=workload +period_ns=0.916`` on the RTL of commit
1f13740, which is release 1.1's RTL byte for byte (the SHA-256 of every
file matches the source that the release-1.1-checks run judged), and prices
each group from the report. The run ended ``BENCH PASS`` with 168,531
clk_otn cycles, and counted 168,254 clk_otn and about 75,750 clk_rx cycles
after reset. The four lanes differ by less than 0.05 points in every rate,
so the table gives the lanes together. Rates are in per cent of those
cycles. Flip-flops are counted in the final netlist by register name.

.. list-table:: Register groups, run of make load-rates at commit 1f13740, four lanes summed
   :header-rows: 1

   * - Unit: registers
     - Clock
     - Flip-flops
     - Load condition in the RTL
     - Load
     - Change
     - Idle next state
     - Gate enable
     - Enable
     - Saving, mW
   * - u_rx_config: configuration
     - clk_rx
     - 56
     - ``request_sync != seen``
     - 0.00
     - 0.00
     - own
     - load, and reset
     - 0.00
     - 0.034
   * - u_rx_front: code_violations, disparity_errors, lock_losses, hyperframes
     - clk_rx
     - 192
     - ``counted_pair`` with a miss, ``lock_loss_event``, ``hyperframe_event``
     - 1.56
     - 1.56
     - own
     - load
     - 1.56
     - 0.114
   * - u_rx_front: last_block
     - clk_rx
     - 56
     - ``hunting | wrap``
     - 1.99
     - 0.00
     - own
     - load
     - 1.99
     - 0.033
   * - u_transcoder: symbols, errors, marker, one gate for each of the four pairs
     - clk_rx
     - 324
     - ``(start | more) & slot == k``
     - 24.87
     - 24.87
     - own
     - load
     - 24.87
     - 0.153
   * - u_transcoder: placed_value, placed_at, placed_control, placed_marker
     - clk_rx
     - 360
     - every cycle
     - 100
     - 99.48
     - from the symbols
     - none
     - 100
     - no gain
   * - u_transcoder: word
     - clk_rx
     - 272
     - every cycle
     - 100
     - 99.47
     - from the placed bytes
     - none
     - 100
     - no gain
   * - u_fifo: write_gray, write_index, written_count, dropped_count
     - clk_rx
     - 164
     - ``write_enable | write_drop``
     - 24.87
     - 24.87
     - own
     - load
     - 24.87
     - 0.074
   * - u_rx_status: reply
     - clk_rx
     - 128
     - ``seen != acknowledge``
     - 0.01
     - 0.01
     - own
     - load
     - 0.01
     - 0.078
   * - u_otn_config: configuration
     - clk_otn
     - 144
     - ``request_sync != seen``
     - 0.00
     - 0.00
     - own
     - load, and reset from ``rst_otn_n`` or ``rst_cfg_n``
     - 0.00
     - 0.198
   * - u_mapper: depth_active, slots_active, slot_limit, nominal_active, fraction_end, fraction_start,
       fraction_older, bits_at_pulse, blocks_at_pulse, blocks_older, clean_frames, disturbed_last,
       framed, residue_valid, slots_last, residue, carry
     - clk_otn
     - 740
     - ``frame_strobe``
     - 0.05
     - 0.05
     - own
     - load
     - 0.05
     - 1.003
   * - u_mapper: cm_active, cm_previous, threshold
     - clk_otn
     - 144
     - ``frame_strobe | step == 1``
     - 0.10
     - 0.09
     - own
     - load
     - 0.10
     - 0.198
   * - u_mapper: cm_high, cm_low
     - clk_otn
     - 120
     - ``step == 2``
     - 0.05
     - 0.04
     - own
     - load
     - 0.05
     - 0.164
   * - u_mapper: quotient, remainder
     - clk_otn
     - 80
     - step 12 to 30
     - 0.91
     - 0.90
     - own
     - load
     - 0.91
     - 0.107
   * - u_mapper: bounded
     - clk_otn
     - 60
     - ``step == 31``
     - 0.05
     - 0.05
     - own
     - load
     - 0.05
     - 0.081
   * - u_mapper: cm_next
     - clk_otn
     - 56
     - ``step == 32``
     - 0.05
     - 0.05
     - own
     - load
     - 0.05
     - 0.075
   * - u_mapper: blocks_term
     - clk_otn
     - 60
     - step 3 to 6
     - 0.19
     - 0.05
     - own
     - load
     - 0.19
     - 0.081
   * - u_mapper: latency
     - clk_otn
     - 64
     - ``step == 4``
     - 0.05
     - 0.05
     - own
     - load
     - 0.05
     - 0.083
   * - u_mapper: residue_bits, residue_work, carry_next
     - clk_otn
     - 104
     - step 1 to 5
     - 0.24
     - 0.23
     - own
     - load
     - 0.24
     - 0.135
   * - u_mapper: operand
     - clk_otn
     - 100
     - step 1 to 10
     - 0.48
     - 0.42
     - constant 0
     - load or load late
     - 0.53
     - 0.131
   * - u_mapper: sum
     - clk_otn
     - 100
     - step 1 to 11 (it adds ``operand``, which is 0 outside steps 2 to 11)
     - 0.53
     - 0.52
     - own
     - load
     - 0.53
     - 0.132
   * - u_mapper: underruns, parity_errors, slot_mismatches, disturbed_frames, overflow_events
     - clk_otn
     - 160
     - ``underrun``, ``parity_error``, ``frame_strobe``, ``fifo_full & !full_last``
     - 0.05
     - 0.00
     - own
     - load
     - 0.05
     - 0.220
   * - u_mapper: slots, accumulator, gearbox_bits, refill
     - clk_otn
     - 144
     - ``frame_strobe | slot_strobe | cause``
     - 8.21
     - 7.70
     - own
     - load
     - 8.21
     - 0.176
   * - u_mapper: arrivals
     - clk_otn
     - 60
     - ``frame_strobe | fifo_arrival``
     - 11.24
     - 11.24
     - own
     - load
     - 11.24
     - 0.070
   * - u_mapper: accumulator_less, accumulator_more
     - clk_otn
     - 116
     - every cycle, from ``accumulator``, ``threshold`` and ``cm_active``
     - 100
     - 3.87
     - own, once its inputs hold
     - inputs' load or reset, one cycle late
     - 7.71
     - 0.137
   * - u_buffer: block, parity_error
     - clk_otn
     - 264
     - ``sram_read``
     - 11.16
     - 18.71
     - constant (replacement block, 0)
     - load or load late
     - 18.71
     - 0.316
   * - u_buffer: write_data
     - clk_otn
     - 272
     - every cycle
     - 100
     - 22.39
     - the FIFO head
     - none
     - 100
     - no gain
   * - u_gearbox: hold, fill
     - clk_otn
     - 544
     - ``data_stage[1] | emit_single | emit_double``
     - 15.19
     - 15.19
     - own
     - load
     - 15.19
     - 0.650
   * - u_gearbox: word
     - clk_otn
     - 384
     - ``emit_single | emit_double | emit_count``
     - 7.64
     - 15.28
     - constant 0
     - load or load late
     - 15.28
     - 0.478
   * - u_gearbox: data_stage, double_stage, count_stage, emit_single, emit_double, emit_count
     - clk_otn
     - 36
     - any word kind or stage bit set
     - 22.93
     - 30.57
     - constant 0
     - load or load late
     - 30.57
     - 0.029
   * - u_otn_status: reply
     - clk_otn
     - 128
     - ``seen != acknowledge``
     - 0.07
     - 0.07
     - own
     - load
     - 0.07
     - 0.170
   * - u_calendar: otn_data, otn_lane, otn_valid
     - clk_otn
     - 99
     - ``tag_valid[5]``
     - 30.66
     - 61.32
     - constant 0
     - load or load late (``tag_valid[5] | otn_valid``)
     - 61.32
     - 0.066
   * - u_buffer: the two macros of each lane
     - clk_otn
     - 8 macros
     - ``sram_enable``
     - 22.35
     -
     -
     - ``sram_enable``
     - 22.35
     - 18.230

``make load-rate-runs`` ran all twelve runs of the design description with
the same bench at commit 1f13740. Every run ended ``BENCH PASS`` with no
miss, so the gate enables above keep every register at release 1.1's value
in the reset, outage, error, stopped-clock and calendar runs too. The bench
fails when a load condition is narrowed: ``make fault-load-rates`` drops
``emit_count`` from the gearbox word's condition, and the run fails with
``load_rates: ...u_gearbox.u_load_rates.u_word: 81 cycles left the idle
value and 162 changed behind a shut gate`` in each lane.

Expected saving
===============

A group's saving is its flip-flops' internal power in the report times one
less its gate enable rate, less the gate's own power and, where the rule
needs one, a flip-flop for the late copy. The gate is priced from the 64
FIFO entry gates (ICGx1) of the report, 0.244 uW each at clk_rx, scaled to
the group's clock. The delay flip-flop is priced at the group's mean
flip-flop power. Each macro saves its Liberty clock-pin power times one
less the rate of its lane's ``sram_enable``, less a gate of ICGx8DC priced
at 2.71 times the ICGx1 figure, the ratio of their clock pin capacitance.

Gates on 4,627 flip-flops (121 gates, one for each group in each lane)
save 5.18 mW, and the eight macro gates save 18.23 mW, 2.28 mW each.
Clock-tree buffers below a gate save power too. Their share of the leaf
buffers' power, times one less the enable rate, is 1.67 mW, an estimate
only, because the tree will be built again with the gates in it.

.. list-table:: Expected power of release 1.2, from the run of make load-rates at commit 1f13740
   :header-rows: 1

   * - Part
     - Release 1.1, run release-1.1-checks (mW)
     - Release 1.2, expected (mW)
   * - Macros, the specification's 2 mW each
     - 16.000
     - 16.000
   * - Macros, Liberty clock pin, with the macro gates
     - 23.493
     - 5.263
   * - Macros, Liberty other pins, nets and leakage
     - 1.172
     - 1.172
   * - Flip-flops, with the group gates and delay flip-flops
     - 8.694
     - 3.512
   * - Clock gates of release 1.1
     - 0.016
     - 0.016
   * - Clock-tree buffers and their nets
     - 3.538
     - 3.538 (1.864 with the tree estimate)
   * - Other logic, nets and standard-cell leakage
     - 1.793
     - 1.793
   * - power_mw
     - 54.706
     - 31.294 (29.620 with the tree estimate)

The expected power_mw meets release 1.2's goal of at most 35.0 mW with
3.7 mW to spare before the tree estimate is counted.

Two more groups could be gated, but not by the rule. ``write_data`` of the
lane buffer follows the FIFO head in every cycle, and the macro takes it
only with ``sram_write``. Loaded on ``write_issue`` (11.2% of cycles) it
would save about 0.35 mW. The transcoder's placed bytes and ``word``
follow the symbols in every cycle, and the FIFO takes ``word`` only with
``word_valid``. Loaded on ``complete`` and ``placed_valid`` (24.9% of
clk_rx cycles) they would save about 0.31 mW. Either change alters the
register's value in cycles where nothing reads it, so a register-by-register
proof would fail, and the equivalence would rest on an argument about the
readers.

What went unchecked
===================

- The report gives a flip-flop's internal power whole. The savings take it
  all as clock-pin power, although a gate does not save the energy of the
  value changes. If only the lowest figure of an ungated flip-flop of the
  same cell and clock (1.259 uW for SDFHx1 on clk_otn, 0.561 uW on clk_rx)
  were clock-pin power, the flip-flops would save 4.66 mW, and power_mw
  would be 31.8 mW.
- The gate prices, the delay flip-flop's price and the tree estimate are
  estimates. One gate is priced for the calendar's port registers, and the
  layout may need one for each lane column, which adds at most 2 uW.
- The load rates come from the RTL run of the project's simulator. The
  report's activity comes from the sign-off's gate-level run of the same
  workload, whose lane 0 delivered 249.992 blocks per 1,000 clk_rx cycles
  against 250.023 here. Glitch power is left out of the report.
- Bits 1:0 of each ``u_rx_config.configuration`` have no flip-flop in the
  netlist. They are not read (``hf_length[1:0]``), and synthesis removed
  them.
- The register file on clk_cfg was not searched for groups. The whole unit
  draws 0.077 mW.
- The bench checks the gate enables on release 1.1's RTL only. Release
  1.2's RTL, its layout and its power report do not exist yet, so every
  figure for release 1.2 here is expected, not measured.
