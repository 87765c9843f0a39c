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

Release 2.1 is the compact derivative of release 1.2 (release 2.0) with
four faults of its RTL mended: the control law at the top of the buffer and
after frames of another length, the start after a clk_otn reset, and the
first comma after a clk_rx reset. It keeps release 2.0's outline, sized at
65% utilization instead of release 1.x's 52%, its ports, pins, bumps and 38
spare-cell islands, so it is a drop-in for release 2.0 but not for release
1.x; release 1.2 stays buildable from its own commit (`make release-1.2`).

![Routed layout of release 2.1](runs/images/final_2_1.png)

The specification, the interface, the integration notes and the design
review are in `doc/` (*Davangere-MAP specification*, *Davangere-MAP
interface*, *Davangere-MAP integration*, *Davangere-MAP design review*). Run
records are in `runs/`.

## Targets and results

Release 2.0 figures were measured on the layout that `make` built at commit
08702a1 and at the release commit a72719e (final DEF SHA-256
468762f30a05...), run record *Release 2.0 layout*; release 1.2's are in run
record *Release 1.2 layout*. Release 2.1 figures were measured on the layout
that `make` builds at commit a37413d and later (final DEF SHA-256
4ce9981b954e...): the whole sign-off with `--record` (SIGNOFF PASS
davangere_map: 30 passed, figures in `runs/signoff.csv`), the clean `make
signoff` of the release commit and the DRC draws (run record *Release 2.1
layout*). Figures that rest on the SRAM's typical-only timing view, on its
Liberty power or on the specification's 2 mW per macro are estimates.

| Target | Limit | Release 2.0 (layout of 08702a1) | Release 2.1 (layout of a37413d) | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV, both modes | slack >= 0 | +75.1 ps (func); shift +311.3 ps | +90.3 ps (func); shift +382.0 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | slack >= 0 | +9.9 ps (FF), +30.9 ps (SS) | +9.0 ps (FF), +24.2 ps (SS) | sign-off slack |
| Lowest lane's blocks per 1,000 clk_rx cycles | >= 249.9 | 249.99 (lane 0), 0 lost, 0 repeated | 249.99 (lane 0), 0 lost, 0 repeated | sign-off bench |
| Content held at the frame pulse, per lane | within 65 bits of the depth | 4,157.0 to 4,161.4 bits against 4,160 | 4,157.0 to 4,161.4 bits against 4,160 | workload run, `make check-lane-latency` |
| Per-lane latency, mean | stated | 549.7 to 558.4 ns | 549.7 to 558.4 ns | workload run |
| Faults of release 2.0's RTL (design review L1 to L4, V1) | mended | seen at the ports | grant_stop, close_pulse, otn_reset_start and rx_reset_comma pass, and each fails on release 2.0's RTL | sign-off bench, run record *Release 2.1 layout* |
| clk_otn insertion | <= 350 ps | 175.8 to 262.9 ps (SS) | 179.4 to 265.4 ps (SS) | `make check-clock-tree` |
| clk_otn skew beyond scheduled offsets | <= 80 ps | 56.9 ps (SS), 50.5 ps (FF) | 46.9 ps (SS), 48.8 ps (FF) | `make check-clock-tree` |
| clk_otn offsets, each | <= 150 ps, within 15 ps of schedule | SRAM clock pins -57.0 to -60.8 ps (SS) against -60 ps, -33.6 to -36.5 ps (FF) against -35.0 ps | SRAM clock pins -56.6 to -63.3 ps (SS) against -60 ps, -33.0 to -37.8 ps (FF) against -35.2 ps, each driven by its own gate | *Clock offsets* (generated) |
| clk_rx0..3 and clk_cfg insertion and skew | <= 350 ps, <= 80 ps | insertion <= 216.2 ps, skew <= 62.4 ps (clk_rx0, SS); clk_cfg skew 8.9 ps | insertion <= 213.8 ps, skew <= 59.0 ps (clk_rx1, SS); clk_cfg skew 10.2 ps | `make check-clock-tree` |
| Clock-tree slew, every pin, SS and FF, both modes | <= 80 ps | 73.9 ps (SS, `clkbuf_0_u_lane0_u_fifo__0037_/A`) | 71.3 ps (SS, `clkbuf_0_u_lane0_u_fifo__0042_/A`) | `make check-clock-slew` |
| Hold buffers | <= 8% of standard-cell area | 0.68% | 0.86% | `make check-hold-buffers` |
| SLVT share of instances | <= 32% | 0.18% | 1.34% | `make check-vt-share` |
| Static IR drop per rail | <= 2% | VDD 0.73%, VSS 0.77% (5.4 mV), 26 bumps | 0.77% worst rail (5.4 mV), 26 bumps | sign-off ir |
| Die area, one instance | goal <= 18,100 um2 | 257.796 x 70.200 um = 18,097.3 um2 | 257.796 x 70.200 um = 18,097.3 um2 (release 2.0's outline kept) | sign-off goals |
| Die area, three instances | | 54,291.8 um2 | 54,291.8 um2 | |
| Utilization | 65%, as sized | 64.98% as sized with the spares, 65.97% placed, 67.52% final | 65.44% as sized with the spares, 66.50% placed, 68.13% final | `make check-utilization`, `make check-placed` |
| Ports and pin order | release 1.2's | the same ports, and every pin on release 1.2's edge in release 1.2's order | release 2.0's pins, at release 2.0's positions | sign-off frozen against `signoff/release_1_2_pins.def`; *Davangere-MAP pin positions* |
| Placed instances | about 50,000 | 48,499 (45,120 cells with 608 spare cells, 3,371 taps, 8 macros; fill left out) | 49,685 (46,306 cells with 608 spare cells, 3,371 taps, 8 macros; fill left out) | final DEF |
| Spare cells | about 1% of standard-cell area | 38 islands of 16 cells, 79.8 um2 (1.1%), none used | 38 islands of 16 cells, 79.8 um2 (1.0%), 76 spare scan flip-flops and 38 spare clock gates, none used | `make check-placed`, *Davangere-MAP spare cells* |
| Scan shift, scan capture, four-state | every chain shifts, capture follows the gates, no unknown output | pass on the stitched and final netlists | pass on the stitched and final netlists | `make check-scan-shift`, `make check-scan-capture`, `make check-four-state` |
| DRC, LVS | no class beyond a stock block's | none in any of the 208 windows of 9.915 x 8.775 um (the default draw and the 19 seeds of `DRC_SEEDS`); LVS passes | none in 206 of the 208 windows (the default draw and the 19 seeds); windows (2,7) and (21,3) drawn by no seed (Status); LVS passes | sign-off drc, lvs; `make drc-windows` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | 99.7% lines, 99.0% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 (survivors 12, 13, 14 and 106) | 27 of 30, 19 of 20 (survivors 12, 13, 14 and 107, release 2.0's 106) | sign-off mutants |
| Power on the workload at TT (estimate) | goal <= 35.0 mW | 31.20 mW; three instances 93.6 mW | 31.33 mW; three instances 94.0 mW | sign-off power, goals |

