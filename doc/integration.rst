Getxo-MCE integration notes
===========================

The SoC instantiates ``mce`` twice, one per ISP pipe, between chroma denoise
and the tone mapper. Each copy is one hardened block with its own outline,
pins and power grid, and both copies are the same layout. This page lists
what the SoC must provide and what it gets. Ports and registers are in the
Getxo-MCE interface description, and the floorplan and power grid are in the
Getxo-MCE block specification (Floorplan, Power grid).

The figures below come from the final layout of the clean run of commit
452e9bf (``make signoff`` from an empty build folder): the hand-off views
(``make views``), the clock report (``make clock-report``) and the sign-off
run (``signoff run signoff/mce.toml``) on that layout.

Outline and placement
---------------------

The block is a 263.25 x 175.5 um rectangle (46,200 um2, origin at the lower
left corner). Each copy is placed in R0, where the pins fall on the edges
listed below (the abstract declares no symmetry). Two copies take
92,400 um2.

The block's rows stop 6.48 um inside the east and west edges and 4.32 um
inside the north and south edges, so SoC cells may be placed up to the
outline. Inside the outline the abstract obstructs M1 to M9 and leaves only
the pins open, so SoC wires may enter the block only to reach a pin, and SoC
supply straps on M9 may run over the block only on top of the block's own
straps.

Clocks
------

============ ========== ================================ ===========================================
Clock        Period     Entry point                      Tree inside the block
============ ========== ================================ ===========================================
pix_clk      1.176 ns   south edge, M5, x = 14.3 um      designed tree, one buffered trunk and three
                        (southwest corner)               H levels, limits 350 ps insertion and 80 ps
                                                         skew at SS, TT and FF
hclk         2.5 ns     north edge, M5, x = 130.1 um     the tool's tree over the bus side
============ ========== ================================ ===========================================

``hclk`` is the AHB-Lite fabric clock and is asynchronous to ``pix_clk``.
Both clocks run at 10 ns in scan shift. Each copy takes the ``pix_clk`` of
its own pipe, and both copies take the same ``hclk``.

The SoC balances its trees to the block's clock pins. The insertion to be
balanced is the block's own, from the clock pin to the registers, and it is
the same in both copies. Each Liberty model carries it, underated like every
arc of the model, as the clock tree path of its clock pin (early and late).

======= ======== ======================================= ======================================
Clock   Corner   Insertion, early to late (ps)           Skew between sinks (ps)
======= ======== ======================================= ======================================
pix_clk SS       238.9 to 290.5                          51.6
pix_clk TT       184.9 to 229.1                          44.1
pix_clk FF       153.4 to 195.6                          42.2
hclk    SS       mean 142 at the port registers          not measured by the clock report
hclk    TT       mean 103 at the port registers          not measured by the clock report
hclk    FF       mean 81 at the port registers           not measured by the clock report
======= ======== ======================================= ======================================

Resets
------

``pix_rst_n`` may be asserted and released asynchronously, because it enters
the pixel domain through a two-flop synchronizer. ``hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite requires. Each must be held low for at
least 4 ``hclk`` cycles (10 ns, 9 ``pix_clk`` cycles). Each copy can take the
pixel reset of its own pipe, and both copies can share the bus reset.

Port timing
-----------

The block's budgets assume the pipe's convention for a stage boundary, with
every port timed from the mean clock arrival at the block's own registers:

============================ ============= ==============
Ports                        Input delay   Output delay
============================ ============= ==============
in_*, out_ready              470 ps
out_*, in_ready                            530 ps
AHB-Lite, hresetn included   1.375 ns      1.375 ns
scan_in, scan_out (func)     235 ps        235 ps
every port (shift)           2.5 ns        2.5 ns
============================ ============= ==============

An input must therefore be valid no later than its input delay after the
clock edge at the block's mean register, and may change no earlier than that
edge (minimum delays are 0). An output is valid at its pin at least its
output delay ahead of the next edge and does not change before the edge, so
the SoC has the output delay for its wires and the next register. Every
stream input goes straight into a flop and every stream output comes
straight from one. Inputs are assumed driven by a BUFx4_ASAP7_75t_R and
outputs loaded with 10 fF.

The stand-alone SDC views give each budget as a plain number for one corner.
The mean clock arrival is measured on the layout, so an input delay there is
the budget plus the clock arrival at the chosen register, late for the
maximum and early for the minimum, and an output delay is the budget less
it. The registers and their arrivals are listed at the top of each file.

Pins
----

