# Getxo-MCE

Getxo-MCE is the memory-color enhancer of a camera SoC's ISP pipe. It takes a
stream of 10-bit YCbCr 4:4:4 pixels, two per beat on a 60-bit valid/ready
stream, builds hue histograms over a grid of up to 64 x 32 blocks, scores
each block against programmable color templates, filters the scores over
frames, and scales and rotates the chroma of every pixel by the weights of
the previous frame. It is hardened as one flat block on ASAP7 without the
SLVT mask, at an 850 MHz pixel clock, with an AHB-Lite slave at 400 MHz for
its templates, tables and controls. The SoC carries two copies.

![Routed layout of release 2.0](runs/6_final_r2.png)

The picture is the third layout of release 2.0 (`make r2-picture`, fill
left out), built with the stage scripts of commit deffb19. It shows the two
frame memories upright against the east edge, the nine 64 x 28 memories in a
column west of them and the eight histogram banks in the southwest, with M1
and M2 pale, M3 and M4 blue and M5 and up orange. Release 1.5's final layout
is in runs/6_final.png.

## Release

Release 2.0 is a new layout, all layers, of release 1.5's function, in which
every memory's clock runs only in the cycles in which the memory is
accessed. It is a drop-in replacement for release 1.5: the same ports, pin
positions and pin order, the same outline, the 19 macros in the same places
and the same limits, and ID still reads **0x4D43_0303**. Each memory
wrapper clocks its macro through its own clock gate, enabled by the macro's
chip enable (eco/rtl3.patch, applied after ECO 1's and ECO 2's patches to a
copy). Each fakeram7 view charges 1.345 pJ at every clock edge, access or
not, so release 1.5's 19 memory clock pins took 43.5 of its 79.2 mW in the
workload, while most memories are idle most of the time (Power recovery, in
runs/; the block specification, Release 2.0: memory clock gates).

Release 2.0's weight upsampler (eco/rtl4.patch and eco/rtl5.patch, after the
memory gates) fetches a row only once the filter has written it, matches a
start of frame by its own settings and each line buffer by the column count
it was fetched with, and moves its column window an extra step when H_STEP is
above 32768. While a start of frame waits, an idle statistics path marks both
frame memories complete, so a grid outside the rules never hangs the block
(the block specification, Weight upsampler; Upsampler mend, in runs/).

The flow of release 2.0 is release 1.5's with these changes, each in a stage
script of its own under flow/r2/, so that releases 1.2 to 1.5 still rebuild
exactly from theirs (`make signoff-r15` compares each DEF with a committed
checksum):

- every signal port gets its own buffer at its pin in the base flow. An input
  that meets anything but a buffer gets one first, and an output whose driver
  is not a buffer gets a BUFx2 behind that driver;
- the scan chains are reordered inside themselves by clock leaf after the
  clock tree;
- the memory gates reach the kit's strongest gates, frame memory A's gate
  drives its pin through a BUFx12f, the leaf slew pass covers the memory clock
  pins before the balancing pass, and a register gate still over the leaf
  bound at ICGx5 after balancing takes a DC gate;
- the routed database gets setup and slew sizing (only upward), hold buffers
  and a reroute of any marker's nets;
- the spare clusters are a stage of the base flow;
- after each incremental route every routed net is judged against the wide
  clock wires, and a conflict's nets are routed again.

No step swaps Vt or downsizes a cell. No ECO or metal change is applied to
release 2.0's layout.

Release 1.5 (ECO 2 in metal alone on release 1.4), release 1.4 (spare
cells), release 1.3 (ECO 1), 1.2, 1.1 and 1.0 are superseded. Release 1.5's
layout is still built by `make signoff-r15` and signed off by `make
signoff-eco2`.

## Status

