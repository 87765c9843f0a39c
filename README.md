# Davangere-MAP

Davangere-MAP is a four-lane CPRI-over-OTN transcoding mapper for ASAP7. Each
lane takes a CPRI option 7 client (9.8304 Gb/s, 8b/10b) from the SerDes quad
on its north edge, aligns and decodes it, transcodes eight symbols into one
64B/65B block, crosses into the 1,091.6 MHz OTN clock through a Gray-pointer
FIFO, waits in a lane buffer of two SRAM macros, and leaves as 96-bit words
through a delay-constant GMP mapper and a 65-to-96-bit gearbox. A round-robin
calendar shares the south output between the four lanes, and a register port
on the west edge programs and observes them. The block is one flat level,
`davangere_map`, with eight fakeram7_256x34 macros.

Release 2.3 is the compact derivative of release 1.2 (release 2.0) with
the faults of its control law, its start after a clk_otn reset and its first
comma after a clk_rx reset mended (release 2.1), a lane that loses its
signal while its count is raised refilling to a level that covers the
frame's count (release 2.2), and that level now following a count below the
nominal one and held within 8 to 244 blocks, so that a lane that has ended
its refill neither underruns nor drops a block. It keeps
release 2.0's outline, sized at 65% utilization instead of release 1.x's
52%, its ports, pins, bumps and 38 spare-cell islands, so it is a drop-in
for releases 2.0 to 2.2 but not for release 1.x; release 1.2 stays
buildable from its own commit (`make release-1.2`).

![Routed layout of release 2.3](runs/images/final_2_3.png)

The specification, the interface, the integration notes and the design
review are in `doc/` (*Davangere-MAP specification*, *Davangere-MAP
interface*, *Davangere-MAP integration*, *Davangere-MAP design review*). Run
records are in `runs/`.

## Targets and results

Release 2.2 figures were measured on the layout that `make` built at commit
5d26be7 (final DEF SHA-256 ff31630c98e3...), run record *Release 2.2
layout*; earlier releases' are in their run records. Release 2.3 figures
were measured on the layout that `make` builds at commit c67bea6 and later
(final DEF SHA-256 27dd800c50bc...): the sign-off figures in the clean
`make signoff` of the release commit d2bc29e under the release bars, the
own checks on the same layout, and the DRC draws (run record *Release 2.3
layout*). Figures that
rest on the SRAM's typical-only timing view, on its Liberty power or on the
specification's 2 mW per macro are estimates.

