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

Release 2.0 is the compact derivative: release 1.2's function, ports and pin
order in an outline sized at 65% utilization instead of 52%, with 38
spare-cell islands for later metal-only fixes. It is not a drop-in for
release 1.x, whose outline and pin positions differ; release 1.2 stays
buildable from its own commit (`make release-1.2`).

![Routed layout of release 2.0](runs/images/final_2_0.png)

The specification, the interface, the integration notes and the design
review are in `doc/` (*Davangere-MAP specification*, *Davangere-MAP
interface*, *Davangere-MAP integration*, *Davangere-MAP design review*). Run
records are in `runs/`.

## Targets and results

Release 1.2 figures were measured on the layout that `make` built at commit
ccfaebc and at the release commit 23d3a48 (the same final DEF, SHA-256
ad8f65bbd6bb...), run record *Release 1.2 layout*. Release 2.0 figures were
measured on the layout that `make` builds at commit 08702a1 and later (final
DEF SHA-256 468762f30a05...): the whole sign-off with `--record` (SIGNOFF
PASS davangere_map: 30 passed, figures in `runs/signoff.csv`) and the
project's own checks on that layout (run record *Release 2.0 layout*).
Figures that rest on the SRAM's typical-only timing view, on its Liberty
power or on the specification's 2 mW per macro are estimates.

| Target | Limit | Release 1.2 (layout of ccfaebc) | Release 2.0 (layout of 08702a1) | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV, both modes | slack >= 0 | +99.0 ps (func); shift +315.2 ps | +75.1 ps (func); shift +311.3 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | slack >= 0 | +9.9 ps (FF), +31.5 ps (SS) | +9.9 ps (FF), +30.9 ps (SS) | sign-off slack |
| Lowest lane's blocks per 1,000 clk_rx cycles | >= 249.9 | 249.99 (lane 0), 0 lost, 0 repeated | 249.99 (lane 0), 0 lost, 0 repeated (the RTL is release 1.2's) | sign-off bench |
| Content held at the frame pulse, per lane | within 65 bits of the depth | 4,157.0 to 4,161.4 bits against 4,160 | 4,157.0 to 4,161.4 bits | workload run, `make check-lane-latency` |
| Per-lane latency, mean | stated | 549.7 to 558.4 ns | 549.7 to 558.4 ns | workload run |
| clk_otn insertion | <= 350 ps | 182.7 to 264.4 ps (SS) | 175.8 to 262.9 ps (SS) | `make check-clock-tree` |
| clk_otn skew beyond scheduled offsets | <= 80 ps | 47.1 ps (SS), 52.4 ps (FF) | 56.9 ps (SS), 50.5 ps (FF) | `make check-clock-tree` |
| clk_otn offsets, each | <= 150 ps, within 15 ps of schedule | SRAM clock pins -53.9 to -62.5 ps (SS) against -60 ps | SRAM clock pins -57.0 to -60.8 ps (SS) against -60 ps, -33.6 to -36.5 ps (FF) against -35.0 ps, each driven by its own gate | *Clock offsets* (generated) |
| clk_rx0..3 and clk_cfg insertion and skew | <= 350 ps, <= 80 ps | insertion <= 219.9 ps, skew <= 55.7 ps (clk_rx0, SS); clk_cfg skew 13.5 ps | insertion <= 216.2 ps, skew <= 62.4 ps (clk_rx0, SS); clk_cfg skew 8.9 ps | `make check-clock-tree` |
| Clock-tree slew, every pin, SS and FF, both modes | <= 80 ps | 74.2 ps (SS, `clk_otn_sram_tap0/A`) | 73.9 ps (SS, `clkbuf_0_u_lane0_u_fifo__0037_/A`) | `make check-clock-slew` |
| Hold buffers | <= 8% of standard-cell area | 0.92% | 0.68% | `make check-hold-buffers` |
| SLVT share of instances | <= 32% | 0.38% | 0.18% | `make check-vt-share` |
| Static IR drop per rail | <= 2% | VDD 0.73%, VSS 0.76% (5.3 mV) | VDD 0.73%, VSS 0.77% (5.4 mV), 26 bumps | sign-off ir |
| Die area, one instance | goal <= 18,100 um2 for release 2.0 | 286.308 x 76.680 um = 21,954.1 um2 | 257.796 x 70.200 um = 18,097.3 um2 | sign-off goals |
| Die area, three instances | | 65,862.3 um2 | 54,291.8 um2 (18% less) | |
| Utilization | 52% (release 1.x), 65% (release 2.0), as sized | 52.25% as sized, 54.44% final | 64.98% as sized with the spares, 65.97% placed, 67.52% final | `make check-utilization`, `make check-placed` |
| Ports and pin order | release 1.2's | (the reference) | the same ports, and every pin on release 1.2's edge in release 1.2's order, at new positions | sign-off frozen against `signoff/release_1_2_pins.def`; *Davangere-MAP pin positions* |
| Placed instances | about 50,000 | 48,635 (44,787 cells, 3,840 taps, 8 macros) | 48,499 (45,120 cells with 608 spare cells, 3,371 taps, 8 macros; fill left out) | final DEF |
| Spare cells | about 1% of standard-cell area | none | 38 islands of 16 cells, 79.8 um2 (1.1%), 76 spare scan flip-flops and 38 spare clock gates, none used | `make check-placed`, *Davangere-MAP spare cells* |
| Scan shift, scan capture, four-state | every chain shifts, capture follows the gates, no unknown output | pass | pass on the stitched and final netlists | `make check-scan-shift`, `make check-scan-capture`, `make check-four-state` |
| DRC, LVS | no class beyond a stock block's | none in any of the 232 windows of 10 um (the default draw and 19 seeds); LVS passes | none in any of the 208 windows of 9.915 x 8.775 um (the default draw and the 19 seeds of `DRC_SEEDS`); LVS passes | sign-off drc, lvs; `make drc-windows` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | 99.7% lines, 99.0% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 (the same survivors 12, 13, 14 and 106) | sign-off mutants |
| Power on the workload at TT (estimate) | goal <= 35.0 mW | 31.15 mW; three instances 93.4 mW | 31.20 mW; three instances 93.6 mW | sign-off power, goals |

