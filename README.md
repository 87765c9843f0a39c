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

Measured on the layout that `make final` builds at commit c38b750 (RTL of
commit 8a23fe8), by the second whole sign-off run (run record *Second whole sign-off, both modes*) and
the project's own checks (`make checks`) on the same layout, unless the row
names another run. Figures that rest on the SRAM's typical-only timing view
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV, both modes | slack >= 0 | +85.1 ps (func, SS); shift +399 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | slack >= 0 | +5.3 ps (FF), +19.9 ps (SS) | sign-off slack |
| Lowest lane's blocks per 1,000 clk_rx cycles | >= 249.9 | 249.99, 0 lost, 0 repeated | workload run |
| Content held at the frame pulse, per lane | within 65 bits of the depth | 4,157 to 4,161 bits against 4,160 (largest deviation 53 bits; 55 in the ppm run) | workload run, `make check-lane-latency` |
| Per-block latency spread in a frame | stated separately | 3.51 block periods (28.6 ns) | workload run |
| clk_otn insertion | <= 350 ps | 139.0 to 270.7 ps (SS) | `make check-clock-tree` |
| clk_otn skew beyond scheduled offsets | <= 80 ps | 71.7 ps (SS), 49.8 ps (FF) | `make check-clock-tree` |
| clk_otn offsets, each | <= 150 ps | SRAM clock pins -47 to -110 ps (SS), -19 to -57 ps (FF), scheduled -60 ps | *Clock offsets* (generated) |
| clk_rx0..3 and clk_cfg insertion and skew | <= 350 ps, <= 80 ps | insertion <= 234.7 ps, skew <= 41.8 ps | `make check-clock-tree` |
| Hold buffers | <= 8% of standard-cell area | 1.04% | `make check-hold-buffers` |
| SLVT share of instances | <= 32% | 0.38% | `make check-vt-share` |
| Static IR drop per rail | <= 2% | 1.97% at worst (2.015% on VSS in the second whole run, before the bump feed points went from three to five) | sign-off power and ir on the same layout, with the feed points of commit 7f504da |
| Utilization at the floorplan | 52% | 52.04% (54.6% after routing) | `make check-utilization` |
| Placed instances | about 50,000 | 48,465 (cells, taps and macros; fill excluded) | final DEF |
| DRC, LVS | no class beyond a stock block's | LVS passes; DRC finds 61 markers of V1.S.3, a class that stock blocks do not have (open) | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | sign-off mutants |

The outline, frozen at RTL freeze: die 286.308 x 76.680 um, core
281.988 x 70.470 um at (2.160, 2.970), sized for 52% utilization.

## Status

The block is **not signed off**. The second whole sign-off run (layout of
commit c38b750) ended SIGNOFF FAIL on ir and drc. The drop was then brought
within 2% by feeding each bump at more points (a run of power and ir alone on
the same layout), and the DRC class is listed in `signoff/pending`, so a whole
run on the current commit is expected to end SIGNOFF OPEN; that whole run has
not been made. The figures in the table come from commit c38b750's layout,
which the current commit's `make final` rebuilds unchanged (only the sign-off's
feed points and documents changed since).

RTL freeze: the RTL is frozen at commit 8a23fe8, with `FIFO_ENTRIES` = 16 and
the outline above. A later RTL change needs a reason from a report, a review
or a failing test, written in its commit.

Closed:
- Specification, interface and design review (`doc/`), reference model
  (`model/`), RTL of every unit, and the self-checking testbench with eleven
  runs, all passing, with coverage and mutants over their bars.
- Constraints for `func` and `shift`; synthesis, floorplan, scan swap and
  stitching, placement, clock trees, routing and the GDS merge, from `make`.
- Setup and hold in both modes at every corner, crossings, equivalence with
  the RTL, structure, LVS, routing and electrical checks in the sign-off.
- The project's own checks of clock insertion, skew and offsets, hold-buffer
  area, SLVT share, utilization, lane latency, the scan shift simulation of
  the stitched and final netlists, and the four-state simulation of the
  synthesized netlist.

Open:
- DRC rule V1.S.3 (corner-to-corner spacing of V1 cuts without an M2
  end-cap): 61 markers in the windows checked, a class that stock blocks do
  not have. The router's own checker holds the technology LEF, which lacks
  the rule, and finds nothing.
- Four-state simulation of the final netlist: `scan_out[0]` and `scan_out[6]`
  stay unknown after reset, because the scan stitch ends chains 0 and 6 on
  storage flip-flops that have no reset. The synthesized netlist passes.
- The SRAM clock offsets spread from -47 to -110 ps at SS around the
  scheduled -60 ps; each is inside the 150 ps limit, but the spread is wide.
- `make signoff` has been run stage by stage (layout, the whole sign-off and
  each own check), not yet as one command from a clean checkout.
- Four mutants survive within the bars (an SRAM write enable stuck at 1 that
  only rewrites an entry already read, a FIFO start one edge later, bit 15 of
  the dropped-block counter, and a resend of an unchanged configuration).
- Power on the workload is 55.2 mW against the plan's estimate of about
  30 mW, 40.7 mW of it in the macros' Liberty power and the specification's
  2 mW per macro; it is an estimate, since the SRAM has a typical view only.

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
| `.ci/run` | what continuous integration runs: the model and FIFO tests, the sign-off's function checks with mutants, the flow through global placement, scan stitching and legal placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan and scan checks with their bad cases |
| `make synth` | synthesis at the slow corner into `build/davangere_map/synth/` |
| `make place` | floorplan, scan swap, global placement and scan stitching |
| `make final` | detailed placement, clock trees, routing and the GDS in `build/davangere_map/final/` |
| `make equiv` | equivalence of the last placed netlist with the RTL |
| `make check-placed`, `make check-faults` | the placed design against the floorplan and scan targets, and each own check on its bad inputs |
| `make signoff` | rebuilds the level to GDS, runs the whole sign-off in both modes and the project's own checks |
| `make model-test`, `make fifo-test` | the reference model's self-checks and vector files, and the Gray FIFO at every allowed depth |

`build/` is where every result goes; it is not committed, and `make` rebuilds
each result from committed files.
