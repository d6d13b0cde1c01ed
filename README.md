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

The picture is the final layout of release 1.4, from the clean run of commit
{{COMMIT}} (`make spares-picture`, fill left out): the two frame memories
upright against the east edge with the out_* wires crossing them on M5 to
M7, the nine 64 x 28 memories in a column west of them, and the eight
histogram banks in the southwest. Every routing layer is drawn: M1 and M2
pale under the rest, M3 and M4 blue, M5 and up orange. The layout has no
signal wire on M1, M8 or M9. The spare clusters are drawn in
runs/spares.png.

## Release

Release 1.4 is release 1.3's routed layout with spare cells, so that a fix
after tape-out can be made in metal alone. A scripted stage
(flow/spares.tcl) places 140 clusters of 14 spares (inverters, NAND2, NOR2,
AOI21, OAI21, XNOR2, two buffers, a scan flop and two spare ties), each with
the tie that holds their inputs, in the white space with every other cell
locked, and routes only the tie nets (Spare cells on release 1.3, in runs/;
the block specification, Spare cells). The function does not change, so ID
still reads **0x4D43_0203**, as in release 1.3.

Release 1.3 is release 1.2's routed layout (RTL of commit db148af, flow of
commit acf15a2) with ECO 1, a scripted change on that database. The ECO adds
STATUS.TABLE_REJECT, a sticky bit that records a table access rejected during
a frame, moves the ID revision to 2, so that ID reads 0x4D43_0203 where
release 1.2 read 0x4D43_0103, and gives every signal port its own buffer at
the pin. rtl/ and tb/ stay at release 1.2; the change is eco/rtl.patch and
eco/tb.patch, which make applies to a copy, and flow/eco1.tcl edits the
frozen final database (ECO 1 on release 1.2, in runs/).

The release is **not signed off**: the die area goal (46,200 um2 against
38,700 um2), which the specification's frame memories set (below), stays
open. {{RELEASE_RUN}} Releases 1.3, 1.2, 1.1 and 1.0 are superseded.

## Status