| Target | Limit | Release 2.2 (layout of 5d26be7) | Release 2.3 (layout of c67bea6) | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV, both modes | slack >= 0 | +83.6 ps (func); shift +338.0 ps | +67.2 ps (func); shift +343.5 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | slack >= 0 | +9.2 ps (FF), +23.7 ps (SS) | +9.2 ps (FF), +30.1 ps (SS) | sign-off slack |
| Lowest lane's blocks per 1,000 clk_rx cycles | >= 249.9 | 249.99 (lane 0), 0 lost, 0 repeated | 249.99 (lane 0), 0 lost, 0 repeated | sign-off bench |
| Content held at the frame pulse, per lane | within 65 bits of the depth | 4,157.0 to 4,161.4 bits against 4,160 | 4,157.0 to 4,161.4 bits against 4,160 | workload run, `make check-lane-latency` |
| Per-lane latency, mean | stated | 549.7 to 558.4 ns | 549.7 to 558.4 ns | workload run |
| Faults of release 2.0's RTL (design review L1 to L4, V1) | mended | pass, as in release 2.1 | pass, as in release 2.1 | sign-off bench, run record *Release 2.1 layout* |
| Fault of release 2.1's control law (design review L5, W1) | mended | refill_level and grant_stop pass; refill_level fails on release 2.1's mapper, the grant_stop part with a loss inside the stop on the first mend's | pass, as in release 2.2 | sign-off bench, run record *Release 2.2 layout* |
| Faults of release 2.2's refill level (design review L6, L7) | mended | a late restart at the top of 256 blocks fills a four-entry FIFO, and a restart below the nominal count drops 7 to 9 blocks a lane | the three new refill_level parts pass, and each fails on release 2.2's mapper | sign-off bench, run record *Release 2.3 layout* |
| clk_otn insertion | <= 350 ps | 180.8 to 268.2 ps (SS) | 176.8 to 269.3 ps (SS) | `make check-clock-tree` |
| clk_otn skew beyond scheduled offsets | <= 80 ps | 50.2 ps (SS), 48.6 ps (FF) | 53.3 ps (SS), 51.1 ps (FF) | `make check-clock-tree` |
| clk_otn offsets, each | <= 150 ps, within 15 ps of schedule | SRAM clock pins -57.1 to -62.5 ps (SS) against -60 ps, -33.5 to -37.2 ps (FF) against -35.2 ps, each driven by its own gate | SRAM clock pins -54.5 to -66.1 ps (SS) against -60 ps, -32.4 to -39.8 ps (FF) against -35.1 ps, each driven by its own gate | *Clock offsets* (generated) |
| clk_rx0..3 and clk_cfg insertion and skew | <= 350 ps, <= 80 ps | insertion <= 226.6 ps, skew <= 67.3 ps (clk_rx0, SS); clk_cfg skew 11.5 ps | insertion <= 223.2 ps, skew <= 66.5 ps (clk_rx0, SS); clk_cfg skew 11.3 ps | `make check-clock-tree` |
| Clock-tree slew, every pin, SS and FF, both modes | <= 80 ps | 70.7 ps (SS, `u_lane3.u_buffer.u_sram_low.u_clock_gate/GCLK`) | 70.7 ps (SS, `u_lane1.u_buffer.u_sram_low.u_clock_gate/GCLK`) | `make check-clock-slew` |
| Hold buffers | <= 8% of standard-cell area | 0.84% | 0.93% | `make check-hold-buffers` |
| SLVT share of instances | <= 32% | 1.47% | 0.62% | `make check-vt-share` |
| Static IR drop per rail | <= 2% | 0.76% worst rail (5.3 mV), 26 bumps | 0.77% worst rail (5.4 mV), 26 bumps | sign-off ir |
| Die area, one instance | goal <= 18,100 um2 | 257.796 x 70.200 um = 18,097.3 um2 (release 2.0's outline kept) | 257.796 x 70.200 um = 18,097.3 um2 (release 2.0's outline kept) | sign-off goals |
| Die area, three instances |  | 54,291.8 um2 | 54,291.8 um2 |  |
| Utilization | 65%, as sized | 65.75% as sized with the spares (a kept outline, design review R11), 66.81% placed, 68.48% final | 65.79% as sized with the spares (a kept outline, design review R11), 66.86% placed, 68.54% final | `make check-utilization`, `make check-placed` |
| Ports and pin order | release 1.2's | release 2.0's pins, at release 2.0's positions | release 2.0's pins, at release 2.0's positions | sign-off frozen against `signoff/release_1_2_pins.def`; *Davangere-MAP pin positions* |
| Placed instances | about 50,000 | 50,172 (46,793 cells with 608 spare cells, 3,371 taps, 8 macros; fill left out) | 50,351 (46,972 cells with 608 spare cells, 3,371 taps, 8 macros; fill left out) | final DEF |
| Spare cells | about 1% of standard-cell area | 38 islands of 16 cells, 79.8 um2 (1.0%), 76 spare scan flip-flops and 38 spare clock gates, none used | 38 islands of 16 cells, 79.8 um2 (1.0%), 76 spare scan flip-flops and 38 spare clock gates, none used | `make check-placed`, *Davangere-MAP spare cells* |
| Scan shift, scan capture, four-state | every chain shifts, capture follows the gates, no unknown output | pass on the stitched and final netlists | pass on the stitched and final netlists | `make check-scan-shift`, `make check-scan-capture`, `make check-four-state` |
| DRC, LVS | no class beyond a stock block's | none in 207 of the 208 windows (the default draw and the 19 seeds); window (2,7) drawn by no seed (Status); LVS passes | none in 205 of the 208 windows (the default draw and the 19 seeds); windows (2,7), (21,3) and (25,7) drawn by no seed (Status); LVS passes | sign-off drc, lvs; `make drc-windows` |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | 99.7% lines, 99.0% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 (survivors 12, 13, 14 and 107) in the clean run of 3c43b17; mutant 22 survived the record run of 5d26be7 and a test now kills it | 28 of 30 (survivors 13 and 14, mutant 12 set aside by the check) and 19 of 20 (survivor 107) in the clean run of d2bc29e; the record run of 26fb00c read 27 of 30 with mutant 12 surviving | sign-off mutants |
| Power on the workload at TT (estimate) | goal <= 35.0 mW | 31.29 mW; three instances 93.9 mW | 31.26 mW; three instances 93.8 mW | sign-off power, goals |

