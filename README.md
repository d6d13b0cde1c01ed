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

The picture is the final layout of the clean run of commit acf15a2
(`make picture`, fill left out): the two frame memories upright against the
east edge with the out_* wires crossing them on M5 to M7, the nine 64 x 28
memories in a column west of them, and the eight histogram banks in the
southwest. Every routing layer is drawn: M1 and M2 pale under the rest, M3
and M4 blue, M5 and up orange. The layout has no signal wire on M1, M8 or
M9, so the wires shown are on M2 to M7.

## Release

Release 1.2 is the RTL of commit db148af and the flow of commit acf15a2,
built once from a clean checkout with an empty build folder; later commits
change documents and run records only. It is **not signed off**: the release
run of the sign-off command (`signoff run signoff/mce.toml --release`) fails
on the die area goal alone (46,200 um2 against 38,700 um2), which the
specification's frame memories set (below). That run passed the other 28
checks, the record included, and gave `SIGNOFF FAIL mce (not signed off): 28
passed; failed: goals` (Release runs, in runs/). Releases 1.1 (flow
of commit 452e9bf) and 1.0 (flow of commit 980d5cd) are superseded (Release
runs, in runs/).

## Status

The block is **not signed off**: one goal of the specification is missed.
Every timing, clock, electrical, physical and functional check of the
sign-off command passes. The open goal is the die area.

The figures come from one `make signoff THREADS=8` (the flow, the sign-off
command and the project's own checks, 104 minutes) from a clean checkout of
commit acf15a2 with an empty build folder, and from `make views` on the same
build. The RTL is frozen at commit db148af (three classes, 19 macros). In
that run the sign-off command gave `SIGNOFF FAIL mce (not signed off): 27
passed; failed: record; open: goals`, because the committed record still
held release 1.1's figures (1,430 excepted endpoints against 1,408 now, with
the new clock tree's gate clones). `signoff run signoff/mce.toml --record`
on the same layout then wrote runs/signoff.csv and gave `SIGNOFF OPEN mce
(not signed off): 27 passed; open: goals`. `make ci`, the test command,
passed from an empty build folder in a clean checkout of commit 4d8a56d,
whose flow before the clock tree is that of acf15a2.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Pixel clock setup, SS, func and shift | 1.176 ns, slack >= 0 | +32.7 ps (func, SS), the classifier's product stage | sign-off, slack |
| Hold, SS, TT and FF, func and shift | slack >= 0 | +14.55 ps at FF (a scan shift step between two template words), +27.3 ps at TT, +45.4 ps at SS | sign-off, slack |
| Port budgets and port register skew | as locked | met; port registers within 24.1 ps of the mean arrival at SS (limit 58.8 ps) | sign-off, sdc and clocks |
| pix_clk insertion | <= 350 ps | 298.5 ps SS, 228.9 ps TT, 189.5 ps FF | `make clock-report` |
| pix_clk skew | <= 80 ps | 52.1 ps SS, 38.9 ps TT, 31.7 ps FF | `make clock-report` |
| Clock pin slew at TT | <= 60 ps | 54.0 ps, 0 of 8,461 pins over | sign-off, clocks |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | met | sign-off, electrical |
| Routing | 0 markers, signals M1 to M7 | 0 markers, no open or short, nothing above M7 | sign-off, routing |
| DRC and LVS | no rule beyond stock blocks' | DRC: 0 violations of 258 rules beyond the 50,942 markers of the 16 classes that stock blocks break (98 of 486 windows, as the command draws them); LVS 7 of 7 (the kit has no LVS deck, so the metal is traced to the cells' pins) | sign-off, drc and lvs |
| Static IR drop | <= 2% per rail | 1.85% VDD, 1.82% VSS (13.0 and 12.7 mV), an estimate on the stated memory powers | sign-off, ir |
| Power in the workload | recorded | 79.2 mW at TT (66.1 mW in the memories, an estimate) | sign-off, power |
| Throughput | >= 1995 pixels per 1000 cycles | 2000 | bench `+test=workload` |
| Size | about 50,000 placed instances and 19 macros | 68,938 placed cells and 19 macros; synthesis gives 58,237 cells, and the flow adds 10,763 (15.6%): 8,099 repair buffers, 1,967 hold buffers, 654 clock tree cells, 27 port buffers, 16 others | `make cell-report`, sign-off size |
| Function | bench, coverage, mutants, gate-level | 16 of 16 bench items, lines 99.7% and branches 98.8%, mutants 29 of 30 and 19 of 20, gatesim 24 of 24 | sign-off |
| Scan | 8 chains, shift through each | pass on the final netlist | `make scan-sim` |
| Four-state | no control output unknown after reset | pass on the RTL and the final netlist | `make fourstate-rtl fourstate-netlist` |
| SLVT cells, RVT share | 0, >= 30% | 0 SLVT, 94.7% RVT on the final netlist and GDS | `make vt` |
| Outline | 3:2, 53% starting utilization, die area goal 38,700 um2 | **43.4%** and **46,200 um2** (misses): die 263.250 x 175.500 um; the 53% outline (38,323.2 um2) is lower than one frame memory | `make utilization`, sign-off goals |

