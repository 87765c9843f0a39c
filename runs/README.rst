====
Runs
====

Each row is one build of the flow from a committed state. Figures are at the
slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold,
with the constraints' 5% derates and uncertainty. Slacks in ps. Figures that
rest on the SRAM's typical-only view are estimates. The record of each run
that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_otn / clk_rx
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Record
   * - trial-fifo8
     - ee1fab1
     - detail placement
     - +85.3 / +325.2
     - 0
     - not timed
     - not routed
     - not routed
     - 5,322 (synthesis)
     - trial_synthesis.rst
   * - place-fifo16
     - 8c0861d
     - detail placement
     - +100.5 / +565.2
     - 0
     - not timed
     - not routed
     - not routed
     - 6,372 (synthesis)
     - placement_fifo16.rst
   * - first-route
     - 20853be (from its working tree)
     - routed, GDS
     - +111.7 / +534.3
     - 0
     - +6.8 (FF)
     - 0
     - 0 (router)
     - 7,746
     - first_route.rst
   * - signoff-1
     - 53cee02
     - whole sign-off
     - +118.3 (all clocks)
     - 0
     - +5.4
     - 0
     - 64 (V1.S.3)
     - 7,746
     - signoff_1.rst
   * - signoff-2
     - c38b750
     - whole sign-off
     - +85.1 (all clocks)
     - 0
     - +5.3
     - 0
     - 61 (V1.S.3)
     - 7,687
     - signoff_2.rst
   * - signoff-3
     - e0cccb3
     - whole sign-off
     - +83.1 (all clocks)
     - 0
     - +8.5
     - 0
     - 0
     - 7,770
     - signoff_3.rst, drc_v1_end_cap.rst, ir_margin.rst
   * - signoff-4
     - 6c7c30b
     - whole sign-off
     - +86.0 (all clocks)
     - 0
     - +9.7
     - 0
     - 0
     - 7,644
     - signoff_4.rst
   * - clean-signoff
     - 36b8ac3
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +109.2 (all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,618
     - signoff_clean.rst
   * - release-1.0
     - 798ef89
     - ``make signoff`` with ``--release`` from a clean checkout, SIGNOFF PASS
     - +109.2 (all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,618
     - release_1_0.rst
   * - clean-signoff-2
     - d84d076
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; the new DRC stand-in failed on a path, fixed in 28e5610
     - +109.2 (all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,618
     - signoff_clean_2.rst, drc_windows.rst
   * - clean-signoff-3
     - 45ce2e4
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, status 0; every DRC window drawn
     - +109.2 (all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,618
     - signoff_clean_3.rst, drc_windows.rst
   * - eco-1.1-first
     - 96e4645
     - lane alarm ECO on release 1.0's database, repair step, whole sign-off of the ECO: every check but record (no figures yet)
     - +109.9 (all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,663
     - eco_lane_alarms.rst
   * - eco-1.1-record
     - d6a9161
     - the same layout, whole sign-off of the ECO with --record and the final testbench patch, SIGNOFF PASS
     - +109.9 (all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,663
     - eco_lane_alarms.rst
   * - eco-1.1-release-bars
     - d75cf7c
     - the same layout, whole sign-off of the ECO with --release, SIGNOFF PASS (31 passed)
     - +109.9 (all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,663
     - eco_lane_alarms.rst
   * - release-1.1
     - 2f9c35a
     - ``make signoff`` with ``--record`` from a clean checkout: release 1.0 and the lane alarm ECO rebuilt and signed off, SIGNOFF PASS for both, figures the same to the byte
     - +109.2 / +109.9 (release 1.0 / 1.1, all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,618 / 7,663
     - release_1_1.rst
   * - release-1.1-checks
     - 1c73216
     - the release 1.1 layout, whole sign-off of the ECO with --release after the checks for other mutant draws, SIGNOFF PASS (31 passed)
     - +109.9 (all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,663
     - release_1_1.rst
   * - release-1.1-export
     - 548bbdd
     - ``make release-1.1``: releases 1.0 and 1.1 rebuilt from commit 2f9c35a and signed off, SIGNOFF PASS for both (lock not applicable), both final DEFs the releases' files
     - +109.2 / +109.9 (release 1.0 / 1.1, all clocks)
     - 0
     - +9.8
     - 0
     - 0
     - 7,618 / 7,663
     - README (Status)
   * - release-1.2-trials
     - 97b3984 to 88131c1
     - five trial layouts of the gated RTL, one with the power check each where named; none kept
     - +98.1 to +109.4 (clk_otn, after repair)
     - 0
     - +8.9 to +10.5
     - 0
     - 0
     - 7,650 to 7,702
     - release_1_2_layout.rst
   * - release-1.2-layout
     - ccfaebc
     - whole sign-off with --record, SIGNOFF PASS (30 passed), own checks; power 31.15 mW
     - +99.0 (all clocks)
     - 0
     - +9.9
     - 0
     - 0
     - 7,705
     - release_1_2_layout.rst
   * - release-1.2-drc
     - 4397cfa
     - the kept layout of ccfaebc, the DRC deck with release 1.0's 27 seeds and seeds 500 to 503, 615, 784, 1528 and 1698: every draw clean, all 232 windows held by the default draw and 19 seeds
     - as release-1.2-layout
     - 0
     - as release-1.2-layout
     - 0
     - 0 in 232 windows
     - 7,705
     - release_1_2_layout.rst
   * - release-1.2-release
     - 97744cf
     - the kept layout of ccfaebc, whole sign-off under the release bars: SIGNOFF PASS (31 passed; record 96 of 96)
     - +99.0 (all clocks)
     - 0
     - +9.9
     - 0
     - 0
     - 7,705
     - release_1_2_layout.rst
   * - release-1.2-clean
     - 23d3a48
     - make signoff from a clean checkout of the release commit, under the release bars: the same final DEF, SIGNOFF PASS (31 passed), the same figures; own checks pass; views pass but the slow model's cfg_addr[4] hold check
     - +99.0 (all clocks)
     - 0
     - +9.9
     - 0
     - 0
     - 7,705
     - release_1_2_layout.rst
   * - views-liberty-hold
     - 250eb6e
     - the kept layout of ccfaebc, make views and make fault-views with the models' gate inputs timed one by one: every read-back check passes and fails on its bad input; slow model within -0.75 / +0.39 ps of the flat block
     - as release-1.2-layout
     - 0
     - as release-1.2-layout
     - 0
     - not run
     - 7,705
     - views_liberty_hold.rst
   * - release-1.2-export
     - 09f01b8
     - make release-1.2: release 1.2's commit exported and rebuilt, the release's final DEF again, SIGNOFF PASS (30 passed; record 96 of 96); own checks pass; views fail only on release 1.2's slow model (cfg_addr[4] hold)
     - +99.0 (all clocks)
     - 0
     - +9.9
     - 0
     - 0
     - 7,705
     - README (Status)
   * - derivative-trial
     - 68846cc
     - global route before the tree at 65% (trial 1): no overflow, 65.6% cell density over the rows, outline frozen
     - +79.3 / +544.3 (ideal clocks)
     - 0
     - not timed
     - 0
     - not routed
     - 7,611
     - derivative_outline_trial.rst
   * - release-2.0-layout
     - 08702a1
     - make final, whole sign-off with --record: SIGNOFF PASS (30 passed), die 18,097.3 um2, power 31.195 mW
     - +75.1 (all clocks)
     - 0
     - +9.9
     - 0
     - none in all 208 windows (the sign-off's draw and 19 seeds)
     - 7,761
     - release_2_0_layout.rst
   * - release-2.0-clean
     - a72719e
     - make signoff with --release from a clean checkout of the release commit: SIGNOFF PASS (31 passed), record 96 of 96, every own check and view, exit status 0
     - +75.1 (all clocks)
     - 0
     - +9.9
     - 0
     - the same DEF as release-2.0-layout
     - 7,761
     - release_2_0_layout.rst
   * - release-2.1-trial
     - 8e13591
     - make final with the mended RTL in release 2.0's outline, 65.21% as sized: routed with no overflow; slack, clocks and electrical passed; superseded by V1 and V8
     - met (sign-off slack)
     - 0
     - met
     - 0
     - not drawn
     - 7,821.5 (final)
     - release_2_1_layout.rst
   * - release-2.1-route
     - 3769d0a, 153d859
     - make final: one M4 edge of the north margin full at the second global route, route stage stopped; routed clean once the pin-access reserve covered the core alone
     - met
     - 0
     - met
     - 1 edge, then 0
     - not drawn
     - not measured
     - release_2_1_layout.rst
   * - release-2.1-layout
     - a37413d
     - make final, whole sign-off with --record: SIGNOFF PASS (30 passed), die 18,097.3 um2, power 31.33 mW
     - +90.3 (all clocks)
     - 0
     - +9.0
     - 0
     - see release_2_1_layout.rst
     - 7,859
     - release_2_1_layout.rst
   * - release-2.1-clean
     - a37413d
     - make signoff with --release from a clean checkout of the release commit: SIGNOFF PASS (31 passed), record 108 of 108, every own check and view, exit status 0; DRC draws hold 206 of 208 windows
     - +90.3 (all clocks)
     - 0
     - +9.0
     - 0
     - the same DEF as release-2.1-layout
     - 7,859
     - release_2_1_layout.rst
   * - release-2.2-trial
     - 91960c2
     - make final with the first mend in release 2.0's outline, 65.70% as sized: routed with no overflow, ECO setup +78.0 ps; the utilization checks failed the 65% band, and the reading found W1
     - +78.0 (ECO)
     - 0
     - +9.2
     - 0
     - not drawn
     - 7,911 (final)
     - release_2_2_layout.rst
   * - release-2.2-route
     - c9a0604, 1ba9874
     - make final: three horizontal edges full at the second global route where the north edge meets lane 0's high macro, route stage stopped; routed clean once the pin-access reserve stopped two cell rows below the north edge
     - +74.6 (ECO)
     - 0
     - +9.4
     - 3 edges, then 0
     - not drawn
     - not measured
     - release_2_2_layout.rst
   * - release-2.2-layout
     - 5d26be7
     - make final, whole sign-off with --record: SIGNOFF PASS (30 passed), die 18,097.3 um2, power 31.29 mW
     - +83.6 (all clocks)
     - 0
     - +9.2
     - 0
     - see release_2_2_layout.rst
     - 7,915
     - release_2_2_layout.rst
   * - release-2.2-clean
     - 3c43b17
     - make signoff with --release from a clean checkout of the release commit: SIGNOFF PASS (31 passed), record 108 of 108, every own check and view, exit status 0; DRC draws hold 207 of 208 windows
     - +83.6 (all clocks)
     - 0
     - +9.2
     - 0
     - the same DEF as release-2.2-layout
     - 7,915
     - release_2_2_layout.rst
   * - release-2.3-trial
     - 8827ac7
     - make final with the level signed and held within 8 to 248 blocks, 65.82% as sized: routed with no violation; the reading of the mend found the top too high (X2) and the sign-off run was stopped
     - +82.2 (flow's final report)
     - 0
     - not timed by the sign-off
     - 0
     - not drawn
     - 7,906 (final)
     - release_2_3_layout.rst
   * - release-2.3-record
     - 26fb00c
     - make final with the top at 244, whole sign-off with --record: SIGNOFF FAIL (29 passed), electrical failed on rst_rx0_n's port buffer, die 18,097.3 um2, power 31.26 mW
     - +67.2 (all clocks)
     - 0
     - +9.2
     - 0
     - see release_2_3_layout.rst
     - 7,925
     - release_2_3_layout.rst
   * - release-2.3-layout
     - c67bea6
     - the ECO stage buffers rst_rx0_n again; signoff run --only electrical,slack,power,routing,record passed, the record's figures unchanged
     - +67.2 (all clocks)
     - 0
     - +9.2
     - 0
     - see release_2_3_layout.rst
     - 7,925
     - release_2_3_layout.rst
   * - release-2.3-clean
     - d2bc29e
     - make signoff with --release from a clean checkout of the release commit: SIGNOFF PASS (31 passed), record 108 of 108, every own check and view, exit status 0; DRC draws hold 205 of 208 windows
     - +67.2 (all clocks)
     - 0
     - +9.2
     - 0
     - the same DEF as release-2.3-layout
     - 7,925
     - release_2_3_layout.rst