Power by part for release 2.0 is in run record *Release 2.0 layout*; it was
not split again for releases 2.1 to 2.3.

## Status

Release 1.0 (commit 798ef89), release 1.1 (commit 2f9c35a), release 1.2
(commit 23d3a48), release 2.0 (commit a72719e), release 2.1 (commit
a37413d) and release 2.2 (commit 3c43b17) are **signed off** (run records
*Release 2.0 layout* to *Release 2.2 layout*).

Release 2.3 is the layout that `make` builds at commit c67bea6 and later
(final DEF SHA-256 27dd800c50bc...). `signoff run
signoff/davangere_map.toml --record -j 8` on the layout of commit 26fb00c
ended `SIGNOFF FAIL davangere_map: 29 passed; failed: electrical` in
71 min 24 s, because the setup repair of detailed placement had left
`rst_rx0_n` driving two flip-flops from its pin; the ECO stage of commit
c67bea6 buffers such a port again, and `signoff run --only
electrical,slack,power,routing,record` on the mended layout passed, the
record's six figures unchanged. `runs/signoff.csv` holds the figures of the
run before the ECO; no whole run with `--record` was made on the final
layout. Its release commit is d2bc29e, which moves the level's top into
the mapper (the same netlist and DEF). `make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` from a clean checkout of d2bc29e
beside the locked copy rebuilt the same DEF and ended `SIGNOFF PASS
davangere_map: 31 passed; not applicable: antenna, levels, faults` under the
release bars, with record 108 of 108 against `runs/signoff.csv` and mutants
28 of 30 and 19 of 20; every own check passed and failed on its bad input,
the views passed every read-back check with the three timing models
compared, and `make signoff` ended with exit status 0 after 136 min 11 s
with the checkout unchanged. Between d2bc29e and the commits after it only
documents changed, and continuous integration passed at d2bc29e in
28 min 2 s from a clean clone with an empty HOME, beside the clean run.
Release 2.3 is therefore **signed off** in the sign-off's terms at d2bc29e,
with the own items open below.

Closed for release 2.3:
- The faults of release 2.2's refill level (design review L6 and L7): the
  level moves the depth by 1.5 blocks for each word by which the frame's
  count lies above or below the nominal count, held within 8 to 244
  blocks, so that a late restart on a raised count no longer holds the
  content near the buffer's top (which dropped a block at four FIFO
  entries) and a restart on a count below the nominal one no longer
  overfills the buffer (7 to 9 blocks dropped a lane at 16 entries). Three
  new parts of refill_level fail on release 2.2's mapper and pass; at four
  FIFO entries (`make bench-run TEST=refill_level BENCH_FIFO_ENTRIES=4`)
  release 2.2's mapper dropped a block after the late restart in 9 of 12
  seeds and the mended one none in the seeds run (12 of the first mend, 3
  of the kept one). The reference model, its tests and the clock gate
  assertion bench follow the level, with four new faulty copies (24 in
  all).
