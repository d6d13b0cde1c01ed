Designed pixel clock tree
=========================

The tool's own tree below a long trunk left pix_clk insertion at 396 ps at SS
(Clock gate cloning record). The tree is now built as a structure by
flow/clock_tree.tcl and trimmed by flow/clock_balance.tcl, both sourced by
the clock tree stage (flow/cts.tcl). The tool's tree serves hclk alone.

Structure
---------

On the placed database of the three-class netlist the stage logged::

    clock_tree: 8375 sinks, 61 clock gates
    clock_tree: sinks span 201.171 x 160.639 um, centre at 107.271 86.4
    clock_tree: 3 H levels below the root, 64 taps
    clock_tree: 528 leaf drivers
    clock_tree: 13 taps without sinks dropped
    clock_balance: taps 51 drivers, 46 resized, spread of their sink middles 52.6 ps before and 36.9 ps after, target 173.1 ps
    clock_balance: leaves 528 drivers, 373 resized, spread of their sink middles 48.5 ps before and 42.9 ps after, target 176.8 ps

The 528 leaf drivers are the gate clones (ICG, one per gate and tap, at most
24 flops each) and the leaf buffers of the ungated flops and the macros. The
13 taps over the memory wall and the empty corners had no sinks and were
dropped, so 51 taps remain. These balance figures come from an estimate made
while pix_clk was still ideal, which leaves out the clock nets' wires (First
full pass to GDS, in runs/). With the clock propagated first, the same pass
logged targets of 342 ps and spreads of 46.0 and 54.1 ps after balancing
(Second full pass, in runs/).

First run: enable nets
----------------------

The first run of the stage left 498 slew violations, nearly all on the
clones' enable pins::

    u_upsample.u_gate_pipe.u_icg_tap0_4_24/ENA  320.00 1387.42 -1067.42 (VIOLATED)

Each clone copies its gate's enable and scan enable, so a pipeline enable
now reaches up to 51 taps across the core. The stage had no design repair
after the tree. A repair_design pass now follows the trees, before timing
repair. It buffered 23 nets with 69 buffers, and the stage ended with no
slew, capacitance or fanout violation and setup at -0.66 ps at SS (placement
estimate).

Clock report after the tree
---------------------------

``make clock-report`` on the clock tree database of the first run, placement
estimate. The tree is built before the repair pass, which leaves clock nets
alone. The wide wires of the upper levels are not reflected in this
estimate.

======= ============== ========== ================================
Corner  Insertion (ps) Skew (ps)  Latest sink
======= ============== ========== ================================
SS      347.5          50.1       ``u_regs.g_template[6]`` word
TT      272.0          37.2       ``u_regs.g_template[6]`` word
FF      230.1          31.1       ``u_regs.g_template[5]`` word
======= ============== ========== ================================

All three corners pass the limits (350 ps, 80 ps), SS with 2.5 ps to spare
on the estimate. The macro clock pins arrive at 209 to 224 ps at FF, inside
the flop range. The figures after extraction are in the first full pass
record.