============================ ======= ====== ====== ============================
Ports                        Edge    Layer  Pins   Span along the edge
============================ ======= ====== ====== ============================
in_*                         west    M4     64     y = 84.7 to 90.7 um
out_*                        east    M4     64     y = 84.7 to 90.7 um
AHB-Lite, hclk, hresetn      north   M5     88     x = 123.2 to 131.5 um
pix_clk, pix_rst_n, scan     south   M5     20     x = 14.3 to 230.5 um
============================ ======= ====== ====== ============================

Signal pins are 24 nm wide and 84 nm deep, on their layer's tracks, and the
abstract has every pin as placed. On the south edge each scan chain has its
own slice from west to east, with ``scan_en``, ``test_mode`` and chain 0
nearest the clock. Pin spans are centres on the current floorplan, and the
abstract is the reference. Inside the block, signals use M1 to M7.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide on a 21.6 um pitch,
running north-south from y = 4.311 to 171.189 um:

====== ======== ===================================== =============================
Pin    Straps   Left edges (um)                       Power in the workload (mW)
====== ======== ===================================== =============================
VDD    12       12.88 + 21.6 k, k = 0 to 11           79.3 (66.1 of it in the memories)
VSS    12       9.68 + 21.6 k, k = 0 to 11            returns the VDD current
====== ======== ===================================== =============================

The SoC grid joins the block from M9. The static IR drop limit of 2% per rail
is shared between the SoC and the block, since the drops add, and the
block's own drop is 1.85% on VDD and 1.82% on VSS (13.0 and 12.7 mV, at
the lane 1 tables), by the sign-off command's static analysis with ideal
supplies at the M9 pins. The drop
analysis assumes these memory powers:

================== ====== =========== ==========
Memory             Count  Each (mW)   Total (mW)
================== ====== =========== ==========
fakeram7_2048x39   2      3.0         6.0
fakeram7_256x32    8      1.2         9.6
fakeram7_64x28     9      0.5         4.5
================== ====== =========== ==========

That is 20.1 mW of memory power per copy and 40.2 mW for both, on top of
the logic power in the workload.

Test
----

``test_mode`` high bypasses the reset synchronizers and holds every memory's
chip enable low. ``scan_en`` high with ``test_mode`` high shifts eight
chains: chain 0 holds the ``hclk`` domain, chains 1 to 7 the pixel domain.
The chains invert at every flop, because the scan flops have only an
inverted output.

Hand-off views
--------------

``make views`` builds the views from the final database, GDS and
extraction into ``views/`` beside the layout, and then runs their checks
(``make check-views``). None of them is kept in the repository.

=============================== ====================================================================
File                            Content
=============================== ====================================================================
mce.gds                         the GDS with fill, as streamed by the final stage
mce.v                           routed netlist without fill, decap, tap and endcap cells, for
                                simulation and STA
mce_lvs.v                       routed netlist with every cell and the supply connections, for LVS
mce_SS.spef, _TT, _FF           extracted parasitics, the same extraction under each corner's name
mce.lef                         abstract: outline, signal pins as placed, VDD and VSS on M9,
                                obstructions on every layer in use with the pins cut out
mce_SS.lib, _TT, _FF            timing models of the functional mode
mce_func_SS.sdc, _TT, _FF       stand-alone SDC of the functional mode, one per corner
mce_shift_SS.sdc, _TT, _FF      stand-alone SDC of scan shift, one per corner
mce_vt.txt                      Vt report of mce.v and mce.gds
=============================== ====================================================================

ASAP7 has one set of extraction rules, with a single model and no corners,
so the three SPEF files hold the same extraction. RC does not vary with the
corner in these views.

The obstructions leave each pin open with its layer's minimum spacing around
it (24 nm on M4 and M5, 40 nm on M9). The larger spacing that the kit asks
between wide metal and an obstruction is left to the SoC router.

Each timing view is written in an OpenROAD session that loads only its
corner's libraries, because with several corners loaded the fast model would
take the slow clock-to-output. The Liberty models are written without the
block environment (no port load, no input driver), so the SoC's own loads and
drivers apply. Their arcs are underated, because the tool leaves derates out
of the model, so the SoC applies the block's derates (0.95 early, 1.05 late
on cells and nets) to the ``mce`` cell as to any other. Two things still make
a model optimistic: Liberty cannot derate a setup or hold arc, and each
output has one clock-to-output arc for early and late, while the kit's pin
capacitance ranges make early delays about 5% shorter. The models cover the
functional mode only. Scan shift is timed through its SDC and the budgets
above.

The stand-alone SDC files source nothing. They hold the clocks, the
uncertainties, propagated clocks, the case analysis, the derates, the port
delays as numbers and the exceptions as signed off, and at the end the
block environment (driving cell and output load). A top-level run that times
the block's netlist in place removes the port delays and the block
environment, because the SoC's own logic then drives and loads the ports.