- The reading of the mend (design review X1 to X5): X2 brought the top from
  248 to 244 blocks, and the documents state the guarantee's conditions and
  the grant stop that fills the FIFO at any `FIFO_ENTRIES`.
- The specification says that a full FIFO marks the buffer's top only
  outside a clk_otn stop, and what follows a stop whose read end sees the
  FIFO full (sections Control law and Stopped clocks).

Open:
- Release 2.3's netlist fills release 2.0's frozen outline to 65.79% as
  sized, above the 65% band that sized it; the utilization checks allow a
  kept outline up to the placement ceiling of 70% (design review R11).
- The refill level covers the whole frame's excess wherever REFILL ends, so
  a lane that restarts late in a frame holds its content up to 1.5 x |E|
  blocks above or below the depth for two frames, at most 248 blocks at the
  restart; above the depth that takes the same room from a grant gap or
  stop (design review W8, X1). The guarantee needs CM_NOMINAL at the whole
  part of the client's mean count, P - 1 at least that mean, |E| <= 157,
  and grants spread over the frame with no more than P and no stop before
  the restart; a grant stop during REFILL can still drop blocks until the
  pulse that ends the frame on the drain count (X3). A per-slot level needs
  a second accumulator that the frozen outline has no room for.
- The refill_level parts check S at the pulses after a restart and RX_FIFO,
  not the content within a frame; the runs at four FIFO entries are made by
  hand with `make bench-run`, not by the sign-off's bench; and the cases of
  a restart after a count slot and a stuff slot and of REFILL going on past
  a pulse (X2) were simulated only with a review test in a copy of the
  testbench that is not committed.
- Windows (2,7), (21,3) and (25,7) of the die are drawn by none of the 20
  DRC draws of release 2.3's layout, so `make check-drc-windows` fails at
  205 of 208 windows (run record *Release 2.3 layout*). The sign-off's own
  drc check passes.
- Release 2.0's mutant 106 survives as 107: it reaches a count only when a
  cause starts in the first three cycles after a pulse that ends a clean
  frame, which no run places; the assertion bench catches it.
- A frame with a full FIFO can still drop blocks in the rest of the frame
  that holds a grant stop and in the first frame on the drain count, since
  the lane cannot read faster than its data slots; from the pulse that ends
  that frame no block is dropped (grant_stop checks this).
- No run ends a disturbed frame whose FIFO filled after the cause at a
  pulse closer than 33 cycles, so the drain count there was only read in
  the RTL, not simulated.
- The views' Liberty check does not compare the six reset inputs at any
  corner, and cannot tell one corner's parasitics given for another's,
  since all three are extracted with the same rules.
- From release 2.0, unchanged: no metal-only fix has used a spare yet (the
  frozen check with `base_layers` has not run on one, no flow step writes a
  fix's chain list, and the used-spare samples exercise the own checks
  only); the register file column is sized without its spares and taps
  (design review R1 of release 2.0); no single equivalence proof of the
  whole netlist against release 1.1's RTL; mutants 14 and 107 survive in
  the sign-off; mutants 26 and 91 of the seed-2 draw are argued equivalent
  without a tool; power and drop rest on the SRAM's typical-only view and
  are estimates.
