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

The picture is the final layout of release 1.5, built by the clean run of
commit 4ac21ec (`make eco2-picture`, fill left out); it differs from release
1.4's only in the wires of 61 nets. It shows the two frame memories upright
against the east edge with the out_* wires crossing them on M5 to M7, the
nine 64 x 28 memories in a column west of them, and the eight histogram
banks in the southwest. Every routing layer is drawn: M1 and M2 pale under
the rest, M3 and M4 blue, M5 and up orange. The layout has no signal wire on
M1, M8 or M9. The spare clusters are drawn in runs/spares.png.

## Release

Release 1.5 is release 1.4's routed layout with ECO 2, made in metal alone:
every cell of release 1.4, its place and the fill stay as they are. ECO 2
answers an aligned word transfer to an unmapped offset with OKAY after one
wait state and read data 0, where earlier releases gave ERROR, so software
can read or write the block's whole 4 KB window without a bus fault. The ID
revision goes to 3, so ID reads **0x4D43_0303**. The RTL change is
eco/rtl2.patch and the bench change eco/tb2.patch, applied after ECO 1's
patches to a copy. A scripted stage (flow/eco2.tcl) maps the logic
difference onto 13 spare gates of six clusters near the bus slave and routes
only the nets that it touched (ECO 2 in metal alone on release 1.4, in
runs/; the block specification, ECO 2: unmapped offsets).

Release 1.4 is release 1.3's layout with 140 clusters of spare cells
(flow/spares.tcl; Spare cells on release 1.3, in runs/), and ID read
0x4D43_0203 there, as in release 1.3. Release 1.3 is release 1.2's routed
layout (RTL of commit db148af, flow of commit acf15a2) with ECO 1, which adds
STATUS.TABLE_REJECT, moves the ID revision to 2 and gives every signal port
its own buffer at the pin (ECO 1 on release 1.2, in runs/). rtl/ and tb/
stay at release 1.2, and make applies the patches to copies.

The release is **not signed off**: the die area goal (46,200 um2 against
38,700 um2), which the specification's frame memories set (below), stays
open. Releases 1.4, 1.3, 1.2, 1.1 and 1.0 are superseded.

## Status