Power by part on the workload at TT, split from the sign-off's instance list
by `make power-parts` (run records *Release 1.2 layout* and *Release 2.0
layout*):

| Part | Release 1.2 (mW) | Release 2.0 (mW) |
|---|---|---|
| Macros, the specification's 2 mW each | 16.000 | 16.000 |
| Macros, Liberty clock pin | 5.305 | 5.305 |
| Macros, Liberty other pins and read data nets | 0.047 | 0.038 |
| Macros, Liberty leakage | 1.031 | 1.031 |
| Flip-flops and their output nets | 4.420 | 4.420 |
| Clock gates and their gated nets | 0.078 | 0.079 |
| Clock-tree buffers and their nets | 2.394 | 2.392 |
| Other logic and its nets | 1.805 | 1.766 |
| Spare cells | | 0.098 |
| Standard-cell leakage | 0.069 | 0.068 |
| **Sum, the sign-off's power_mw** | **31.149** | **31.195** |

Outlines: release 1.2's die is 286.308 x 76.680 um with a core of 281.988 x
70.470 um at (2.160, 2.970); release 2.0's die is 257.796 x 70.200 um with a
core of 253.476 x 63.450 um at (2.160, 3.510), frozen at the first trial
(run record *Derivative outline trial*).

## Status

Release 1.0 (commit 798ef89), release 1.1 (commit 2f9c35a), release 1.2
(commit 23d3a48) and release 2.0 (commit a72719e) are **signed off**.

Release 2.0, the compact derivative, is the layout that `make` builds at
commit 08702a1 and later (final DEF SHA-256 468762f30a05...). `make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` from a clean checkout of
the release commit a72719e beside the locked copy rebuilt that DEF and ended
`SIGNOFF PASS davangere_map: 31 passed; not applicable: antenna, levels,
faults` under the release bars, with record 96 of 96 against
`runs/signoff.csv`: die 18,097.3 um2 against the goal of 18,100, power
31.195 mW against 35.0, setup +75.1 ps, hold +9.9 ps, drop 0.77%, as in
the table. Every own check passed and failed on its bad input, the sample
fixes passed with their spares listed, every view passed its read-back
checks, `make signoff` ended with exit status 0 after 60 min 47 s, and the
checkout was left unchanged (run record *Release 2.0 layout*, section Clean
run of the release commit). The sign-off's own draw and the 19 seeds of
`DRC_SEEDS` held all 208 windows of the die clean. Continuous integration
passed at commit a72719e in 12 min 22 s from a clean clone with an empty
HOME.