The figures come from one `make signoff THREADS=8` from a clean checkout of
commit 16b4fdd with an empty build folder (129 minutes). It rebuilt
release 1.2's layout from the frozen scripts, the ECO on it, both sign-off
runs and the project's own checks on both layouts, and `make views` then
built the hand-off views of the ECO layout on that build, from commit
dde94fc, whose timing models have a finer load axis. The sign-off command
gave `SIGNOFF OPEN mce (not signed off): 28 passed; open: goals` on release
1.2's layout, with every recorded figure of release 1.2 equal, and `SIGNOFF FAIL mce-eco1 (not
signed off): 28 passed; failed: record; open: goals` on the ECO layout,
because that checkout held no record of the ECO configuration yet. The
record (runs/signoff.csv) had been written by `signoff run --record` on the
last trial of the ECO stage with the same scripts, and every one of its 14
figures equals the clean run's. Every timing, clock, electrical, physical,
equivalence and functional check passes on both layouts.

| Target (specification) | Limit | Release 1.3 (ECO layout) | Run |
|---|---|---|---|
| Pixel clock setup, SS, func and shift | 1.176 ns, slack >= 0 | +32.4 ps (func, SS), the classifier's product stage (release 1.2: +32.7 ps) | sign-off, slack |
| Hold, SS, TT and FF, func and shift | slack >= 0 | +14.55 ps at FF (a scan shift step between two template words), +27.3 ps at TT, +45.4 ps at SS, as in release 1.2 | sign-off, slack |
| Port budgets and port register skew | as locked | met; port registers within 24.1 ps of the mean arrival at SS (limit 58.8 ps) | sign-off, sdc and clocks |
| pix_clk insertion | <= 350 ps | 298.5 ps SS, 228.9 ps TT, 189.5 ps FF | `make eco1-clock-report` |
| pix_clk skew | <= 80 ps | 52.1 ps SS, 38.9 ps TT, 31.7 ps FF | `make eco1-clock-report` |
| Clock pin slew at TT | <= 60 ps | 54.0 ps | sign-off, clocks |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | met | sign-off, electrical |
| Port isolation | one buffer of its own at every signal port, at the pin | 233 of 233 signal ports (release 1.2: 68 misses) | `make eco1-check-ports` |
| Routing | 0 markers, signals M1 to M7 | 0 markers, no open or short, nothing above M7 | sign-off, routing |
| DRC and LVS | no rule beyond stock blocks' | DRC: 0 violations of 258 rules beyond the 50,940 markers of the classes that stock blocks break; LVS 7 of 7 (the kit has no LVS deck, so the metal is traced to the cells' pins) | sign-off, drc and lvs |
| Static IR drop | <= 2% per rail | 1.85% (13.0 mV), an estimate on the stated memory powers | sign-off, ir |
| Power in the workload | recorded | 79.2 mW at TT, an estimate on the stated memory powers | sign-off, power |
| Throughput | >= 1995 pixels per 1000 cycles | 2000 | bench `+test=workload` |
| Size | about 50,000 placed instances and 19 macros | 69,019 placed cells and 19 macros: 58,175 from synthesis, 8,099 repair, 1,967 hold, 654 clock tree, 27 port and 16 other buffers of the flow, and 81 of ECO 1 | `make eco1-cell-report`, sign-off size |
| ECO targets | cells added <= 81; removed, resized, moved 0; nets rerouted <= 1,000 | 81; 0, 0, 0; 814 | sign-off, frozen and goals |
| Equivalence | the ECO netlist against the patched design | 8,462 of 8,462 registers and 98 of 98 outputs proved against the reference; rtl 7 of 7 | sign-off, equiv and rtl |
| Function | bench, coverage, mutants, gate-level | 16 of 16 bench items on the patched RTL, lines 99.7% and branches 98.8%, mutants 29 of 30 and 19 of 20, gatesim 24 of 24 | sign-off |
| Scan | 8 chains, shift through each | pass on the final netlist, chain 4 now 1,194 flops | `make eco1-scan-sim` |
| Four-state | no control output unknown after reset | pass on the patched RTL and the ECO netlist | `make eco1-fourstate-rtl eco1-fourstate-netlist` |
| SLVT cells, RVT share | 0, >= 30% | 0 SLVT, 94.7% RVT on the final netlist and GDS | `make eco1-vt` |
| Outline | 3:2, 53% starting utilization, die area goal 38,700 um2 | **43.4%** and **46,200 um2** (misses): die 263.250 x 175.500 um; the 53% outline (38,323.2 um2) is lower than one frame memory | `make eco1-utilization`, sign-off goals |

The size exceeds the plan on two counts. The plan's figure came before the
RTL: the RTL at three classes synthesizes to 58,237 cells (trial synthesis
gave 57,961 at two classes and 68,176 at four, Trial synthesis and the class
count, in runs/), which is the planned size as built. The flow then adds a
sixth more, most of it the buffers that the timing-driven placer keeps from
its own design repair on the high-fanout nets that synthesis leaves
unbuffered (ABC buffering at three classes, in runs/), and the hold buffers
on scan shift steps. Nothing was added or removed to reach a size.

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
  and cannot be met with them; `make utilization` and `make
  eco1-utilization` fail on it, and both sign-off configurations list the
  goal as open. The ECO keeps release 1.2's outline.

Weak points that pass, and what is still open:

- Hold at FF has 14.55 ps to spare, on a scan shift step between two
  template words, as in release 1.2. A flat timing run of the SoC may read
  a few ps worse than the block alone.
- The ECO's equivalence reference is the frozen synthesis with the changed
  registers' cones from the synthesis of the patched RTL. Against the whole
  new synthesis five registers of the lane 1 multiply stayed undecided,
  because ABC restructured logic far from the change (ECO 1 on release 1.2,
  in runs/). The sign-off command's rtl check compares the ECO netlist with
  the patched RTL directly.
- The detailed router reads the existing wide clock wires at the default
  width, so the ECO stage finds rerouted nets that meet one and routes them
  again with that clock net (one net and one clock net in this ECO).
- The east ports keep about 10 fF of wire across the frame memories, since
  no row comes nearer than 55 um to their pins, and the clock ports go
  straight to their trees' root buffers; the port query lists both and does
  not judge them.
- **The models' own midpoint check fails** on the ECO layout (listed in
  `signoff/pending`): at 89.28 fF some hrdata clock-to-output tables read up
  to 4.5 ps off, either way, against the bound of 1.5 ps. Two finer load
  axes did not lower it (ECO 1 on release 1.2, in runs/). Every port
  comparison of the models with the block passes, at the sign-off
  conditions, at 92.16 fF on every output and behind BUFx2 and BUFx12f
  drivers, where `in_valid` now reads 0.13 ps pessimistic instead of 15.3 ps
  optimistic. The models were read only by OpenSTA, and their output
  transitions are not bounded.
- Mutants 18 and 97 survive the sign-off command's mutant check on both
  configurations. Mutant 97 (a clock gate enable stuck at 1) is caught by
  `make clock-activity`, the project's check of gated clocks in quiet
  windows, which the sign-off bench cannot hold because it may not reach
  inside the design. Mutant 18 changes only memory reads that nothing uses,
  and test mode still holds that chip enable low; the reasoning is in
  Bench, coverage and mutants, in runs/.

The project's own checks that stand in for what the sign-off command does
not measure (clock report, clock activity, scan shift, four-state, Vt,
floorplan, port isolation) pass on both layouts; `make utilization` and
`make eco1-utilization` fail at 43.4% and are listed, and so is the models'
midpoint check of `make views`. The design has one
level, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a
link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the four-state simulation, the flow through placement, the Vt report, the floorplan and scan check with its self-test, signoff's early, placement, macro and grid checks on the placed database, the ECO configuration's lock, design and bench checks on the patched copy, and the release 1.4 configuration's lock and design checks |
| `make tech synth floorplan scan place` | one stage each; a stage reruns when the content of its inputs changes |
| `make vt` | Vt mix of every netlist and database built so far |
| `make scan-sim fourstate` | scan shift simulation through every chain, four-state simulation after reset on the RTL and, once it exists, the final netlist |
| `make cts groute route eco final` | clock tree; port buffers, clock leaf drive on global route wires and global route; detailed route; timing ECO on the routed database; fill and GDS |
| `make eco1-source eco1-synth eco1-layout eco1-final` | ECO 1: the patched copy of the RTL and bench, its synthesis and the equivalence reference, the ECO stage on the frozen final database, and fill, extraction and GDS of the ECO layout |
| `make spares-layout spares-final` | the spares stage on release 1.3's final database, and fill, extraction and GDS of release 1.4 |
| `make check-spares` | every listed spare placed, tied to its own cluster's tie, open at its output, off every clock net and scan chain and dont_touch, and the farthest register from each kind of spare against 18 um; `make check-spares-selftest` shows it rejecting a bad copy and release 1.3's layout |
| `make spares-trial` | the metal-only trial: one spare of each kind wired into existing nets on a scratch copy of release 1.4, judged by `signoff run signoff/mce_spares_trial.toml --only frozen,routing,antenna,drc,lvs` with its base layers kept; never released |
| `make views` | hand-off views of the release 1.4 layout (GDS, netlists, SPEF, LEF abstract, early and late Liberty models per mode and corner, stand-alone SDC per mode and corner, the list of spare cells, Vt report) with their checks, the model check also at 92.16 fF and behind BUFx2 and BUFx12f drivers; `make views-selftest` shows each check rejecting a broken copy; `make views-eco1` and `make views-frozen` build the same views of the layouts of releases 1.3 and 1.2 |
| `make eco1-check-ports` | the port query on the ECO layout: every signal output driven by a buffer of its own and every signal input meeting one buffer, at the pin; `make eco1-check-ports-frozen` shows it rejecting release 1.2's layout |
| `make clock-report` | pix_clk insertion and skew at every sink at SS, TT and FF, and the spread of gate clones at each tap |
| `make clock-activity` | the testbench's quiet windows with a monitor on every clock gate, which fails on a gated clock that runs there; `make clock-activity-selftest` shows it rejecting a stuck enable |
| `make picture cell-report` | the layout picture of the final DEF, and the final layout's placed cells by origin |
| `make signoff` | every stage of release 1.2's layout to the GDS, ECO 1 on it and the spare cells on that, the sign-off command on release 1.4 (signoff/mce_spares.toml) with the build folder that make uses, the project's own checks on release 1.4 (clock report, clock activity, scan shift, four-state on RTL and netlist, Vt, floorplan, utilization, port isolation, spare check and its self-test), the pictures, the cell report and the registers' setup slack; `make signoff-r13` and `make signoff-r12` sign off the layouts of releases 1.3 and 1.2 with their own checks |

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: what the SoC provides and gets
- `runs/`: the table of runs and a record of each run that decided something