The layout comes from one `make signoff THREADS=8` in a clean checkout of
commit 4ac21ec with an empty build folder, which built release 1.2's layout
from the frozen scripts, ECO 1 on it, the spare cells on that and ECO 2 on
those in 183 minutes. Each of the four layouts equals its earlier build
(DEF compared without its header), so
the figures below, taken from the sign-off command's --record run on the
ECO 2 layout of commit 26edfe3's stage (commit 0c6e965) and from `make
eco2-...` on it, hold for the clean build too. That `make signoff` gave
`SIGNOFF FAIL mce-eco2 (not signed off): 28 passed; failed: record; open:
goals`, since commit 4ac21ec held no record rows for the new configuration
yet (they came with 0c6e965); every other check and every item equal the
--record run. The release run on the clean build (`signoff run
signoff/mce_eco2.toml --release`, commit f57b4ec) gave `SIGNOFF FAIL mce-eco2
(not signed off): 29 passed; failed: goals`, with the die area as the only
failing item and the record check 16 of 16 (Release runs, in runs/). `make views`
on the clean build (commit f57b4ec) passed all but the listed midpoint
check. Every timing, clock, electrical, physical, frozen, equivalence and
functional check passes. `.ci/run` from an empty build folder (commit
efa3ed7) passed in 976 s.

| Target (specification) | Limit | Release 1.5 | Run |
|---|---|---|---|
| Pixel clock setup, SS, func and shift | 1.176 ns, slack >= 0 | +32.37 ps (func, SS), the classifier's product stage (release 1.4: the same) | sign-off, slack |
| Hold, SS, TT and FF, func and shift | slack >= 0 | +13.92 ps at FF, from `u_classify.sum_col[3]_reg` to `block_col[3]_reg` (release 1.4: +13.92 ps), +27.19 ps at TT, +45.41 ps at SS | sign-off, slack |
| Changed bus paths | slack >= 0 | setup +548.4 ps at SS (`hresp_q`), hold +45.1 ps at TT and +29.1 ps at FF (`state_q[2]`) | `make eco2-paths` |
| Port budgets and port register skew | as locked | met; port registers within 24.2 ps of the mean arrival at SS (limit 58.8 ps) | sign-off, sdc and clocks |
| pix_clk insertion | <= 350 ps | 298.5 ps SS, 228.9 ps TT, 189.6 ps FF | `make eco2-clock-report` |
| pix_clk skew | <= 80 ps | 52.1 ps SS, 38.9 ps TT, 31.7 ps FF | `make eco2-clock-report` |
| Clock pin slew at TT | <= 60 ps | 54.0 ps | sign-off, clocks |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | met; the used spares' slew at most 251.4 ps at SS (`read_mask`, 8.0 fF) | sign-off, electrical; `make eco2-paths` |
| Port isolation | one buffer of its own at every signal port, at the pin | 233 of 233 signal ports | `make eco2-check-ports` |
| Routing | 0 markers, signals M1 to M7 | 0 markers, no open or short, nothing above M7 | sign-off, routing |
| DRC and LVS | no rule beyond stock blocks' | DRC: 0 violations beyond the 51,871 markers of the classes that stock blocks break; LVS 7 of 7 (the kit has no LVS deck, so the metal is traced to the cells' pins) | sign-off, drc and lvs |
| Static IR drop | <= 2% per rail | 1.85% (13.0 mV), an estimate on the stated memory powers | sign-off, ir |
| Power in the workload | recorded | 79.21 mW at TT, leakage 2.461 mW, an estimate on the stated memory powers | sign-off, power |
| Throughput | >= 1995 pixels per 1000 cycles | 2000 | bench `+test=workload` |
| Size | about 50,000 placed instances and 19 macros | 71,119 placed cells and 19 macros, as in release 1.4 | `make eco2-cell-report`, sign-off size |
| Metal alone | base layers of release 1.4 kept; no cell added, removed, resized or moved | base layers, ports, pins, pin order, outline and clock tree: 0 changes; cells 0, 0, 0, 0; nets rerouted 58 (bound 175) | sign-off, frozen and goals |
| Masks of the respin | metal and via layers only | M1 to M7 and V1 to V6 differ, all 198,291 placed cells the same | `make eco2-mask-diff` |
| Spare cells | every register within 18 um of each kind of free spare; used spares as listed | 13 used, 1,947 free; farthest register 15.8 um from a free AOI21; 0 misses | `make check-spares-used`, `make check-spares-used-selftest` |
| Equivalence | the layout netlist against the patched design | 8,462 of 8,462 registers proved against release 1.4's reference with ECO 2's cones; rtl 7 of 7 | sign-off, equiv and rtl |
| Function | bench, coverage, mutants, gate-level | 16 of 16 bench items on the patched RTL, lines 99.7% and branches 99.0%, mutants 29 of 30 and 19 of 20, gatesim 24 of 24 | sign-off |
| Scan | 8 chains, shift through each | pass on the final netlist, 8,462 flops on chains, the 140 spare flops on none | `make eco2-scan-sim` |
| Four-state | no control output unknown after reset | pass on the patched RTL and the final netlist | `make eco2-fourstate-rtl eco2-fourstate-netlist` |
| SLVT cells, RVT share | 0, >= 30% | 0 SLVT, 94.9% RVT on the final netlist and GDS | `make eco2-vt` |
| Outline | 3:2, 53% starting utilization, die area goal 38,700 um2 | **43.4%** and **46,200 um2** (misses): die 263.250 x 175.500 um; the 53% outline (38,323.2 um2) is lower than one frame memory | `make eco2-utilization`, sign-off goals |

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
  and cannot be met with them; `make utilization`, `make eco1-utilization`,
  `make spares-utilization` and `make eco2-utilization` fail on it, and every
  sign-off configuration lists the goal as open. ECO 1, the spares and ECO 2
  keep release 1.2's outline.
- **The sign-off command's cells_added on release 1.4 (tool).** It reads
  1,820 cells added where the spares stage placed 2,100. The 280 left out are
  the spare TIEHIx1 and TIELOx1, whose only pin is an open output, so the
  figure counts them with the cells that have no signal connection. Tried
  again with signoff 1.6d on release 1.4's layout (`--only frozen,goals`):
  still 1,820. The goal stays at the stage's real count, and `make
  check-spares` stands in: it finds all 2,100 listed cells placed, tied, open
  and dont_touch. Release 1.5's own goal (0 cells added) is met.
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

- ECO 2's read mask is an OAI21xp5 that drives the B pins of 11 AOI21 gates,
  with 251.4 ps of slew at SS (the kit's limit is 320 ps). The hclk paths
  have over 540 ps of setup at SS, so the slew costs nothing there, but a
  second change on the same net would want the cluster's BUFx4f.
- The sign-off command reads 58 nets rerouted for ECO 2's 38 nets with
  changed pins. The other 20 are clock nets with a non-default rule whose
  pin access segments the router wrote again without their TAPER marks, at
  the same points (`make eco2-net-diff`). DRC and LVS pass with them.
- ECO 2 used no spare flop, buffer, XNOR2 or tie, so their metal-only
  connection rests on release 1.4's trial, and the gates that it left without
  a load still switch.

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
floorplan, port isolation, spare cells) pass on the release 1.5 layout;
`make eco2-utilization` fails at 43.4% and is listed, and so is the
models' midpoint check of `make views`. The design has one level, so flat
timing across a hierarchy does not apply.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a
link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the four-state simulation, the flow through placement, the Vt report, the floorplan and scan check with its self-test, signoff's early, placement, macro and grid checks on the placed database, the ECO 1 configuration's lock, design and bench checks on its patched copy, the release 1.4 configuration's lock and design checks, and the release 1.5 configuration's lock, design and bench checks on ECO 2's patched copy |
| `make tech synth floorplan scan place` | one stage each; a stage reruns when the content of its inputs changes |
| `make vt` | Vt mix of every netlist and database built so far |
| `make scan-sim fourstate` | scan shift simulation through every chain, four-state simulation after reset on the RTL and, once it exists, the final netlist |
| `make cts groute route eco final` | clock tree; port buffers, clock leaf drive on global route wires and global route; detailed route; timing ECO on the routed database; fill and GDS |
| `make eco1-source eco1-synth eco1-layout eco1-final` | ECO 1: the patched copy of the RTL and bench, its synthesis and the equivalence reference, the ECO stage on the frozen final database, and fill, extraction and GDS of the ECO layout |
| `make spares-layout spares-final` | the spares stage on release 1.3's final database, and fill, extraction and GDS of release 1.4 |
| `make eco2-source eco2-synth eco2-layout eco2-final` | ECO 2: the copy with ECO 1's and ECO 2's patches, its synthesis and the equivalence reference, the metal-only stage on release 1.4's final database (mapping in `reports/5_eco2_mapping.rpt`, used spares in `reports/5_spares_used.rpt`), and extraction and GDS of release 1.5 |
| `make eco2-paths eco2-net-diff eco2-mask-diff` | slack of the changed bus registers and the used spares' slew and load at SS, TT and FF on releases 1.4 and 1.5; the nets whose pins or wires differ from release 1.4's; the GDS layers that differ from release 1.4's, which are the masks of the respin (`make eco2-mask-diff-selftest` shows it rejecting releases 1.3 and 1.4, whose placed cells differ) |
| `make check-spares` | every listed spare placed, tied to its own cluster's tie, open at its output, off every clock net and scan chain and dont_touch, and the farthest register from each kind of spare against 18 um; `make check-spares-selftest` shows it rejecting a bad copy and release 1.3's layout |
| `make check-spares-used` | the spare check of a metal-only change against its list of used spares (`SPARES_USED=`, by default ECO 2's `reports/5_spares_used.rpt`, on `SPARES_USED_DATABASE=`, by default ECO 2's `6_final.odb`): used spares wired as listed, free spares as in release 1.4, and the reach of free spares; `make check-spares-used-selftest` shows it passing a copy of release 1.4 with three spares wired and rejecting a bad copy and bad lists |
| `make spares-trial` | the metal-only trial: one spare of each kind wired into existing nets on a scratch copy of release 1.4, judged by `signoff run signoff/mce_spares_trial.toml --only frozen,routing,antenna,drc,lvs` with its base layers kept; never released |
| `make views` | hand-off views of the release 1.5 layout (GDS, netlists, SPEF, LEF abstract, early and late Liberty models per mode and corner, stand-alone SDC per mode and corner, the list of spare cells, Vt report) with their checks, the model check also at 92.16 fF and behind BUFx2 and BUFx12f drivers; `make views-selftest` shows each check rejecting a broken copy; `make views-spares`, `make views-eco1` and `make views-frozen` build the same views of the layouts of releases 1.4, 1.3 and 1.2 |
| `make eco1-check-ports` | the port query on the ECO layout: every signal output driven by a buffer of its own and every signal input meeting one buffer, at the pin; `make eco1-check-ports-frozen` shows it rejecting release 1.2's layout |
| `make scan-reorder-selftest` | the scan reorder of the next release's clock tree stage (`flow/r2/scan_reorder.tcl`) on the clock tree database (`SCAN_REORDER_DB=`, by default `5_cts.odb`): it must pass on the real chains and stop on a plan that drops a flop, on one whose last flop moves and on an SI taken from another chain |
| `make r2-stall-bench-selftest` | the release 2.0 stall bench (`tb/mce_stall_table_tb.sv`, an extra bench of signoff/mce_r2.toml with table writes and reads between frames while the last output beats are held) run by the sign-off command's coverage check on a copy whose lanes take the live table word for a held beat, which it must reject |
| `make clock-report` | pix_clk insertion and skew at every sink at SS, TT and FF, and the spread of gate clones at each tap |
| `make clock-activity` | the testbench's quiet windows with a monitor on every clock gate, which fails on a gated clock that runs there; `make clock-activity-selftest` shows it rejecting a stuck enable |
| `make picture cell-report` | the layout picture of the final DEF, and the final layout's placed cells by origin |
| `make signoff` | every stage of release 1.2's layout to the GDS, ECO 1 on it, the spare cells on that and ECO 2 in metal alone on those, the sign-off command on release 1.5 (signoff/mce_eco2.toml) with the build folder that make uses, the project's own checks on release 1.5 (clock report, clock activity, scan shift, four-state on RTL and netlist, Vt, floorplan, utilization, port isolation, the spare check against the used spares and its self-test), the picture, the cell report, the changed paths and the net comparison; `make signoff-r14`, `make signoff-r13` and `make signoff-r12` sign off the layouts of releases 1.4, 1.3 and 1.2 with their own checks |

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: what the SoC provides and gets
- `runs/`: the table of runs and a record of each run that decided something