Release 2.0 is **not signed off**, and it is not released: the best verdict
that its outline allows is SIGNOFF OPEN, because the die area goal cannot be
met with the specification's frame memories (below). Its third layout was
built once, stage by stage from synthesis to the GDS, with the stage scripts
of commit deffb19 (every stage ran again in the second layout's build
folder, and the fix stage ran twice, the second time from the routed
database once its slew pass was added), and judged by `make signoff`. The
sign-off command's run on commit f6eb394 gave `SIGNOFF OPEN mce-r2 (not
signed off): 29 passed; open: goals`, with only the die area goal open. The
figures below are from that run and from `make signoff` on the same build,
and runs/signoff.csv holds them, written by a `--record` run on that build
(commit f6eb394). Every goal of the release but the die area is
met, and the second layout's short, register clock pin slew and output
buffer misses are gone (Grid hang mend and the third layout, in runs/).

`make views` on this layout passed the LEF, SDC (6 of 6) and Vt checks and
every model comparison with the block, and failed only the models' own
midpoint check (3.94 to 4.45 ps, listed). `signoff run signoff/mce_r2.toml
--release` was not run, since no run can reach SIGNOFF PASS with the die
area goal open. `.ci/run` (`make ci`) from an empty build folder passed in 688 s
at 8 threads on commit f6eb394 beside other runs.

| Target (specification) | Limit | Release 2.0, third layout | Run |
|---|---|---|---|
| Power in the workload | goal <= 55.0 mW | **49.35 mW** at TT (release 1.5: 79.21 mW); memory clock pins 13.71 mW (43.48) | sign-off, power; `make r2-power-table` |
| Pixel clock setup, SS, func and shift | goal slack >= +20 ps | +40.86 ps (func, SS) | sign-off, slack and goals |
| Hold, SS, TT and FF, func and shift | goal slack >= +10 ps at FF | +15.25 ps at FF (func), +46.57 ps at SS | sign-off, slack and goals |
| Size | goals: no more than 71,119 placed cells and 8,807 um2 | 71,040 placed cells, 8,801.7 um2; 19 macros | sign-off, goals and size |
| Port budgets and port register skew | as locked | met | sign-off, sdc and clocks |
| pix_clk insertion | <= 350 ps | 295.1 ps SS, 225.5 ps TT, 188.0 ps FF | `make r2-clock-report` |
| pix_clk skew | <= 80 ps | 56.1 ps SS, 40.4 ps TT, 33.9 ps FF | `make r2-clock-report` |
| Clock pin slew at TT | <= 60 ps | registers 48.2 ps; memories 57.3 ps (frame memory A) | sign-off, clocks; `make r2-clock-report` |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | met, every port with a buffer or pad | sign-off, electrical |
| Port isolation | one buffer of its own at every signal port, at the pin | 233 of 233 signal ports | `make r2-check-ports` |
| Routing | 0 markers, signals M1 to M7 | 0 violations, no short or open, nothing above M7 | sign-off, routing |
| DRC and LVS | no rule beyond stock blocks' | DRC: 0 violations beyond the 52,540 markers of the classes that stock blocks break; LVS 7 of 7 | sign-off, drc and lvs |
| Static IR drop | <= 2% per rail | 1.59% (11.2 mV) | sign-off, ir |
| Drop-in replacement | release 1.5's ports, pins, pin order, outline | 0 changes each | sign-off, frozen |
| Equivalence | the layout netlist against the synthesis | 8,542 of 8,542 registers and 783 macro inputs proved; rtl 7 of 7 | sign-off, equiv and rtl |
| Function | bench, coverage, mutants, gate-level | 16 of 16 bench items with the locked bench, lines 99.7% and branches 99.1%, mutants 30 of 30 and 19 of 20, gatesim 24 of 24; the stall bench and the upsampler bench pass, and each rejects the copies without its fixes | sign-off; `make r2-stall-bench-selftest r2-upsample-bench-selftest` |
| Throughput | >= 1995 pixels per 1000 cycles | 2000 | bench `+test=workload` |
| Spare cells | every register within 18 um of each kind of spare | 2,145 cells in 143 clusters; 0 misses | `make r2-check-spares` |
| Scan | 8 chains, shift through each | pass on the final netlist | `make r2-scan-sim` |
| Four-state | no control output unknown after reset | pass on the patched RTL and the final netlist | `make r2-fourstate-rtl r2-fourstate-netlist` |
| Clock activity | no gated clock running in quiet windows | pass, 85 gates bound | `make r2-clock-activity` |
| SLVT cells, RVT share | 0, >= 30% | 0 SLVT, 93.5% RVT on the final netlist and GDS | `make r2-vt` |
| Outline | 3:2, 53% starting utilization, die area goal 38,700 um2 | **43.5%** and **46,200 um2** (misses), release 1.5's outline | `make r2-utilization`, sign-off goals |

Open items, each listed in `signoff/pending` with its figure:

- **Starting utilization and die area.** The frame memories can only be
  routed upright (Pin access on the rotated frame memories, in runs/), so the core must hold
  one memory length (166.6 um), and the die is 46,200 um2 at 43.5% against
  53% and the die area goal of 38,700 um2. The 53% outline would have a core
  151.2 um tall. Three ways to the 53% outline were tried: the router's own
  pin access to the memories turned 90 degrees (with via-in-pin access,
  offsets and mirrored orientations), seven drawn pin escapes checked by the
  router and the kit's DRC deck, and the upright memories, which route clean
  but need the taller core. This follows from the specification's memories
  and cannot be met with them; every utilization target fails on it, and
  every sign-off configuration lists the goal as open. Release 2.0 keeps
  release 1.5's outline.
- **The sign-off command's cells_added on release 1.4 (tool).** It reads
  1,820 cells added where the spares stage placed 2,100. The 280 left out are
  the spare TIEHIx1 and TIELOx1, whose only pin is an open output, so the
  figure counts them with the cells that have no signal connection. Tried
  again with signoff 1.6d on release 1.4's layout (`--only frozen,goals`,
  commit deffb19): still 1,820. The goal stays at the stage's real count, and `make
  check-spares` stands in: it finds all 2,100 listed cells placed, tied, open
  and dont_touch.
- **The models' own midpoint check fails** (`make check-views`): some
  clock-to-output tables read up to 4.45 ps off, either way, against the bound
  of 1.5 ps. The port buffers drive under 1 fF of wire, and at a load of
  its own between 53 and 92 fF each of 21 port nets (counted on release 1.5's layout) crosses the ratio where
  the timer's delay calculator (dmp_ceff_elmore, as in sign-off) changes
  algorithm, so the clock-to-output steps by 4 to 9 ps. The models give
  each such output a load axis of its own whose two index points stand
  0.0001 fF apart around the step, so they read within 1 ps everywhere but in
  that window; a straight line across a step still reads half the step at
  its midpoint, so the check cannot pass there. Every port comparison of the
  models with the block passes.

Weak points that pass, and what is still open:

- Detailed routing of release 2.0 runs on the whole block after every
  incremental change (the route, the fix stage, each spare stage attempt and
  each wide-wire round). The spare stage ran four times before the router
  reached every pin (DRT-1231 on one more scan-enable pin beside new spares
  each time), and a fifth DRT-1231 would stop the stage. Its route then met
  the wide H2 clock wires with two nets, which one more round routed clean.
- The leaf bound of 68 ps at SS on global route wires is a proxy for the
  60 ps limit at TT on the extraction. Two register gates took DC gates in
  this run, and the worst register clock pin read 48.2 ps at TT.
- In shift the timer carries no clock through a memory gate while
  `test_mode` holds its chip enable at 0, so the clock report judges the
  memory clock pins in func alone.
- Global route read -4.73 ps of setup at SS, which the routed extraction read
  at +40.93 ps; the fix stage's setup sizing was not needed, and its slew pass
  stepped one driver up.
- Hold at FF has 15.25 ps to spare after three hold buffers on the routed
  database; a flat timing run of the SoC may read a few ps worse than the
  block alone.
- Mutant 98 (the start record's clock gate enable stuck at 1) survives the
  sign-off command's mutant check, as on every configuration, and is caught
  by `make clock-activity`, the project's check of gated clocks in quiet
  windows (Bench, coverage and mutants, in runs/).
- The upsampler's rule for grids outside the rules (eco/rtl5.patch) is one
  term in a condition, which line and branch coverage do not see; the
  upsampler bench's grids-outside-the-rules case fails on the copy without it.

The project's own checks that stand in for what the sign-off command does
not measure pass on the third layout of release 2.0 (scan shift, four-state,
Vt, floorplan, port isolation, spare cells, clock report, clock activity, the
power table and every self-test), except the utilization, which is listed.
The design has one level, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a
link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks and the four-state simulation on release 2.0's patched copy of the RTL (`make r2-source`), beside release 2.0's flow through placement, the Vt report and the floorplan and scan check with its self-test; then the utilization, signoff's early, placement, macro and grid checks on release 2.0's placed database, the lock, design and bench checks of release 1.2's configuration on the frozen RTL, of the ECO 1 configuration on ECO 1's patched copy and of the release 1.5 configuration on ECO 2's patched copy, and the release 1.4 configuration's lock and design checks on ECO 1's patched copy |
| `make tech synth floorplan scan place` | one stage each; a stage reruns when the content of its inputs changes |
| `make vt` | Vt mix of every netlist and database built so far |
| `make scan-sim fourstate` | scan shift simulation through every chain, four-state simulation after reset on the RTL and, once it exists, the final netlist |
| `make r2-source r2-synth r2-place r2-cts r2-groute r2-route r2-fix r2-spares r2-final` | release 2.0: the copy with the five RTL patches, its synthesis, floorplan, scan swap and placement with release 1.2's scripts, the clock tree with the memory gates and the chain reorder, the port buffers, clock leaf drive and global route, detailed route, hold buffers on the routed database, the spare clusters, and fill, extraction and GDS, in `build/mce_r2` |
| `make r2-power-table` | the power table of release 2.0's sign-off run (each memory with its chip enable duty and clock rate, clock network, registers, logic, hold buffers on scan inputs, read-data loads) against release 1.5's (runs/power_r15.json, from `make power-table-r15`); `make power-table-selftest` shows it rejecting broken runs |
| `make r2-clock-report` | pix_clk insertion, skew, gate clone spread and clock slew at every clock net pin, memory clock pins included, at SS, TT and FF in func and shift |
| `make signoff-r15` | releases 1.2 to 1.5 rebuilt from their own scripts, each final DEF compared without its header with flow/release_defs.sha256; `make signoff-r15-selftest` shows release 1.3's DEF rejected as release 1.2's |
| `make cts groute route eco final` | clock tree; port buffers, clock leaf drive on global route wires and global route; detailed route; timing ECO on the routed database; fill and GDS |
| `make eco1-source eco1-synth eco1-layout eco1-final` | ECO 1: the patched copy of the RTL and bench, its synthesis and the equivalence reference, the ECO stage on the frozen final database, and fill, extraction and GDS of the ECO layout |
| `make spares-layout spares-final` | the spares stage on release 1.3's final database, and fill, extraction and GDS of release 1.4 |
| `make eco2-source eco2-synth eco2-layout eco2-final` | ECO 2: the copy with ECO 1's and ECO 2's patches, its synthesis and the equivalence reference, the metal-only stage on release 1.4's final database (mapping in `reports/5_eco2_mapping.rpt`, used spares in `reports/5_spares_used.rpt`), and extraction and GDS of release 1.5 |
| `make eco2-paths eco2-net-diff eco2-mask-diff` | slack of the changed bus registers and the used spares' slew and load at SS, TT and FF on releases 1.4 and 1.5; the nets whose pins or wires differ from release 1.4's; the GDS layers that differ from release 1.4's, which are the masks of the respin (`make eco2-mask-diff-selftest` shows it rejecting releases 1.3 and 1.4, whose placed cells differ) |
| `make check-spares` | every listed spare placed, tied to its own cluster's tie, open at its output, off every clock net and scan chain and dont_touch, and the farthest register from each kind of spare against 18 um; `make check-spares-selftest` shows it rejecting a bad copy and release 1.3's layout |
| `make check-spares-used` | the spare check of a metal-only change against its list of used spares (`SPARES_USED=`, by default ECO 2's `reports/5_spares_used.rpt`, on `SPARES_USED_DATABASE=`, by default ECO 2's `6_final.odb`): used spares wired as listed, free spares as in release 1.4, and the reach of free spares; `make check-spares-used-selftest` shows it passing a copy of release 1.4 with three spares wired and rejecting a bad copy and bad lists |
| `make spares-trial` | the metal-only trial: one spare of each kind wired into existing nets on a scratch copy of release 1.4, judged by `signoff run signoff/mce_spares_trial.toml --only frozen,routing,antenna,drc,lvs` with its base layers kept; never released |
| `make views` | hand-off views of the release 2.0 layout (GDS, netlists, SPEF, LEF abstract, early and late Liberty models per mode and corner, stand-alone SDC per mode and corner, the list of spare cells, Vt report) with their checks, the model check also at 92.16 fF and behind BUFx2 and BUFx12f drivers; `make views-selftest` shows each check rejecting a broken copy; `make views-eco2`, `make views-spares`, `make views-eco1` and `make views-frozen` build the same views of the layouts of releases 1.5, 1.4, 1.3 and 1.2 |
| `make eco1-check-ports` | the port query on the ECO layout (`make r2-check-ports` on release 2.0's): every signal output driven by a buffer of its own and every signal input meeting one buffer and nothing else, within 10 um of the row point nearest the pin, where a buffer is a cell whose Liberty function is its one input (an inverter, a gate or a flop is a miss); `make eco1-check-ports-frozen` shows it rejecting release 1.2's layout, and `make r2-check-ports-selftest` a copy of release 2.0's global route database in which one input meets a gate without its port buffer |
| `make scan-reorder-selftest` | the scan reorder of the next release's clock tree stage (`flow/r2/scan_reorder.tcl`) on the clock tree database (`SCAN_REORDER_DB=`, by default `5_cts.odb`): it must pass on the real chains and stop on a plan that drops a flop, on one whose last flop moves and on an SI taken from another chain |
| `make r2-stall-bench-selftest` | the release 2.0 stall bench (`tb/mce_stall_table_tb.sv`, an extra bench of signoff/mce_r2.toml with table writes and reads between frames while the last output beats are held) run by the sign-off command's coverage check on a copy whose lanes take the live table word for a held beat, which it must reject |
| `make r2-upsample-bench-selftest` | the release 2.0 upsampler bench (`tb/mce_upsample_cases_tb.sv`, an extra bench of signoff/mce_r2.toml with the second frame after a pixel reset, a large V_STEP, a short-line bad frame after a good one, H_STEP above 32768, and grids outside the rules followed by a legal grid) built with Verilator and run one case a run: the first four on the copy without eco/rtl4.patch and eco/rtl5.patch and the grids outside the rules on the copy without eco/rtl5.patch, where each case must fail by a mismatch or a stuck stream, and every case on the delivered copy, where each must pass |
| `make clock-report` | pix_clk insertion and skew at every sink at SS, TT and FF, and the spread of gate clones at each tap |
| `make clock-activity` | the testbench's quiet windows with a monitor on every clock gate, which fails on a gated clock that runs there; `make clock-activity-selftest` shows it rejecting a stuck enable |
| `make picture cell-report` | the layout picture of the final DEF, and the final layout's placed cells by origin |
| `make signoff` | release 2.0's layout to the GDS and, beside it, `make signoff-r15` (releases 1.2 to 1.5 rebuilt and compared with their DEF checksums; release 1.5's final database is also the start of release 2.0's [frozen] table), the sign-off command on release 2.0 (signoff/mce_r2.toml) with the build folder that make uses, the project's own checks on release 2.0 (Vt, scan shift, four-state on RTL and netlist, clock report, clock activity, floorplan, utilization, port isolation, spare check and its self-test, the power table's, the chain reorder's, the stall bench's, the upsampler bench's and the port check's self-tests), the picture, the cell report and the power table; `make signoff-eco2`, `make signoff-r14`, `make signoff-r13` and `make signoff-r12` sign off the layouts of releases 1.5, 1.4, 1.3 and 1.2 with their own checks |

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: what the SoC provides and gets
- `runs/`: the table of runs and a record of each run that decided something
