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

The picture is the placed design (stage 4 of the current RTL): the two frame
memories along the north edge, the eight histogram banks in the southwest,
the line buffers and lane tables toward the east.

## Status

The block is **not signed off** and is not routed. RTL, testbench,
constraints and the flow through placement are in place, the bench passes
with coverage and mutants, and the placed design meets the 5% setup bar at
SS. Two things stop the layout, and both need a change of plan (see the
review findings I-1 and I-2):

- The rotated 2048 x 39 frame memories cannot be routed. Every way into
  their pins breaks either the router's spacing to the memory's obstruction
  or the kit deck's M4 width rule (runs/frame_memory_pin_access.rst), and
  upright they do not fit a 3:2 core at 53% utilization.
- pix_clk insertion is 396 ps at SS after the tree with cloned clock gates
  (limit 350 ps). Skew and the TT and FF insertion meet their limits.

On the placed netlist, signoff's gatesim (every bench run on the synthesized
and placed netlists, from random starts), rtl, equiv, structure, crossings
and size checks pass. Every miss stands in `signoff/pending` with its
figure. A full
`make signoff` therefore stops at routing, and the sign-off command has not
been run on a final layout.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Pixel clock, setup at SS | 1.176 ns, slack >= 0 | +1.2 ps at placement, ideal clocks (5% bar: -59 ps); +3.9 ps after the tree on the previous placement | placement, clock tree |
| Fabric clock hclk, setup at SS | 2.5 ns | +632 ps at placement | placement |
| Hold at SS and FF | slack >= 0 | +40.7 ps SS, +14.8 ps FF after the tree | clock tree |
| pix_clk insertion delay | <= 350 ps | 396 ps SS (miss), 317 ps TT, 270 ps FF | clock report after the tree |
| pix_clk skew | <= 80 ps | 73 ps SS, 65 ps TT, 60 ps FF | clock report after the tree |
| Throughput | >= 1995 pixels per 1000 cycles | 2000 | bench `+test=workload` |
| Modes | func and shift | both SDCs pass signoff's sdc, constrained and exceptions checks in both modes | early run on the placed database |
| Port budgets | as locked | held by signoff's sdc check | early run on the placed database |
| Outline | 3:2, 53% at the floorplan | die 236.52 x 157.68 um, core 223.56 x 149.04 um, 52.8% | floorplan |
| Layers | signals M1 to M7, power M8 and M9 | floorplan check passes; not routed | check-floorplan |
| Static IR drop | <= 2% per rail | not measured (no routed database) | |
| SLVT cells | 0 | 0 on every netlist and database built | `make vt` |
| RVT share | >= 30% of placed cells | 98.5% at placement | `make vt` |
| Cells | <= 100,000 (lock ceiling) | 57,944 synthesized, 64,665 placed | synthesis, placement |

All figures come from the flow at the commit that carries this README,
except the clock tree figures, which come from the clock tree stage run on
the placed database of the commit before it (the upright memories then sat
up to 2 um away from where they are now). The design has one level, so flat timing across a hierarchy
does not apply.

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
| `make cts route final` | clock tree, routing, fill and GDS (routing stops at the frame memories' pins, see Status) |
| `make signoff` | every stage to the GDS, the sign-off command and the project's own checks (clock report, scan shift, four-state, Vt, floorplan) |

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: what the SoC provides and gets
- `runs/`: the table of runs and a record of each run that decided something