Power by part for release 2.0 is in run record *Release 2.0 layout*; it was
not split again for release 2.1.

## Status

Release 1.0 (commit 798ef89), release 1.1 (commit 2f9c35a), release 1.2
(commit 23d3a48) and release 2.0 (commit a72719e) are **signed off**.
Release 2.1 is the layout that `make` builds at commit a37413d and later
(final DEF SHA-256 4ce9981b954e...), and its release commit is a37413d.
`make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` from a clean
checkout of a37413d beside the locked copy rebuilt that DEF and ended
`SIGNOFF PASS davangere_map: 31 passed; not applicable: antenna, levels,
faults` under the release bars, with record 108 of 108 against
`runs/signoff.csv`; every own check passed and failed on its bad input, the
sample fixes passed with their spares listed, the views passed every
read-back check with the three timing models compared, and `make signoff`
ended with exit status 0 after 103 min 43 s with the checkout unchanged
(run record *Release 2.1 layout*). Continuous integration failed at
a37413d on the release diff, which counted the transcoder's packed register
(commit e967256) as a change outside the proved units; commit 6e75c94 reads
that file from release 2.0's RTL, and CI passed there in 20 min 27 s, from a
clean clone with an empty HOME, beside the clean run's views.
Between a37413d and the commits after it only that list of the release
diff and documents changed, nothing that the layout or the sign-off reads.
Release 2.1 is therefore **signed off** in the sign-off's terms at a37413d,
with two own items open below: the DRC draws hold 206 of the 208 windows,
and V10 of the design review.

