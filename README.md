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

![Routed layout of release 1.2](runs/images/final_1_2.png)

The specification, the interface and the design review are in `doc/`
(*Davangere-MAP specification*, *Davangere-MAP interface*, *Davangere-MAP
design review*). Run records are in `runs/`.

## Targets and results

Release 1.1 figures are those of `make signoff` from a clean checkout of
commit 2f9c35a (run record *Release 1.1 sign-off*). Release 1.2 figures were
measured on the layout that `make` builds at commit ccfaebc and at the
release commit 23d3a48 (the same final DEF), by the whole
sign-off with `--record` (SIGNOFF PASS davangere_map: 30 passed, figures in
`runs/signoff.csv`), the same layout's sign-off under the release bars
(SIGNOFF PASS, 31 passed, the same figures) and the project's own checks on
that layout (run record *Release 1.2 layout*). Figures that rest on the SRAM's typical-only timing
view, on its Liberty power or on the specification's 2 mW per macro are
estimates.

| Target | Limit | Release 1.1 (clean run of 2f9c35a) | Release 1.2 (layout of ccfaebc) | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV, both modes | slack >= 0 | +109.9 ps; shift +371.8 ps | +99.0 ps (func, SS); shift +315.2 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | slack >= 0 | +9.8 ps (FF), +26.5 ps (SS) | +9.9 ps (FF), +31.5 ps (SS) | sign-off slack |
| Lowest lane's blocks per 1,000 clk_rx cycles | >= 249.9 | 249.99 (lane 0), 0 lost, 0 repeated | 249.99 (lane 0), 0 lost, 0 repeated | workload run |
| Content held at the frame pulse, per lane | within 65 bits of the depth | 4,157.0 to 4,161.4 bits against 4,160 | 4,157.0 to 4,161.4 bits | workload run, `make check-lane-latency` |
| Per-lane latency, mean | stated | 550.2 to 558.3 ns (lanes 0 to 3) | 549.7 to 558.4 ns | workload run |
| clk_otn insertion | <= 350 ps | 163.3 to 232.4 ps (SS) | 182.7 to 264.4 ps (SS) | `make check-clock-tree` |
| clk_otn skew beyond scheduled offsets | <= 80 ps | 21.6 ps (SS), 38.4 ps (FF) | 47.1 ps (SS), 52.4 ps (FF) | `make check-clock-tree` |
| clk_otn offsets, each | <= 150 ps, within 15 ps of schedule | SRAM clock pins -56.4 to -62.1 ps (SS) against -60 ps | SRAM clock pins, each driven by its own gate: -53.9 to -62.5 ps (SS) against -60 ps, -32.5 to -37.6 ps (FF) against -35.6 ps | *Clock offsets* (generated) |
| clk_rx0..3 and clk_cfg insertion and skew | <= 350 ps, <= 80 ps | insertion <= 216.8 ps, skew <= 31.6 ps (clk_rx1, SS) | insertion <= 219.9 ps, skew <= 55.7 ps (clk_rx0, SS); clk_cfg skew 13.5 ps | `make check-clock-tree` |
| Clock-tree slew, every pin, SS and FF, both modes | <= 80 ps | 74.9 ps (SS, `clk_rx3_gates/A`) | 74.2 ps (SS, `clk_otn_sram_tap0/A`) | `make check-clock-slew` |
| Hold buffers | <= 8% of standard-cell area | 0.44% | 0.92% | `make check-hold-buffers` |
| SLVT share of instances | <= 32% | 1.04% | 0.38% | `make check-vt-share` |
| Static IR drop per rail | <= 2% | VDD 1.31%, VSS 1.37% (9.6 mV) | VDD 0.73%, VSS 0.76% (5.3 mV) | sign-off ir |
| Die area (frozen outline) | <= 21,954.1 um2 | 21,954.1 um2 | 21,954.1 um2; ports, pins, pin order and outline kept against release 1.1's final DEF | sign-off goals, frozen |
| Utilization at the floorplan | 52% | 54.23% after the ECO | 52.25% as sized in the frozen outline, 54.44% final | `make check-utilization` |
| Placed instances | about 50,000 | 48,286 | 48,635 (44,787 cells, 3,840 taps, 8 macros; fill left out) | final DEF |
| Scan shift, four-state | every chain shifts, no unknown output | pass on the stitched and final netlists | pass on the stitched and final netlists | `make check-scan-shift`, `make check-four-state` |
| DRC, LVS | no class beyond a stock block's | none in the 176 windows that the ECO changed, over the default draw and 17 seeds; LVS passes | none in any of the 232 windows of 10 um, over the default draw and 19 seeds (`DRC_SEEDS`); LVS passes | sign-off drc, lvs; `make drc-windows` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | 99.7% lines, 99.0% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 (survivors 12 and 13 argued equivalent; 14 and 106 caught by the assertion bench and by the unit equivalence against release 1.1) | sign-off mutants |
| Same function as release 1.1 at every port | cycle for cycle after the resets | (the reference) | each of the six changed units proved equal to release 1.1's from its reset, clock gates as enables, SRAM gates wired through; every other RTL file unchanged but for `scan_en`; the lane buffer's read timing under the SRAM gates proved; the whole netlist in one job: no answer (Status) | `make equiv-release-units`, `make check-release-diff`, `make check-macro-read` (CI) |
| Power on the workload at TT (estimate) | own goal <= 35.0 mW | 54.71 mW | 31.15 mW; three instances 93.4 mW | sign-off power, goals |

