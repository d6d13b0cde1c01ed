# Getxo-MCE

Getxo-MCE is the memory-color enhancer of a camera SoC's ISP pipe. It takes a
stream of 10-bit YCbCr 4:4:4 pixels, two per beat on a 60-bit valid/ready
stream, builds hue histograms over a grid of up to 64 x 32 blocks, scores
each block against programmable color templates, filters the scores over
frames, and scales and rotates the chroma of every pixel by the weights of
the previous frame. It is hardened as one flat block on ASAP7 without the
SLVT mask, at an 850 MHz pixel clock, with an AHB-Lite slave at 400 MHz for
its templates, tables and controls. The SoC carries two copies.

![Routed layout](runs/6_final.png)

The picture is the final layout of commit 980d5cd (scripts/routed_image.py,
fill left out): the two frame memories upright against the east edge with
the out_* wires crossing them on M5 to M7, the nine 64 x 28 memories in a
column west of them, and the eight histogram banks in the southwest. Blue
lines are M3 and M4, orange M5 to M7.

## Release

Release 1.0 is the RTL of commit db148af and the flow of commit 980d5cd;
later commits change documents only. It is **not signed off**: the release
run of the sign-off command does not pass (runs/release.rst), and the open
items below stand.

## Status

The block is **not signed off**. The RTL is frozen at commit db148af (three
classes, 19 macros). The flow reaches a routed, filled GDS with zero router
markers, and the sign-off command's layout checks (routing, DRC, LVS, grid,
IR drop, power, corners, parasitics) pass on it. The figures below come from
the flow at commit 980d5cd and the sign-off run on its layout
(`signoff run signoff/mce.toml --record`), and from the project's own checks
on the same build. That build ran synthesis and placement from an empty
build folder and restarted at the clock tree stage when the flow changed
after it; one uninterrupted `make signoff` from a clean checkout has not
been run at this commit. `make ci` passed from an empty build folder on the
flow of commit 0b79ff9, which is the same through placement.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Pixel clock setup, SS, func and shift | 1.176 ns, slack >= 0 | +44.0 ps (func, SS), a histogram bank's read-modify-write path | sign-off, slack |
| Hold, SS, TT and FF, func and shift | slack >= 0 | **-0.33 ps at FF** at one endpoint (miss); +37.8 ps at SS, +15.8 ps at TT | sign-off, slack |
| Port budgets and port register skew | as locked | met; port registers within 25.4 ps of the mean arrival at SS (limit 58.8 ps) | sign-off, sdc and clocks |
| pix_clk insertion | <= 350 ps | 290.5 ps SS, 227.7 ps TT, 193.4 ps FF | `make clock-report` |
| pix_clk skew | <= 80 ps | 52.0 ps SS, 43.8 ps TT, 40.6 ps FF | `make clock-report` |
| Clock pin slew at TT | <= 60 ps | **61.3 ps at 8 of 8,461 pins** (miss) | sign-off, clocks |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | met | sign-off, electrical |
| Routing | 0 markers, signals M1 to M7 | 0 markers, no open or short, nothing above M7 | sign-off, routing |
| DRC and LVS | no rule beyond stock blocks' | DRC: 0 violations of 258 rules beyond the 51,022 markers of the classes that stock blocks break; LVS 7 of 7 (the kit has no LVS deck, so the metal is traced to the cells' pins) | sign-off, drc and lvs |
| Static IR drop | <= 2% per rail | 1.85% VDD, 1.82% VSS (13.0 and 12.7 mV), an estimate on the stated memory powers | sign-off, ir |
| Power in the workload | recorded | 79.1 mW at TT (66.1 mW in the memories, an estimate) | sign-off, power |
| Throughput | >= 1995 pixels per 1000 cycles | 2000 | bench `+test=workload` |
| Function | bench, coverage, mutants, gate-level | 16 of 16 bench items, coverage 3 of 3, mutants 29 of 30 and 19 of 20, gatesim 24 of 24 | sign-off |
| Scan | 8 chains, shift through each | pass on the final netlist | `make scan-sim` |
| Four-state | no control output unknown after reset | pass on the RTL and the final netlist | `make fourstate` |
| SLVT cells, RVT share | 0, >= 30% | 0 SLVT, 94.6% RVT on the final netlist and GDS | `make vt` |
| Outline | 3:2, 53% starting utilization | **43.4%** (miss): die 263.250 x 175.500 um, 46,200 um2 against the 38,700 um2 goal; the 53% outline (38,323.2 um2) is lower than one frame memory | `make utilization`, sign-off goals |


Open items, each listed in `signoff/pending` with its figure:

- **Hold at FF**, -0.33 ps at one endpoint (`cfg[493]_reg`), in func and
  shift. The routed-database ECO can only swap a cell's Vt, and this path
  holds one RVT inverter; the detailed router failed on every incremental
  ECO that added a cell. The fix planned is a larger hold margin at the
  global route.
- **Clock pin slew at TT**, 61.3 ps at 8 pins against 60 ps. The balancing
  pass's bound is a little loose for the heaviest lane 1 leaves.
- **Starting utilization and die area.** The upright frame memories set the
  core height, so the die is 46,200 um2 at 43.4%, against 53% and the die
  area goal of 38,700 um2. This follows from the specification's memories
  and cannot be met with them.
- The sign-off figures are recorded in `runs/signoff.csv` by the run quoted
  here, whose verdict was `SIGNOFF OPEN mce (not signed off): 25 passed;
  open: slack, clocks, goals`. The release run (`signoff run --release`) is
  quoted in `runs/release.rst`.

The project's own checks that stand in for what the sign-off command does
not measure (clock report, scan shift, four-state, Vt, floorplan) pass on
the final layout; `make utilization` fails at 43.4% and is listed.


The design has one level, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a
link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the four-state simulation, the flow through placement, the Vt report, the floorplan and scan check with its self-test, and signoff's early, placement, macro and grid checks on the placed database |
| `make tech synth floorplan scan place` | one stage each; a stage reruns when the content of its inputs changes |
| `make vt` | Vt mix of every netlist and database built so far |
| `make scan-sim fourstate` | scan shift simulation through every chain, four-state simulation after reset on the RTL and, once it exists, the final netlist |
| `make cts groute route eco final` | clock tree, port buffers and global route, detailed route, timing ECO on the routed database, fill and GDS |
| `make views` | hand-off views of the final layout (GDS, netlists, SPEF, LEF abstract, Liberty per corner, stand-alone SDC, Vt report) with their checks |
| `make clock-report` | pix_clk insertion and skew at every sink at SS, TT and FF |
| `make signoff` | every stage to the GDS, the sign-off command and the project's own checks (clock report, scan shift, four-state on RTL and netlist, Vt, floorplan, utilization) |

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: what the SoC provides and gets
- `runs/`: the table of runs and a record of each run that decided something
