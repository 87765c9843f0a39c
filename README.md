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

![Routed layout](runs/images/final.png)

The specification, the interface and the design review are in `doc/`
(*Davangere-MAP specification*, *Davangere-MAP interface*, *Davangere-MAP
design review*). Run records are in `runs/`.

## Targets and results

Release 1.0 figures were measured on the layout that `make signoff` builds
from a clean checkout of commit 45ce2e4 (RTL of commit 8a23fe8), by the
sign-off run inside it, which ended **SIGNOFF PASS**, and by the project's
own checks in the same command (run record *Clean sign-off with every DRC
window drawn*). The layout and the recorded figures equal those of the clean
run at 36b8ac3 (run record *Clean sign-off from one make command*) and of the
release run at 798ef89. Release 1.1 figures were measured on the lane alarm
ECO built at commit 96e4645, by the ECO's whole sign-off run with
`--record` at commit d6a9161 (SIGNOFF PASS) and `make eco-checks` on that
layout (run record *Release 1.1: the lane alarm ECO*). The same figures came
out of `make signoff` from a clean checkout of commit 2f9c35a, release 1.1,
which rebuilt both layouts to the same files and signed off both releases
(run record *Release 1.1 sign-off*). Figures that rest on the SRAM's
typical-only timing view or on the specification's 2 mW per macro are
estimates.

| Target | Limit | Release 1.0 (45ce2e4, clean run) | Release 1.1 (ECO of 96e4645; clean run of 2f9c35a) | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV, both modes | slack >= 0 | +109.2 ps (func, SS); shift +369.9 ps | +109.9 ps; shift +371.8 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | slack >= 0 | +9.8 ps (FF), +26.5 ps (SS) | +9.8 ps (FF), +26.5 ps (SS) | sign-off slack |
| Lowest lane's blocks per 1,000 clk_rx cycles | >= 249.9 | 249.99 (lane 0), 0 lost, 0 repeated | 249.99 (lane 0), 0 lost, 0 repeated | workload run |
| Content held at the frame pulse, per lane | within 65 bits of the depth | 4,157.0 to 4,161.4 bits against 4,160 (largest deviation 53 bits; 55 in the ppm run) | 4,157.0 to 4,161.4 bits | workload run, `make check-lane-latency` |
| Per-lane latency, mean (min to max) | stated | lane 0 550.2 (529.8 to 570.5) ns, lane 1 552.9 (532.7 to 572.8) ns, lane 2 555.6 (534.3 to 575.7) ns, lane 3 558.3 (537.6 to 578.5) ns | the same | workload run |
| ALARM[15:8] bit after its event | 61 ns (lock loss), 62 ns (lost clock) | not in release 1.0 | checked at every planned edge, without metastability | outage and stopped_clock runs |
| clk_otn insertion | <= 350 ps | 163.3 to 232.4 ps (SS) | 163.3 to 232.4 ps (SS) | `make check-clock-tree` |
| clk_otn skew beyond scheduled offsets | <= 80 ps | 21.6 ps (SS), 38.5 ps (FF) | 21.6 ps (SS), 38.4 ps (FF) | `make check-clock-tree` |
| clk_otn offsets, each | <= 150 ps, within 15 ps of schedule | SRAM clock pins -56.2 to -61.9 ps (SS) against -60 ps, -32.6 to -35.5 ps (FF) against -34.9 ps | -56.4 to -62.1 ps (SS), -32.7 to -35.6 ps (FF) | *Clock offsets* (generated) |
| clk_rx0..3 and clk_cfg insertion and skew | <= 350 ps, <= 80 ps | insertion <= 216.8 ps, skew <= 31.4 ps (clk_rx1, SS) | insertion <= 216.8 ps, skew <= 31.6 ps (clk_rx1, SS); clk_cfg skew 14.4 ps | `make check-clock-tree` |
| Clock-tree slew, every pin, SS and FF, both modes | <= 80 ps | 75.0 ps (SS, `clk_rx3_gates/A`) | 74.9 ps (SS, `clk_rx3_gates/A`) | `make check-clock-slew` |
| Hold buffers | <= 8% of standard-cell area | 0.42% | 0.44% | `make check-hold-buffers` |
| SLVT share of instances | <= 32% | 0.77% | 1.04% | `make check-vt-share` |
| Static IR drop per rail | <= 2% | VDD 1.31%, VSS 1.37% (9.6 mV) | VDD 1.31%, VSS 1.37% (9.6 mV) | sign-off ir |
| Die area (frozen outline) | <= 21,954.1 um2 | 21,954.1 um2 | 21,954.1 um2, outline, pins and placement frozen | sign-off goals, frozen |
| Utilization at the floorplan | 52% | 52.04% (54.00% after the ECO stage) | 54.23% after the ECO | `make check-utilization` |
| Placed instances | about 50,000 | 47,871 (44,023 cells, 3,840 taps, 8 macros; fill left out) | 48,286 (601 added, 186 removed) | final DEF |
| ECO size | own goals: <= 640 added, <= 205 removed, 0 moved or resized, <= 1,500 nets rerouted | not an ECO | 601 added, 186 removed, 0 moved, 0 resized, 1,343 nets rerouted | sign-off frozen, goals |
| DRC, LVS | no class beyond a stock block's | none in all 232 windows of 10 um, over the default draw and 27 seeds; LVS passes | none in the 176 windows that the ECO changed, over the default draw and 17 seeds; LVS passes | sign-off drc, lvs; `make drc-windows`, `make eco-drc-windows` |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | 99.7% lines, 99.2% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 (19 of 20 before the send-rule trials) | 29 of 30, 20 of 20 | sign-off mutants |
| Power on the workload (estimate) | | 54.67 mW at TT, 40.66 mW of it in the macros | 54.71 mW, 40.67 mW in the macros | sign-off power |