Checks of the views
-------------------

``make check-views`` runs three checks, and ``make views-selftest`` shows
each of them rejecting a broken copy.

* The abstract must have the die's size, one pin for every signal port of
  ``mce.v`` on the layer and at the place of the layout, VDD and VSS on M9
  only, and an obstruction on every layer that the layout uses that covers
  everything but the pins. The self-test drops the ``in_valid`` pin, moves
  VDD to M8 and drops the M6 obstruction.
* Each stand-alone SDC is read into a fresh session on the final database
  and must give every port the slack of the signed-off SDC, to 0.1 ps, for
  setup and hold. The self-test sources a file and moves the late input
  delay of ``in_data[0]`` by 50 ps.
* Each model is loaded as a black box in a wrapper with the port constraints
  and derates of its corner's SDC, and must give the slack of the block's
  own STA at 13 ports, for setup and hold. The model may be up to 40 ps
  optimistic and 5 ps pessimistic. The 40 ps are 5% of about 800 ps, the
  most delay inside the block on these paths at SS (clock insertion and
  logic), which the setup and hold arcs lose as derate and the outputs as
  the spread between early and late delays. Anything pessimistic beyond
  table interpolation is an error. The self-test scales the clock-to-output
  arc of ``out_valid`` by 1.2.

The run below is the views run on the final layout of the clean run of
commit 452e9bf, with its extraction. It gives the model's slack less the
block's, in ps:

============== ======== ======= ======== ======= ======== =======
Port           SS setup SS hold TT setup TT hold FF setup FF hold
============== ======== ======= ======== ======= ======== =======
in_valid       +25.0    +26.5   +18.1    +19.6   +13.9    +14.7
in_data[0]     +25.6    +22.4   +18.6    +15.6   +14.7    +11.8
in_data[59]    +23.5    +24.6   +17.1    +17.3   +13.6    +13.1
out_ready      +33.1    +16.1   +21.4    +13.8   +14.9    +12.3
in_ready       +9.4     +17.5   +6.2     +12.2   +4.3     +9.3
out_valid      +10.9    +21.2   +7.2     +14.2   +5.6     +9.3
out_data[0]    +12.2    +17.4   +8.6     +11.8   +6.6     +8.6
out_data[59]   +10.6    +18.1   +7.1     +12.5   +5.1     +9.1
hsel           +16.7    +15.4   +6.2     +10.1   +4.7     +7.5
haddr[2]       +25.2    +14.8   +17.8    +9.8    +13.5    +7.1
hwdata[31]     +10.4    +14.4   +7.6     +9.5    +6.0     +7.6
hrdata[0]      +10.4    +4.3    +6.9     +2.8    +4.9     +1.8
hreadyout      +10.1    +2.4    +6.5     +1.7    +4.5     +1.4
============== ======== ======= ======== ======= ======== =======

Every model passed, with at most +33.1 ps at SS, +21.4 ps at TT and +14.9 ps
at FF. In the same run every stand-alone SDC gave the signed-off slack at
all 236 ports, in both modes and at every corner, with at most 0.001 ps of
difference, and the abstract check passed. ``make views-selftest`` on the same
build rejected each broken copy: the abstract, the functional SDC at SS and
the model at SS.

Not signed off
--------------

The block is not signed off. The sign-off command passes every check but
one goal; these items are open or weak, with their figures on the final
layout of the clean run of commit 452e9bf:

* The starting utilization is 43.4% against the 53% target, and the die is
  46,200 um2 against the goal of 38,700 um2, because the core must hold one
  upright frame memory (block specification, Floorplan). This is the one
  open item of the sign-off run.
* Hold at FF passes with 1.96 ps to spare, on a scan shift step inside the
  block (Worst paths of the final layout, in runs/). No port path is near it (the port hold
  slacks are in the stand-alone SDC check above), but a flat timing run of
  the SoC that reads the block a few ps worse than the block alone could
  show it.
* The models are optimistic by up to about 33 ps at SS at the ports (the
  table above). The SoC should carry that much margin on paths to and from
  the block, or time them against the budgets above.
* There are no timing models of scan shift.
* The SPEF files do not vary with the corner (one extraction in the kit).
* The abstract leaves the wide-metal spacing to its obstructions to the SoC
  router.
* The ASAP7 kit has no antenna rules, so no antenna check applies, and no
  LVS deck, so LVS traced the GDS's metal to the cells' pins without device
  extraction.
* Power and IR drop rest on the memories' stated powers and typical-only
  memory models, so they are estimates.