Power by part on the workload at TT, split from the sign-off's instance list
by `make power-parts` (run records *Power of release 1.1* and *Release 1.2
layout*):

| Part | Release 1.1 (mW) | Release 1.2 (mW) |
|---|---|---|
| Macros, the specification's 2 mW each | 16.000 | 16.000 |
| Macros, Liberty clock pin | 23.493 | 5.305 |
| Macros, Liberty other pins and read data nets | 0.141 | 0.047 |
| Macros, Liberty leakage | 1.031 | 1.031 |
| Flip-flops and their output nets | 8.694 | 4.420 |
| Clock gates and their gated nets | 0.016 | 0.078 |
| Clock-tree buffers and their nets | 3.538 | 2.394 |
| Other logic and its nets | 1.722 | 1.805 |
| Standard-cell leakage | 0.071 | 0.069 |
| **Sum, the sign-off's power_mw** | **54.706** | **31.149** |

The outline, frozen at RTL freeze: die 286.308 x 76.680 um, core
281.988 x 70.470 um at (2.160, 2.970), sized for 52% utilization.

## Status

Release 1.0 (commit 798ef89), release 1.1 (commit 2f9c35a) and release 1.2
(commit 23d3a48) are **signed off**.

Release 1.2, power recovery by clock gating, was signed off under the
release bars on the layout that `make` builds at commit ccfaebc:
`signoff run signoff/davangere_map.toml --release` ended `SIGNOFF PASS
davangere_map: 31 passed; not applicable: antenna, levels, faults`, with
record 96 of 96 against `runs/signoff.csv`, power 31.149 mW against the goal
of 35.0 mW, setup +99.0 ps and hold +9.9 ps (run record *Release 1.2
layout*). `make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`
from a clean checkout of the release commit 23d3a48 beside the locked copy
rebuilt the same final DEF (SHA-256 ad8f65bbd6bb...) in 62 minutes and
ended `SIGNOFF PASS davangere_map: 31 passed; not applicable: antenna,
levels, faults`, with every verdict and figure as above but the simulators'
run time; every own check passed and failed on its bad input, and the views
passed their read-back checks but for the slow model's hold check on
`cfg_addr[4]`, for which the command ended with exit status 2 (fixed since,
see the last item of the list below).

`make release-1.1` rebuilds and signs off releases 1.0 and 1.1 from release
1.1's commit; at commit 548bbdd it rebuilt both final DEFs to the releases'
files (SHA-256 7a4ca2c8e6f6... and d35dded4ead6...) and ended `SIGNOFF PASS
davangere_map: 29 passed; not applicable: lock, frozen, antenna, levels,
faults` and `SIGNOFF PASS davangere_map_eco: 30 passed; not applicable:
lock, antenna, levels, faults`, with every own and view check passing. The
lock check reads not applicable because the exported tree has no locked copy
beside it. That command's own exit status was lost (its outer make was
stopped by mistake while the ECO's sign-off ran; every part ran to its end).

Closed for release 1.2:
- Release 1.1's RTL and testbench folded into `rtl/` and `tb/`; the
  testbench is locked and `signoff lock` passes; the ECO machinery has left
  the head.
- The power analysis of release 1.1 by part, unit, lane and register group
  (run record *Power of release 1.1*), the reason for the RTL change.
- Clock gates on the eight macros and on 3,607 flip-flops in 30 gates
  (*Davangere-MAP specification*, section Power); the interface states that
  nothing at the ports changes; findings P1 to P5 and eleven findings of an
  independent reading of the changed documents, each with its fix and test
  (*Davangere-MAP design review*).