Closed for release 2.0:
- Release 1.2 kept buildable: `make release-1.2` exports commit 23d3a48
  into `build/release_1_2/` and runs its own `make signoff` there. At commit
  09f01b8 it rebuilt the release's final DEF (SHA-256 ad8f65bbd6bb..., the
  release's) and ended `SIGNOFF PASS davangere_map: 30 passed; not
  applicable: lock, antenna, levels, faults`, with record 96 of 96 against
  release 1.2's `runs/signoff.csv`; the lock check reads not applicable
  because the exported tree has no locked copy beside it. Every own check
  passed and failed on its bad input, and the views passed their read-back
  checks but release 1.2's slow model on `cfg_addr[4]` (next item), so the
  exported `make signoff` ended with exit status 2, as release 1.2's commit
  must.
- The slow timing model's hold on `cfg_addr[4]`, 15.82 ps more pessimistic
  than the flat block in release 1.2, fixed at its cause in the model's
  generation: the model session timed the two inputs of one register file
  gate that `cfg_addr[4]` reaches as switching together, and since commit
  250eb6e it times them one by one, as the sign-off does. On the release
  1.2 layout the slow model then reads 17.11 ps against the block's 17.12
  ps and every view passes its read-back checks (run record *Hold of
  cfg_addr[4] in the slow timing model*); `signoff/pending` is gone.
- The offset table names its layout by the SHA-256 of its DEF and SPEF, so
  a clean `make signoff` leaves the checkout unchanged.
- A committed extract of release 1.2's final DEF (`signoff/release_1_2_pins.def`,
  die, macros and pins, generated by `flow/frozen_extract.py --keep pins`)
  and `make check-release-1-2-extract`, which passed on the exported
  release's DEF and fails on a copy with two south pins swapped.
- The outline trial at 65% (run record *Derivative outline trial*): it
  placed at a density of 0.70, routed globally without overflow and met
  setup with 79.3 ps at SS, so the outline was frozen at it. The own checks'
  bounds follow the derivative (*Davangere-MAP specification*, section
  Release 2.0 outline): 65% within 0.5 points as sized and a placed ceiling
  of 70%, each seen to fail on its bad input.
- Spare cells (section Spare cells): 38 islands inserted by a flow stage as
  fixed cells, clocked from their domains' free trees, kept through every
  repair; the placed-design and scan capture checks count them apart and
  fail on a spare that is used or left untied; the island table and every
  pin's position are generated from the final DEF (*Davangere-MAP spare
  cells*, *Davangere-MAP pin positions*).
- The layout from synthesis with every target of the table met, findings
  D1 to D5 and the findings of an independent reading of the changed
  documents in *Davangere-MAP design review*, and the integration notes for
  release 2.0.
- The placed-design and scan capture checks take a list of the spares that
  a metal-only fix consumes (`USED_SPARES`, `flow/used_spares.txt`, empty
  for the base release). They judge the listed ones as design cells and
  still fail on a used spare that is not listed, on a name outside the
  spare plan and on a listed spare left unused; `make
  check-placed-used-spare` and `make check-scan-capture-used-spare` pass a
  sample fix with its spares listed and fail it without (design review R2
  of release 2.0).
- The bump map keeps 2 um between every two pads: the register file's pads
  moved 0.69 um west to x = 9.469 um, 18 um from lane 0's, on the same
  straps, so the feed points and drop figures are unchanged (R5).
- The utilization and placed-design checks hold the specification's 65% and
  70% as constants of their own, and fail a floorplan built or sized at
  0.70 (R10).
- `make signoff` also runs `check-faults`, so every own check is seen to
  fail on its bad input in one run.

Open:
- No single tool proof of the whole synthesized netlist against release
  1.1's RTL (release 1.2's open item, unchanged by release 2.0, whose RTL is
  release 1.2's): each changed unit of release 1.2 is proved by the
  equivalence checker (`make equiv-release-units`), the composition is
  argued in *Davangere-MAP specification*, section Checks of release 1.2,
  and `make equiv` proves the placed netlist, spares included, equal to the
  current RTL.
- The sign-off's mutant check cannot run the clock gate assertion bench, so
  mutants 14 and 106 stay survivors there (27 of 30 and 19 of 20, above the
  bars); the bench and the unit equivalence both catch them.
- The twelve runs take 83 s together against the sign-off's guide of 40 s.
- Mutants 26 and 91 of the seed-2 draw are argued equivalent at the ports
  without a tool; mutant 0 of seed 2 is caught by chance in about one frame
  in 650.
- Power is an estimate: the SRAM has a typical view only, and most of the
  saving of release 1.2 is the clock-pin energy that the kit's SRAM Liberty
  view charges on every edge.
- No metal-only fix has used a spare yet, so the rule of design review D5
  (keep `base_layers` with no exception) has not been run through the
  frozen check, no flow step writes the chain list of a fix that links a
  spare flip-flop, and the used-spare samples exercise the own checks
  only: their function, equivalence and timing are not checked, and no
  sample puts a spare flip-flop on its chain.
- The register file column was placed at 71.1% of its rows in the outline
  trial, above the placer's target of 0.70: it is sized without its spares
  and taps, and the placed-design check bounds only the whole core (design
  review R1 of release 2.0). Its paths keep over 300 ps of slack and it
  routed without overflow, so release 2.0 keeps it.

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
| `.ci/run` | what continuous integration runs, in 12 to 30 minutes on this machine (14 min 41 s at commit 5d983a5 with nothing else running; 18 min 46 s at commit bdc751d, with the ECO's checks added and two DRC draws running beside it; 16 min 59 s at commit 9559380, with the added checks for other mutant draws; 26 min 31 s at commit 88131c1, with the gated RTL's slower runs and a whole sign-off running beside it; 21 min 6 s at commit efcb8e6, with an equivalence job beside it; 20 min 58 s at commit 615b515, with the unit equivalence, the check of the files outside the units and the read-timing proof added, and an equivalence job beside it; 23 min 22 s at commit fc2713a, with the unit equivalence's three bad inputs and two equivalence jobs beside it; 28 min 11 s at commit 9828573, with a whole sign-off and DRC draws beside it; 12 min 22 s at commit a72719e, release 2.0's, with the clean make signoff's own checks beside it): the model and FIFO tests, the sign-off's function checks with coverage and mutants, the clock gate assertion bench with its faulty copies, the flow through global placement, scan stitching and legal placement, equivalence of the placed netlist with the RTL, equivalence of release 1.2's changed units with release 1.1's, the check of the files outside them and the proof of the lane buffer's read timing, each with its bad input, the early sign-off on the placed design, and the floorplan and scan checks with their bad cases; the ECO's lock, design and bench left CI with the ECO machinery when release 1.1 was folded into the source |
| `make synth` | synthesis at the slow corner into `build/davangere_map/synth/` |
| `make place` | floorplan, scan swap, global placement and scan stitching |
| `make final` | spare-cell islands, global placement, detailed placement with the clock gates at their sinks, clock trees, routing, the ECO stage and the GDS in `build/davangere_map/final/`; the floorplan sizes the core at 65% with the spares counted (`FLOORPLAN_UTILIZATION`) |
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
| `make gating-bench`, `make fault-gating-bench` | the clock gate assertion bench beside the locked testbench: the twelve runs with every gated register checked against release 1.1's next-state logic in every cycle, and the faulty RTL copies that it must fail (about 2 minutes) |
| `make equiv-release` | the synthesized netlist against release 1.1's RTL (commit 548bbdd), clock gates as enables; it gives no answer on release 1.2 (Status) |
| `make check-release-diff`, `make fault-release-diff` | that the RTL files outside the units that `make equiv-release-units` proves differ from release 1.1's only by the `scan_en` input and its connections, and the changed copy that must fail |
| `make check-macro-read`, `make fault-macro-read` | the k-induction proof (SymbiYosys) that the lane buffer reads the macros' data only after an enabled read edge, in seconds, and the faulty copy that must fail |
| `make equiv-release-units`, `make fault-equiv-release-units` | each unit that release 1.2 changed, synthesized alone, against release 1.1's unit from its reset (clock gates as enables, SRAM gates wired through) and against the current RTL, about a minute; and the three faulty copies that must fail (a gearbox gate without its late term, mutants 14 and 106) |
| `make power-parts` | the sign-off's power split by part, unit and lane (`POWER_DIR`, `POWER_NETLIST`); `make load-rates` measures the register groups' load rates on the workload |
| `make check-frozen-extract` | the committed outline, macros and pins of release 1.1 against a new extract of release 1.1's final DEF (run `make release-1.1` first) |
| `make check-release-1-2-extract`, `make fault-release-1-2-extract` | the committed die, macros and pins of release 1.2 (`signoff/release_1_2_pins.def`, the start of a derivative that keeps the ports and the pin order) against a new extract of release 1.2's final DEF (run `make release-1.2` first, or name the DEF in `RELEASE_1_2_DEF`), and a copy with two south pins swapped that it must fail |
| `make release-1.1` | exports release 1.1's commit (2f9c35a) into `build/release_1_1/` and runs its own `make signoff` there, which rebuilds release 1.0 to GDS, applies the lane alarm ECO of release 1.1 to it, and signs off both with their own checks and views; the exported tree has no locked copy of the limits and testbench beside it, so the lock check of both sign-offs reads not applicable. Pass `THREADS` and `SIGNOFF_JOBS` as for `make signoff`. CI does not run it |
| `make model-test`, `make fifo-test` | the reference model's self-checks and vector files, and the Gray FIFO at every allowed depth |

`build/` is where every result goes; it is not committed, and `make` rebuilds
each result from committed files.