The size exceeds the plan on two counts. The plan's figure came before the
RTL: the RTL at three classes synthesizes to 58,237 cells (trial synthesis
gave 57,961 at two classes and 68,176 at four, Trial synthesis and the class
count, in runs/), which is the planned size as built. The flow then adds a
sixth more. Of the 8,099 repair buffers, 7,088 are the ones that the
timing-driven placer keeps from its own design repair, on the high-fanout
nets that synthesis leaves unbuffered (ABC buffering at three classes, in
runs/); the rest come from the later slew and timing repairs. The hold
buffers sit mostly on scan shift steps, where one flop's output goes
straight to the next flop's scan input (1,579 of the hold buffers' 2,068
cell loads are scan inputs), and the clock tree and port buffers are those
of the specification's plan. Nothing was added or removed to reach a size.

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

Weak points that pass, and what is still open:

- Hold at FF has 14.55 ps to spare, on a scan shift step between two
  template words. The gate clones at one tap now arrive within 7.9 ps of
  each other at FF and 15.7 ps at SS (Gate clones at one tap, in runs/),
  where they were up to 21.8 and 24.0 ps apart in release 1.1. A flat
  timing run of the SoC may read a few ps worse than the block alone.
- Setup at SS gave back 4.6 ps to that change (+37.3 to +32.7 ps), and the
  clock pin slew at TT rose from 49.1 to 54.0 ps (limit 60 ps).
- The timing models are now written from the block's derated timing, a
  late and an early model for each mode and corner, scan shift included.
  At every signal port they read at most 0.66 ps optimistic, within the
  1.5 ps that the tables' interpolation error bounds (Getxo-MCE
  integration notes, Timing models). They assume the sign-off output load
  (10 fF) and drivers from BUFx2 to BUFx12f, and were read only by OpenSTA.
- Mutants 18 and 97 still survive the sign-off command's mutant check.
  Mutant 97 (a clock gate enable stuck at 1) is caught by `make
  clock-activity`, the project's check of gated clocks in quiet windows,
  which the sign-off bench cannot hold because it may not reach inside the
  design. Mutant 18 changes only memory reads that nothing uses, and test
  mode still holds that chip enable low; the reasoning is in Bench,
  coverage and mutants, in runs/.

The project's own checks that stand in for what the sign-off command does
not measure (clock report, clock activity and its self-test, scan shift,
four-state, Vt, floorplan) pass on the final layout; `make utilization`
fails at 43.4% and is listed. The closure steps are recorded in runs/. The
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
| `make views` | hand-off views of the final layout (GDS, netlists, SPEF, LEF abstract, early and late Liberty models per mode and corner, stand-alone SDC per mode and corner, Vt report) with their checks; `make views-selftest` shows each check rejecting a broken copy |
| `make clock-report` | pix_clk insertion and skew at every sink at SS, TT and FF, and the spread of gate clones at each tap |
| `make clock-activity` | the testbench's quiet windows with a monitor on every clock gate, which fails on a gated clock that runs there; `make clock-activity-selftest` shows it rejecting a stuck enable |
| `make picture cell-report` | the layout picture of the final DEF, and the final layout's placed cells by origin |
| `make signoff` | every stage to the GDS, the sign-off command with the build folder that make uses, the project's own checks (clock report, clock activity, scan shift, four-state on RTL and netlist, Vt, floorplan, utilization), the picture and the cell report |

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: what the SoC provides and gets
- `runs/`: the table of runs and a record of each run that decided something