Closed for release 2.1:
- The four faults of release 2.0's RTL seen at the ports (design review L1
  to L4): only clean frames enter the rate W, after another frame W is the
  nominal count's, the count stays within 64 words of the nominal count, a
  pulse after a frame with a full FIFO applies the drain count, a full FIFO
  no longer disturbs a frame, a lane holds its content at the configured
  depth until its first pulse after a clk_otn reset, and the first comma
  after a clk_rx reset is checked at negative disparity. Each has a run of
  the testbench that fails on release 2.0's RTL and passes (grant_stop,
  close_pulse, otn_reset_start, rx_reset_comma), the reference model and its
  vectors follow the law, and the clock gate assertion bench checks the
  changed registers against the mended law.
- The mended law's review (design review V1 to V10): a flush clears the
  full mark (V1, with its own part of grant_stop), the drain count is
  clamped to P - 1 (V8), and the documents state the conditions that the
  reading found missing (V3 to V7, V9).
- The checks that compared with release 1.1's RTL run honestly on the
  mended RTL: the gating bench on the current RTL with the mended
  references, the unit equivalence and the file diff on release 2.0's RTL
  for the mended mapper, lane buffer, lane and receive front (*Davangere-MAP
  specification*, section Checks of release 1.2).
- The views' Liberty check compares the typical and fast models with the
  flat block port by port, each with its own corner's libraries and
  parasitics, under the slow model's bounds, and fails on a fast model 20 ps
  optimistic on `otn_valid` or `otn_frame` hold and on a typical model 21 ps
  optimistic on setup (*Davangere-MAP integration*, section Read-back
  checks).
- The interface and specification state eight facts that a verifier had to
  guess: HF_LENGTH after `rst_rxN_n`, where HUNT's search starts, which
  pulse's depth, nominal count and P a count uses, when the OTN_LATENCY
  fields change, the cycles of a frame for the disturbed mark, discarded
  entries as arrivals, the pairing of `rxN_los` with its window, and the
  lane taking the clk_otn bundle at its frame strobe.

Open:
- Windows (2,7) and (21,3) of the die, mostly over the west macros of lanes
  0 and 3, were drawn by none of the 20 DRC draws nor by 57 more seeds whose
  window files were read, so `make check-drc-windows` fails at 206 of 208
  windows on release 2.1's layout (run record *Release 2.1 layout*). The
  sign-off's own drc check passes.
- A cause while the count is raised after a grant stop costs one underrun
  (design review V10): the pulse after the cause's frame applies the count
  computed before it, as in release 2.0.
- Release 2.0's mutant 106 survives as 107: it reaches a count only when a
  cause starts in the first three cycles after a pulse that ends a clean
  frame, which no run places; the assertion bench catches it.
- A frame with a full FIFO can still drop blocks in the rest of the frame
  that holds a grant stop and in the first frame on the drain count, since
  the lane cannot read faster than its data slots; from the pulse that ends
  that frame no block is dropped (grant_stop checks this).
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
- The runs of the design description take 56 s together against the
  sign-off's guide of 40 s.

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
| `.ci/run` | what continuous integration runs, in 12 to 30 minutes on this machine (14 min 41 s at commit 5d983a5 with nothing else running; 18 min 46 s at commit bdc751d, with the ECO's checks added and two DRC draws running beside it; 16 min 59 s at commit 9559380, with the added checks for other mutant draws; 26 min 31 s at commit 88131c1, with the gated RTL's slower runs and a whole sign-off running beside it; 21 min 6 s at commit efcb8e6, with an equivalence job beside it; 20 min 58 s at commit 615b515, with the unit equivalence, the check of the files outside the units and the read-timing proof added, and an equivalence job beside it; 23 min 22 s at commit fc2713a, with the unit equivalence's three bad inputs and two equivalence jobs beside it; 28 min 11 s at commit 9828573, with a whole sign-off and DRC draws beside it; 12 min 22 s at commit a72719e, release 2.0's, with the clean make signoff's own checks beside it; 20 min 27 s at commit 6e75c94, release 2.1's, with the clean make signoff's views beside it): the model and FIFO tests, the sign-off's function checks with coverage and mutants, the clock gate assertion bench with its faulty copies, the flow through global placement, scan stitching and legal placement, equivalence of the placed netlist with the RTL, equivalence of release 1.2's changed units with release 1.1's, the check of the files outside them and the proof of the lane buffer's read timing, each with its bad input, the early sign-off on the placed design, and the floorplan and scan checks with their bad cases; the ECO's lock, design and bench left CI with the ECO machinery when release 1.1 was folded into the source |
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
| `make bench-run TEST=NAME` | one run of the testbench in the simulator, in a few seconds (for example `TEST=grant_stop`) |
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
