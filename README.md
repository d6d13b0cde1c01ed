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

The picture is the final layout of release 1.4, built by the clean run of
commit 6e7ea00 (`make spares-picture`, fill left out): the two frame memories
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
open. The release run of the sign-off command on the release 1.4 layout
(`signoff run signoff/mce_spares.toml --release`) gave `SIGNOFF FAIL
mce-spares (not signed off): 29 passed; failed: goals`, with the die area and
the command's count of added cells as the failing items (Release runs, in
runs/). The count is a tool item: the command reads 1,820 cells added, where
the stage placed 2,100, and leaves out the 280 spare ties whose only pin is an
open output; `make check-spares` finds all 2,100. Releases 1.3, 1.2, 1.1
and 1.0 are superseded.

## Status

The layout comes from one `make signoff THREADS=8` from a clean checkout of
commit 6e7ea00 with an empty build folder, which built release 1.2's layout
from the frozen scripts, ECO 1 on it and the spare cells on that in 128
minutes. Its sign-off step was stopped three minutes in, because that
commit's configuration did not yet list the spare flops that the frozen
clock tree check counts, and four of the project's checks and reports did
not yet know them (Spare cells on release 1.3, in runs/). Those fixes (commit
809772c and later) change no input of any layout stage, so on the same build
folder no layout stage ran again, and the figures below come from the sign-off run of
commit 5e3b57a (`signoff run signoff/mce_spares.toml --record`), `make
signoff` of commit ae84119 and `make views` of commit 5e3b57a on that build.
The sign-off command gave `SIGNOFF OPEN mce-spares (not signed off): 29
passed; open: goals` in that `make signoff`, with the record's 16 figures
equal and two goals open, the die area and the count of added cells, which
the command reads short (below). Every timing, clock, electrical, physical,
equivalence and functional check passes. The sign-off of the earlier
layouts (`make signoff-r13`, `make signoff-r12`) was not run on this build;
release 1.3's figures below are those of its own clean run (commit 16b4fdd).

| Target (specification) | Limit | Release 1.4 | Run |
|---|---|---|---|
| Pixel clock setup, SS, func and shift | 1.176 ns, slack >= 0 | +32.36 ps (func, SS), the classifier's product stage (release 1.3: +32.38 ps) | sign-off, slack |
| Hold, SS, TT and FF, func and shift | slack >= 0 | +13.92 ps at FF, from `u_classify.sum_col[3]_reg` to `block_col[3]_reg` (release 1.3: +14.55 ps, the same path at +14.6), +27.19 ps at TT, +45.41 ps at SS | sign-off, slack |
| Port budgets and port register skew | as locked | met; port registers within 24.1 ps of the mean arrival at SS (limit 58.8 ps) | sign-off, sdc and clocks |
| pix_clk insertion | <= 350 ps | 298.5 ps SS, 228.9 ps TT, 189.6 ps FF | `make spares-clock-report` |
| pix_clk skew | <= 80 ps | 52.1 ps SS, 38.9 ps TT, 31.7 ps FF | `make spares-clock-report` |
| Clock pin slew at TT | <= 60 ps | 54.0 ps | sign-off, clocks |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | met | sign-off, electrical |
| Port isolation | one buffer of its own at every signal port, at the pin | 233 of 233 signal ports | `make spares-check-ports` |
| Routing | 0 markers, signals M1 to M7 | 0 markers, no open or short, nothing above M7 | sign-off, routing |
| DRC and LVS | no rule beyond stock blocks' | DRC: 0 violations beyond the 51,870 markers of the classes that stock blocks break (release 1.3: 50,940, more cells now); LVS 7 of 7 (the kit has no LVS deck, so the metal is traced to the cells' pins) | sign-off, drc and lvs |
| Static IR drop | <= 2% per rail | 1.85% (13.0 mV), an estimate on the stated memory powers | sign-off, ir |
| Power in the workload | recorded | 79.21 mW at TT, leakage 2.461 mW (release 1.3: 2.460), an estimate on the stated memory powers | sign-off, power |
| Throughput | >= 1995 pixels per 1000 cycles | 2000 | bench `+test=workload` |
| Size | about 50,000 placed instances and 19 macros | 71,119 placed cells and 19 macros: 58,175 from synthesis, 8,099 repair, 1,967 hold, 654 clock tree, 27 port and 16 other buffers of the flow, 81 of ECO 1 and 2,100 spares and ties | `make spares-cell-report`, sign-off size |
| Spare cells | every register within 18 um of each kind of spare; placed, tied, open, off clocks and chains, dont_touch | 140 clusters, 2,100 cells (2.95% of placed cells, 2.04% of cell area); farthest register 15.1 um; 0 misses | `make check-spares`, `make check-spares-selftest` |
| Metal-only trial | one spare of each kind wired in metal alone | gate, flop, buffer and tie connected on a scratch copy; frozen base layers, routing, DRC and LVS pass | `make spares-trial` |
| Stage targets | cells added 2,100; removed, resized, moved 0; nets rerouted <= 1,680 | **1,820** as the sign-off command counts them (listed, tool: below); 0, 0, 0; 398 | sign-off, frozen and goals |
| Equivalence | the layout netlist against release 1.3's design | 8,462 of 8,462 registers proved against release 1.3's reference; rtl 7 of 7 | sign-off, equiv and rtl |
| Function | bench, coverage, mutants, gate-level | 16 of 16 bench items on the patched RTL, lines 99.7% and branches 98.8%, mutants 29 of 30 and 19 of 20, gatesim 24 of 24 | sign-off |
| Scan | 8 chains, shift through each | pass on the final netlist, 8,462 flops on chains, the 140 spare flops on none | `make spares-scan-sim` |
| Four-state | no control output unknown after reset | pass on the patched RTL and the final netlist | `make spares-fourstate-rtl spares-fourstate-netlist` |
| SLVT cells, RVT share | 0, >= 30% | 0 SLVT, 94.9% RVT on the final netlist and GDS | `make spares-vt` |
| Outline | 3:2, 53% starting utilization, die area goal 38,700 um2 | **43.4%** and **46,200 um2** (misses): die 263.250 x 175.500 um; the 53% outline (38,323.2 um2) is lower than one frame memory | `make spares-utilization`, sign-off goals |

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
  and cannot be met with them; `make utilization`, `make eco1-utilization`
  and `make spares-utilization` fail on it, and every sign-off configuration
  lists the goal as open. ECO 1 and the spares keep release 1.2's outline.
