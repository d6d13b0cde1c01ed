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

The picture is the final layout of the clean run of commit 452e9bf
(scripts/routed_image.py, fill left out): the two frame memories upright
against the east edge with the out_* wires crossing them on M5 to M7, the
nine 64 x 28 memories in a column west of them, and the eight histogram
banks in the southwest. Blue lines are M3 and M4, orange M5 to M7.

## Release

Release 1.1 is the RTL of commit db148af and the flow of commit 452e9bf,
built once from a clean checkout with an empty build folder; later commits
change documents only. It is **not signed off**: the release run of the
sign-off command (`signoff run signoff/mce.toml --release`) fails on the
die area goal alone, with 28 checks passed (Release runs, in runs/). Release 1.0
(flow of commit 980d5cd) failed that run on hold, clock pin slew and the
die area, and is superseded.

## Status

The block is **not signed off**: one goal of the specification is missed.
Every timing, clock, electrical, physical and functional check of the
sign-off command passes, and its verdict is `SIGNOFF OPEN mce (not signed
off): 28 passed; open: goals`. The open goal is the die area, which the
specification's frame memories set (below).

The figures come from one `make signoff` (the flow, the sign-off command and
the project's own checks) from a clean checkout of commit 452e9bf with an
empty build folder, and from `make views` on the same build. The RTL is
frozen at commit db148af (three classes, 19 macros); later commits change
the flow and documents only. The sign-off figures were recorded on the same
layout by `signoff run signoff/mce.toml --record` (runs/signoff.csv).
`make ci`, the test command, passed from an empty build folder in a clean
checkout of commit debd2b7, whose flow is that of 452e9bf.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Pixel clock setup, SS, func and shift | 1.176 ns, slack >= 0 | +37.3 ps (func, SS), the classifier's product stage | sign-off, slack |
| Hold, SS, TT and FF, func and shift | slack >= 0 | +1.96 ps at FF, +18.4 ps at TT, +42.2 ps at SS, a scan shift step between two template words | sign-off, slack |
| Port budgets and port register skew | as locked | met; port registers within 26.1 ps of the mean arrival at SS (limit 58.8 ps) | sign-off, sdc and clocks |
| pix_clk insertion | <= 350 ps | 290.5 ps SS, 229.1 ps TT, 195.6 ps FF | `make clock-report` |
| pix_clk skew | <= 80 ps | 51.6 ps SS, 44.1 ps TT, 42.2 ps FF | `make clock-report` |
| Clock pin slew at TT | <= 60 ps | 49.1 ps, 0 of 8,461 pins over | sign-off, clocks |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | met | sign-off, electrical |
| Routing | 0 markers, signals M1 to M7 | 0 markers, no open or short, nothing above M7 | sign-off, routing |
| DRC and LVS | no rule beyond stock blocks' | DRC: 0 violations of 258 rules beyond the 51,185 markers of the 16 classes that stock blocks break (98 of 486 windows, as the command draws them); LVS 7 of 7 (the kit has no LVS deck, so the metal is traced to the cells' pins) | sign-off, drc and lvs |
| Static IR drop | <= 2% per rail | 1.85% VDD, 1.82% VSS (13.0 and 12.7 mV), an estimate on the stated memory powers | sign-off, ir |
| Power in the workload | recorded | 79.3 mW at TT (66.1 mW in the memories, an estimate) | sign-off, power |
| Throughput | >= 1995 pixels per 1000 cycles | 2000 | bench `+test=workload` |
| Function | bench, coverage, mutants, gate-level | 16 of 16 bench items, lines 99.5% and branches 98.6%, mutants 29 of 30 and 19 of 20, gatesim 24 of 24 | sign-off |
| Scan | 8 chains, shift through each | pass on the final netlist | `make scan-sim` |
| Four-state | no control output unknown after reset | pass on the RTL and the final netlist | `make fourstate-rtl fourstate-netlist` |
| SLVT cells, RVT share | 0, >= 30% | 0 SLVT, 94.6% RVT on the final netlist and GDS | `make vt` |
| Outline | 3:2, 53% starting utilization, die area goal 38,700 um2 | **43.4%** and **46,200 um2** (misses): die 263.250 x 175.500 um; the 53% outline (38,323.2 um2) is lower than one frame memory | `make utilization`, sign-off goals |

Open items, each listed in `signoff/pending` with its figure:

- **Starting utilization and die area.** The frame memories can only be
  routed upright (Pin access on the rotated frame memories, in runs/), so the core must hold
  one memory length (166.6 um), and the die is 46,200 um2 at 43.4% against
  53% and the die area goal of 38,700 um2. The 53% outline would have a core
  151.2 um tall. Three ways to the 53% outline were tried: the router's own
  pin access to the memories turned 90 degrees (with via-in-pin access,
  offsets and mirrored orientations), seven drawn pin escapes checked by the
  router and the kit's DRC deck, and the upright memories, which route clean
  but need the taller core. This follows from the specification's memories
  and cannot be met with them; `make utilization` fails on it, and the
  sign-off command lists the goal as open.

Two weak points that pass are worth knowing. Hold at FF has 1.96 ps to
spare, on a scan shift step between two template words whose gate clones
arrive 45 ps apart (Worst paths of the final layout, in runs/); a flat timing run of the SoC may
read a few ps worse than the block alone. And the models in the hand-off
views are optimistic by up to about 33 ps at SS at the ports
(Getxo-MCE integration notes, Checks of the views).

The project's own checks that stand in for what the sign-off command does
not measure (clock report, scan shift, four-state, Vt, floorplan) pass on
the final layout; `make utilization` fails at 43.4% and is listed. The
closure steps are recorded in runs/ (Third pass, for the last one). The
design has one level, so flat timing across a hierarchy does not apply.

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
| `make cts groute route eco final` | clock tree; port buffers, clock leaf drive on global route wires and global route; detailed route; timing ECO on the routed database; fill and GDS |
| `make views` | hand-off views of the final layout (GDS, netlists, SPEF, LEF abstract, Liberty per corner, stand-alone SDC, Vt report) with their checks |
| `make clock-report` | pix_clk insertion and skew at every sink at SS, TT and FF |
| `make signoff` | every stage to the GDS, the sign-off command and the project's own checks (clock report, scan shift, four-state on RTL and netlist, Vt, floorplan, utilization) |

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: what the SoC provides and gets
- `runs/`: the table of runs and a record of each run that decided something