The outline, frozen at RTL freeze: die 286.308 x 76.680 um, core
281.988 x 70.470 um at (2.160, 2.970), sized for 52% utilization.

## Status

Release 1.2, power recovery by clock gating, is **in work**: the same
function as release 1.1 at every port, laid out again from synthesis in the
frozen outline with the same pins. Release 1.1's RTL and testbench patches
are folded into `rtl/` and `tb/`, byte for byte the copies that the patches
built at release 1.1, and the ECO machinery that applied them has left the
head. The testbench is now locked. The layout that `make` builds at the head
is not signed off, and every figure in the table above belongs to the
release and commit that its column names. Releases 1.0 and 1.1 are rebuilt
and signed off from release 1.1's commit by `make release-1.1` (below).

Release 1.0 is **signed off**. `make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`, run as one command from a clean checkout of commit
45ce2e4 with an empty build folder, rebuilt the level to GDS through the ECO
stage and ended `SIGNOFF PASS davangere_map: 29 passed`; every own check in
it passed, the checks of the routed block failed on their bad inputs, and
the hand-off views and their read-back checks passed. The command ended with
status 0 (run record *Clean sign-off with every DRC window drawn*). Release
1.0 is commit 798ef89, signed off under the release bars from a clean
checkout of that commit (run record *Release 1.0 sign-off*). Its RTL, flow
scripts and layout are unchanged since: `make` still builds the same final
DEF.