- The locked testbench passes unchanged on the gated RTL; the clock gate
  assertion bench beside it checks every gated register against release
  1.1's next-state logic in every cycle of its twelve runs (`make
  gating-bench`) and fails on each of nine faulty RTL copies (`make
  fault-gating-bench`).
- The layout from synthesis in the frozen outline with release 1.1's pins,
  every target of the table above met on it, DRC of all 232 windows included
  (the default draw and the 19 seeds of `DRC_SEEDS`, all clean).
- The sign-off with `--record` and under the release bars, and the
  integration notes' figures and release notes for release 1.2.
- Scan capture through the gates on the final netlist (`make
  check-scan-capture`, design review R4): every flip-flop behind the 94
  register gates captures as its gate's enable says, and an enable forced
  low changes captured bits behind each of the 30 gates on `scan_en` in
  eight random loads; the eight SRAM gates clock only their macros and are
  not judged by it.
- Equivalence with release 1.1 unit by unit (`make equiv-release-units`,
  run by continuous integration): each of the six units that release 1.2
  changed (gearbox, GMP mapper, lane buffer, output calendar, both
  configuration receivers), synthesized alone, is proved equal to release
  1.1's unit from four cycles of its reset with the clock gates read as
  enables, and equal to the current RTL; a gearbox without its gate's late
  term and mutants 14 and 106 fail (`make fault-equiv-release-units`); every other RTL file differs
  from release 1.1 only by the `scan_en` input and its connections (`make
  check-release-diff`, which fails on a changed synchronizer).
- The lane buffer's read timing under the SRAM gates proved by k-induction
  (`make check-macro-read`, run by continuous integration): the block
  register takes the macros' data only after an enabled read edge, so a
  missing macro edge cannot be seen; a copy that reads one cycle early fails.
- The slow timing model's hold check on `cfg_addr[4]`, which read 1.30 ps
  against the flat block's 17.12 ps at the release commit, 15.82 ps more
  pessimistic where the views' check allows 15 ps. The model session timed
  the two inputs of one register file gate that `cfg_addr[4]` reaches as
  switching together, where the sign-off times each alone. Since commit 250eb6e it times them alone,
  the slow model reads 17.11 ps there and is within -0.75 and +0.39 ps of
  the flat block on all 504 port checks, and `make views` and `make
  fault-views` pass on the release 1.2 layout (run record *Hold of
  cfg_addr[4] in the slow timing model*). Its row left `signoff/pending`,
  which was then empty and is gone.

Open:
- No single tool proof of the whole synthesized netlist against release
  1.1's RTL: `make equiv-release` gives no answer (from an arbitrary start,
  and from the six resets held for six cycles, where 5,588 of release 1.1's
  registers stayed unknown after 2,242 s), and neither did one whole lane.
  What stands for it: each changed unit proved by the equivalence checker
  (closed above), the composition of the units argued in *Davangere-MAP
  specification*, section Checks of release 1.2, and `make equiv` for the
  netlist against the current RTL. The eight SRAM gates are wired through
  in the unit proofs and rest on the argument of section Macro gates, the
  k-induction proof of the read timing (closed above) and the macro gate
  checkers of the assertion bench.
- The sign-off's mutant check cannot run the assertion bench, so mutants 14
  and 106 stay survivors there (27 of 30 and 19 of 20, above the bars); the
  bench catches both made in every lane or receiver, and the unit
  equivalence against release 1.1 ends not equivalent on both.
- The twelve runs take 83 s together against the sign-off's guide of 40 s.
- From before: mutants 26 and 91 of the seed-2 draw, argued equivalent at
  the ports without a tool; mutant 0 of seed 2 caught by chance in about one
  frame in 650.
- Power is an estimate: the SRAM has a typical view only, and most of the
  saving is the clock-pin energy that the kit's SRAM Liberty view charges on
  every edge, which a compiled SRAM may already save by its own enable.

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
| `.ci/run` | what continuous integration runs, in 15 to 20 minutes on this machine (14 min 41 s at commit 5d983a5 with nothing else running; 18 min 46 s at commit bdc751d, with the ECO's checks added and two DRC draws running beside it; 16 min 59 s at commit 9559380, with the added checks for other mutant draws; 26 min 31 s at commit 88131c1, with the gated RTL's slower runs and a whole sign-off running beside it; 21 min 6 s at commit efcb8e6, with an equivalence job beside it; 20 min 58 s at commit 615b515, with the unit equivalence, the check of the files outside the units and the read-timing proof added, and an equivalence job beside it; 23 min 22 s at commit fc2713a, with the unit equivalence's three bad inputs and two equivalence jobs beside it): the model and FIFO tests, the sign-off's function checks with coverage and mutants, the clock gate assertion bench with its faulty copies, the flow through global placement, scan stitching and legal placement, equivalence of the placed netlist with the RTL, equivalence of release 1.2's changed units with release 1.1's, the check of the files outside them and the proof of the lane buffer's read timing, each with its bad input, the early sign-off on the placed design, and the floorplan and scan checks with their bad cases; the ECO's lock, design and bench left CI with the ECO machinery when release 1.1 was folded into the source |
| `make synth` | synthesis at the slow corner into `build/davangere_map/synth/` |
| `make place` | floorplan, scan swap, global placement and scan stitching |
| `make final` | detailed placement with the clock gates at their sinks, clock trees, routing, the ECO stage and the GDS in `build/davangere_map/final/`; the floorplan keeps release 1.1's outline, macros and pins (`FLOORPLAN_OUTLINE`) |
| `make views` | the hand-off views in `build/davangere_map/views/` and their read-back checks (`make fault-views` shows each check failing on a bad input) |
| `make ir-levels` | a diagnosis of where the static drop is spent, by metal and via level |
| `make equiv` | equivalence of the last placed netlist with the RTL |
| `make check-scan-capture`, `make fault-scan-capture` | scan capture through the clock gates on the final netlist: eight random loads captured as built and with every `scan_en` gate's enable forced low (about 11 minutes beside other work), and the two bad netlists that it must fail |
| `make check-placed`, `make check-faults` | the placed design against the floorplan and scan targets, and each own check on its bad inputs |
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