- **The sign-off command's cells_added (tool).** It reads 1,820 cells added
  where the spares stage placed 2,100. The 280 left out are the spare TIEHIx1
  and TIELOx1, whose only pin is an open output, so the figure counts them
  with the cells that have no signal connection. The goal stays at the
  stage's real count, and `make check-spares` stands in: it finds all 2,100
  listed cells placed, tied, open and dont_touch.
- **The models' own midpoint check fails** (`make check-views`): at 89.28
  fF some hrdata clock-to-output tables read up to 4.5 ps off, either way,
  against the bound of 1.5 ps, in every mode and corner. The cause is now
  known (Spare cells on release 1.3, Views, in runs/): ECO 1's port buffers
  drive under 1 fF of wire, and at a load of its own between 53 and 92 fF
  each of 21 port nets crosses the ratio where the timer's delay calculator
  (dmp_ceff_elmore, as in sign-off) changes algorithm, so the clock-to-output
  jumps by 4 to 9 ps, which no table can follow. Every port comparison of the
  models with the block passes, at the sign-off conditions, at 92.16 fF on
  every output and behind BUFx2 and BUFx12f drivers. The models were read
  only by OpenSTA, and their output transitions are not bounded.

Weak points that pass, and what is still open:

- Hold at FF has 13.92 ps to spare, from `u_classify.sum_col[3]_reg` to
  `u_classify.block_col[3]_reg`, 0.6 ps less than in release 1.3. Its cells
  did not move, so the router's rewiring around the tie nets changed it;
  which wire moved was not traced. A flat timing run of the
  SoC may read a few ps worse than the block alone.
- The spares' reach rule rests on the placement estimate of wire capacitance
  and one gate size (block specification, Spare cells), and the metal-only
  trial proves routing and the kit's rules, not timing. A change must take
  dont_touch off the spares that it uses, since the database refuses
  connections to them, and cut each used input from its cluster's tie net.
- The spares stage routes the net of one pin without an access point
  (`u_classify.templates[17]_reg/SE`) from the start, with the tie nets,
  because the router stopped there otherwise (DRT-1231). Another layout may
  name other pins; the stage then stops and names them.
- The ECO's equivalence reference is the frozen synthesis with the changed
  registers' cones from the synthesis of the patched RTL. Against the whole
  new synthesis five registers of the lane 1 multiply stayed undecided,
  because ABC restructured logic far from the change (ECO 1 on release 1.2,
  in runs/). The sign-off command's rtl check compares the layout netlist
  with the patched RTL directly.
- The detailed router reads the existing wide clock wires at the default
  width, so the ECO and spares stages find rerouted nets that meet one and
  route them again with that clock net (one in ECO 1, none for the spares).
- The east ports keep about 10 fF of wire across the frame memories, since
  no row comes nearer than 55 um to their pins, and the clock ports go
  straight to their trees' root buffers; the port query lists both and does
  not judge them.
- Mutants 18 and 97 survive the sign-off command's mutant check on every
  configuration. Mutant 97 (a clock gate enable stuck at 1) is caught by
  `make clock-activity`, the project's check of gated clocks in quiet
  windows, which the sign-off bench cannot hold because it may not reach
  inside the design. Mutant 18 changes only memory reads that nothing uses,
  and test mode still holds that chip enable low; the reasoning is in
  Bench, coverage and mutants, in runs/.

The project's own checks that stand in for what the sign-off command does
not measure (clock report, clock activity, scan shift, four-state, Vt,
floorplan, port isolation, spare cells) pass on the release 1.4 layout;
`make spares-utilization` fails at 43.4% and is listed, and so is the
models' midpoint check of `make views`. The design has one level, so flat
timing across a hierarchy does not apply.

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
| `make check-spares-used` | the spare check of a metal-only change against its list of used spares (`SPARES_USED=`, by default ECO 2's `reports/5_spares_used.rpt`, on `SPARES_USED_DATABASE=`, by default ECO 2's `6_final.odb`): used spares wired as listed, free spares as in release 1.4, and the reach of free spares; `make check-spares-used-selftest` shows it passing a copy of release 1.4 with three spares wired and rejecting a bad copy and bad lists |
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