- The runs of the design description take 95 to 102 s together in the
  sign-off against its guide of 40 s (77 to 81 s in release 2.2), since the
  refill_level parts lengthen the registers run; gatesim and mutants take
  that much longer.

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`,
`/opt/orfs/flow/platforms/asap7`), Python 3, Verilator, Yosys, OpenROAD,
SymbiYosys with Yices, KLayout and the sign-off command `signoff`, which is the project's sign-off and
is required. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; every
command that names them lives in `tools/`.

| Command | What it does |
|---|---|
| `signoff run signoff/davangere_map.toml --only lock,design,bench` | the test command: the locked limits, the design description and every testbench run on the RTL |
| `.ci/run` | what continuous integration runs, in 12 to 30 minutes on this machine (14 min 41 s at commit 5d983a5 with nothing else running; 18 min 46 s at commit bdc751d, with the ECO's checks added and two DRC draws running beside it; 16 min 59 s at commit 9559380, with the added checks for other mutant draws; 26 min 31 s at commit 88131c1, with the gated RTL's slower runs and a whole sign-off running beside it; 21 min 6 s at commit efcb8e6, with an equivalence job beside it; 20 min 58 s at commit 615b515, with the unit equivalence, the check of the files outside the units and the read-timing proof added, and an equivalence job beside it; 23 min 22 s at commit fc2713a, with the unit equivalence's three bad inputs and two equivalence jobs beside it; 28 min 11 s at commit 9828573, with a whole sign-off and DRC draws beside it; 12 min 22 s at commit a72719e, release 2.0's, with the clean make signoff's own checks beside it; 20 min 27 s at commit 6e75c94, release 2.1's, with the clean make signoff's views beside it; 23 min 11 s at commit 4b33b07, release 2.2's, with nothing else running; 28 min 2 s at commit d2bc29e, release 2.3's, with the clean make signoff beside it): the model and FIFO tests, the sign-off's function checks with coverage and mutants, the clock gate assertion bench with its faulty copies, the flow through global placement, scan stitching and legal placement, equivalence of the placed netlist with the RTL, equivalence of release 1.2's changed units with release 1.1's, the check of the files outside them and the proof of the lane buffer's read timing, each with its bad input, the early sign-off on the placed design, and the floorplan and scan checks with their bad cases; the ECO's lock, design and bench left CI with the ECO machinery when release 1.1 was folded into the source |
| `make synth` | synthesis at the slow corner into `build/davangere_map/synth/` |
| `make place` | floorplan, scan swap, global placement and scan stitching |
| `make final` | spare-cell islands, global placement, detailed placement with the clock gates at their sinks, clock trees, routing, the ECO stage and the GDS in `build/davangere_map/final/`; the floorplan keeps release 2.0's outline, macros and pins (`FLOORPLAN_OUTLINE`, `signoff/release_2_0_outline.def`), and sizes the core at 65% with the spares counted (`FLOORPLAN_UTILIZATION`) when `FLOORPLAN_OUTLINE` is empty |
| `make trial-route` | the placed design routed globally before the clock tree, with overflow by layer, density by region and setup at SS in `build/davangere_map/trial_route/` (run record *Derivative outline trial*) |
| `make spare-table`, `make pin-table` | *Davangere-MAP spare cells* and *Davangere-MAP pin positions*, generated from the final DEF; the second fails unless every pin keeps release 1.2's edge and order (`make fault-spare-table`, `make fault-pin-table` show each failing on a bad input) |
| `make release-1.2` | exports release 1.2's commit (23d3a48) into `build/release_1_2/` and runs its own `make signoff` there, which rebuilds and signs off release 1.2 (and offers its own `make release-1.1`); the lock check reads not applicable there, and its views fail on release 1.2's slow model (Status). Pass `THREADS=8`, the count that made release 1.2's layout. CI does not run it |
| `make views` | the hand-off views in `build/davangere_map/views/` and their read-back checks (`make fault-views` shows each check failing on a bad input) |
| `make ir-levels` | a diagnosis of where the static drop is spent, by metal and via level |
| `make equiv` | equivalence of the last placed netlist with the RTL |
| `make check-scan-capture`, `make fault-scan-capture` | scan capture through the clock gates on the final netlist: eight random loads captured as built and with every `scan_en` gate's enable forced low (about 11 minutes beside other work), and the two bad netlists that it must fail |
| `make check-placed`, `make check-faults` | the placed design against the floorplan, scan and spare-cell targets (65% as sized, at most 70% placed, every spare tied, clocked and unused unless `USED_SPARES` lists it), and each own check on its bad inputs |
| `make check-placed-used-spare`, `make check-scan-capture-used-spare` | each check on a sample metal-only fix that uses spares: it must pass with the spares named in a list of used spares and fail with the base release's empty `USED_SPARES` |
| `make drc-windows` | the sign-off's DRC deck on the final layout once for each seed of `DRC_SEEDS`, then the check that the draws hold every window (about 13 minutes a draw at `-j 4`) |
| `make signoff` | rebuilds the level to GDS, runs the whole sign-off in both modes, the project's own checks with their bad inputs and the hand-off views; pin the thread count (`THREADS=8`) to repeat a layout exactly |
| `make gating-bench`, `make fault-gating-bench` | the clock gate assertion bench beside the testbench: the twelve runs with every gated register checked in every cycle against its ungated next-state logic, release 1.1's or the mended control law's, and the faulty RTL copies that it must fail (about 2 minutes) |
| `make bench-run TEST=NAME` | one run of the testbench in the simulator, in a few seconds (for example `TEST=grant_stop`); `BENCH_FIFO_ENTRIES=4` builds the FIFO with another even depth from 4 to 16, `BENCH_ARGS=+seed=N` adds plusargs and `BENCH_RUN_DIR` names the folder |
| `make equiv-release` | the synthesized netlist against release 1.1's RTL (commit 548bbdd), clock gates as enables; it gives no answer on release 1.2 (Status) |
| `make check-release-diff`, `make fault-release-diff` | that the RTL files outside the units that `make equiv-release-units` proves differ from release 1.1's only by the `scan_en` input and its connections (`lane.sv` and `rx_front.sv` taken from release 2.0's RTL), and the changed copies that must fail |
| `make check-macro-read`, `make fault-macro-read` | the k-induction proof (SymbiYosys) that the lane buffer reads the macros' data only after an enabled read edge, in seconds, and the faulty copy that must fail |
| `make equiv-release-units`, `make fault-equiv-release-units` | each unit that release 1.2 changed, synthesized alone, against release 1.1's unit from its reset (clock gates as enables, SRAM gates wired through) and against the RTL it was synthesized from, the mapper and lane buffer taken from release 2.0's RTL, about a minute; and the three faulty copies that must fail (a gearbox gate without its late term, mutants 14 and 106) |
| `make power-parts` | the sign-off's power split by part, unit and lane (`POWER_DIR`, `POWER_NETLIST`); `make load-rates` measures the register groups' load rates on the workload |
| `make check-frozen-extract` | the committed outline, macros and pins of release 1.1 against a new extract of release 1.1's final DEF (run `make release-1.1` first) |
| `make check-release-1-2-extract`, `make fault-release-1-2-extract` | the committed die, macros and pins of release 1.2 (`signoff/release_1_2_pins.def`, the start of a derivative that keeps the ports and the pin order) against a new extract of release 1.2's final DEF (run `make release-1.2` first, or name the DEF in `RELEASE_1_2_DEF`), and a copy with two south pins swapped that it must fail |
| `make release-1.1` | exports release 1.1's commit (2f9c35a) into `build/release_1_1/` and runs its own `make signoff` there, which rebuilds release 1.0 to GDS, applies the lane alarm ECO of release 1.1 to it, and signs off both with their own checks and views; the exported tree has no locked copy of the limits and testbench beside it, so the lock check of both sign-offs reads not applicable. Pass `THREADS` and `SIGNOFF_JOBS` as for `make signoff`. CI does not run it |
| `make model-test`, `make fifo-test` | the reference model's self-checks and vector files, and the Gray FIFO at every allowed depth |

`build/` is where every result goes; it is not committed, and `make` rebuilds
each result from committed files.