Release 1.1 adds ALARM[15:8], the lane alarms, as a functional ECO on
release 1.0's routed database (run record *Release 1.1: the lane alarm
ECO*). Its RTL and testbench changes are patches in `eco/` that make applies
to a copy, and `make eco-layout` copies the synthesized difference into the
release's final database without moving a cell. On the ECO layout of commit
96e4645 every own check passed with its bad inputs (`make eco-checks`), and
the ECO's whole sign-off with `--record`, at commit d6a9161 with the final
testbench patch, ended `SIGNOFF PASS davangere_map_eco: 30 passed`; its
figures are in `runs/signoff.csv`. Under the release bars, `signoff run
signoff/davangere_map_eco.toml --release` at commit d75cf7c on the same
layout ended `SIGNOFF PASS davangere_map_eco: 31 passed`, with every recorded
figure within its bound. `make signoff` signs off release 1.0 and then the
ECO. Release 1.1 is **signed off**, and is commit 2f9c35a. `make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`, run as one command from a
clean checkout of that commit with an empty build folder, ended `SIGNOFF
PASS davangere_map: 29 passed` and `SIGNOFF PASS davangere_map_eco: 30
passed`, rebuilt both final DEFs to the same files, rewrote
`runs/signoff.csv` to the same bytes, and passed every own check and view
check of both layouts (run record *Release 1.1 sign-off*).

RTL freeze: the RTL is frozen at commit 8a23fe8, with `FIFO_ENTRIES` = 16 and
the outline above. A later RTL change needs a reason from a report, a review
or a failing test, written in its commit.

Closed:
- Specification, interface and design review (`doc/`), reference model
  (`model/`), RTL of every unit, and the self-checking testbench with twelve
  runs, all passing, with coverage and mutants over their bars.
- Constraints for `func` and `shift`, with an 80 ps limit on clock-path
  slew; synthesis, floorplan and power grid, scan swap and stitching,
  placement, clock trees with the SRAM offsets realized last, routing, an
  ECO stage on the routed database and the GDS merge, from `make`.
- Every check of the sign-off in both modes, DRC and the static drop among
  them (run records *DRC V1.S.3: grid vias without end-cap* and *Static drop
  margin*).
- The project's own checks of clock insertion, skew and offsets, clock-tree
  slew, hold-buffer area, SLVT share, utilization, lane latency, the scan
  shift simulation of the stitched and final netlists, and the four-state
  simulation of the synthesized and final netlists.
- Hand-off views (`make views`): GDS, abstract LEF, Liberty models at SS, TT
  and FF, netlists with and without supplies, SPEF per corner and standalone
  SDC per mode, each read back by a check that fails on its bad input. The
  integration notes are *Davangere-MAP integration* in `doc/`.
- DRC over the die of release 1.0: the sign-off's default draw and 27
  seeded draws (`make drc-windows`) checked all 232 windows of 10 um, all
  clean (run record *DRC windows of the whole die*). The own deck run that
  stood in for the last window until seed 474 drew it has been removed,
  with its comparison, since the draws hold every window.
- Release 1.1: the change specified in the interface and the
  specification, reviewed from those documents and the requirements
  (findings E1 to E11 in *Davangere-MAP design review*, each fixed); the RTL
  and testbench patches, the testbench written from the documents by another
  author than the RTL patch's; the ECO script with its clock-leaf check,
  which fails on a gated leaf (`make fault-eco-gated-leaf`); the ECO's own
  sign-off configuration with the [frozen] table and its size goals; the
  ECO's whole sign-off (SIGNOFF PASS, recorded, and again under the release
  bars); every own check on the ECO
  layout; the hand-off views of the ECO layout (`make eco-views`), each read
  back by its check, which fails on its bad input; CI runs the ECO's lock,
  design and bench; `make signoff` from a clean checkout of the release
  commit, which signed off both releases with the figures of the table.
- After release 1.1, checks written from the documents for the survivors
  of two other mutant draws (seeds 2 and 3) were added to the testbench
  patch (*Davangere-MAP specification*, section Checks for other mutant
  draws). On the patched RTL of commit 1c73216 those draws catch every
  mutant that their proofs leave, but two of seed 2. The RTL and the
  layouts are unchanged by them. The ECO's whole sign-off under the release
  bars at that commit, on the release 1.1 layout, ended `SIGNOFF PASS
  davangere_map_eco: 31 passed` (run record *Release 1.1 sign-off*).
