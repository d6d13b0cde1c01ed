# Getxo-MCE

Getxo-MCE is the memory-color enhancer of a camera SoC's ISP pipe. It takes a
stream of 10-bit YCbCr 4:4:4 pixels, two per beat on a 60-bit valid/ready
stream, builds hue histograms over a grid of up to 64 x 32 blocks, scores
each block against programmable color templates, filters the scores over
frames, and scales and rotates the chroma of every pixel by the weights of
the previous frame. It is hardened as one flat block on ASAP7 without the
SLVT mask, at an 850 MHz pixel clock, with an AHB-Lite slave at 400 MHz for
its templates, tables and controls. The SoC carries two copies.

![Placed layout](runs/4_place.png)

The picture is the placed design (stage 4, commit d6b57c1): the two frame
memories along the north edge, the eight histogram banks in the southwest,
the line buffers and lane tables toward the east.

## Status

The block is **not signed off**. RTL, testbench, constraints and the flow
through placement are in place, the bench passes, and the placed design
meets the 5% setup bar at SS. Clock tree, routing, the GDS and the full
sign-off run are being built.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Pixel clock, setup at SS | 1.176 ns, slack >= 0 | -1.8 ps at placement, ideal clocks (5% bar: -59 ps) | placement, 3ce4935 |
| Fabric clock hclk, setup at SS | 2.5 ns | +641 ps at placement | placement, 3ce4935 |
| Hold at SS and FF | slack >= 0 | +13.9 ps SS, +5.1 ps FF at placement | placement, 3ce4935 |
| pix_clk insertion delay | <= 350 ps | not measured yet | |
| pix_clk skew | <= 80 ps | not measured yet | |
| Throughput | >= 1995 pixels per 1000 cycles | 2000 | bench `+test=workload`, d6b57c1 |
| Modes | func and shift | both SDCs pass signoff's sdc, constrained and exceptions checks (early run) | early, 3ce4935 |
| Port budgets | as locked | held by signoff's sdc check (early run) | early, 3ce4935 |
| Outline | 3:2, 53% at the floorplan | die 236.52 x 157.68 um, core 223.56 x 149.04 um, 52.8% | floorplan, 3ce4935 |
| Layers | signals M1 to M7, power M8 and M9 | floorplan check passes; not routed yet | check-floorplan, 3ce4935 |
| Static IR drop | <= 2% per rail | not measured yet | |
| SLVT cells | 0 | 0 on the synthesized and placed netlists | `make vt`, 3ce4935 |
| RVT share | >= 30% of placed cells | 98.3% at placement | `make vt`, 3ce4935 |
| Cells | <= 100,000 (lock ceiling) | 57,961 synthesized, 65,346 placed | placement, 3ce4935 |

Open items stand in `signoff/pending` and `tb/pending` with their figures.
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
| `make scan-sim fourstate` | scan shift simulation through every chain, four-state simulation after reset |
| `signoff run signoff/mce.toml` | the whole sign-off |

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