- Mutant 105 is caught by the send-rule trials. Mutant 14 (an SRAM write
  enable stuck at 1) is equivalent at the ports; the argument is in the
  specification's verification section, and the sign-off still lists it as
  a survivor.

Open:
- Two mutants of the draw with seed 2 (26 and 91) survive the checks added
  after release 1.1. Both are argued equivalent at the ports under the
  interface's conditions, 91 only for resets of the stated width and with
  `test_mode` low; neither argument was checked by a tool
  (*Davangere-MAP specification*, section Mutants).
- The added checks make the twelve runs take 36.6 s together on one core,
  near the sign-off's guide of 40 s, and 59 s beside the other checks of a
  whole sign-off, where the gate-level check then took 1,886 s.
- One of the added checks (the exact Cm law) catches mutant 0 of seed 2
  only because that mutant changes Cm in about one frame in 650, so a
  shorter run could miss it.
- Power on the workload is 54.67 mW against the plan's estimate of about
  30 mW, 40.66 mW of it in the macros' Liberty power and the specification's
  2 mW per macro; it is an estimate, since the SRAM has a typical view only.
  No limit of the specification applies to it.

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`,
`/opt/orfs/flow/platforms/asap7`), Python 3, Verilator, Yosys, OpenROAD,
KLayout and the sign-off command `signoff`, which is the project's sign-off and
is required. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; every
command that names them lives in `tools/`.

| Command | What it does |
|---|---|
| `signoff run signoff/davangere_map.toml --only lock,design,bench` | the test command: the locked limits, the design description and every testbench run on the RTL |
| `.ci/run` | what continuous integration runs, in 15 to 20 minutes on this machine (14 min 41 s at commit 5d983a5 with nothing else running; 18 min 46 s at commit bdc751d, with the ECO's checks added and two DRC draws running beside it; 16 min 59 s at commit 9559380, with the added checks for other mutant draws): the model and FIFO tests, the sign-off's function checks with coverage and mutants, the flow through global placement, scan stitching and legal placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan and scan checks with their bad cases; the ECO's lock, design and bench left CI with the ECO machinery when release 1.1 was folded into the source |
| `make synth` | synthesis at the slow corner into `build/davangere_map/synth/` |
| `make place` | floorplan, scan swap, global placement and scan stitching |
| `make final` | detailed placement, clock trees, routing, the ECO stage and the GDS in `build/davangere_map/final/` |
| `make views` | the hand-off views in `build/davangere_map/views/` and their read-back checks (`make fault-views` shows each check failing on a bad input) |
| `make ir-levels` | a diagnosis of where the static drop is spent, by metal and via level |
| `make equiv` | equivalence of the last placed netlist with the RTL |
| `make check-placed`, `make check-faults` | the placed design against the floorplan and scan targets, and each own check on its bad inputs |
| `make drc-windows` | the sign-off's DRC deck on the final layout once for each seed of `DRC_SEEDS`, then the check that the draws hold every window (about 13 minutes a draw at `-j 4`) |
| `make signoff` | rebuilds the level to GDS, runs the whole sign-off in both modes, the project's own checks with their bad inputs and the hand-off views; pin the thread count (`THREADS=8`) to repeat a layout exactly |
| `make release-1.1` | exports release 1.1's commit (2f9c35a) into `build/release_1_1/` and runs its own `make signoff` there, which rebuilds release 1.0 to GDS, applies the lane alarm ECO of release 1.1 to it, and signs off both with their own checks and views; the exported tree has no locked copy of the limits and testbench beside it, so the lock check of both sign-offs reads not applicable. Pass `THREADS` and `SIGNOFF_JOBS` as for `make signoff`. CI does not run it |
| `make model-test`, `make fifo-test` | the reference model's self-checks and vector files, and the Gray FIFO at every allowed depth |

`build/` is where every result goes; it is not committed, and `make` rebuilds
each result from committed files.
