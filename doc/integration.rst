Getxo-MCE integration notes
===========================

The SoC instantiates ``mce`` twice, one per ISP pipe, between chroma denoise
and the tone mapper. Each copy is one hardened block with its own outline,
pins and power grid, and both copies are the same layout. This page lists
what the SoC must provide and what it gets. Ports and registers are in the
Getxo-MCE interface description, and the floorplan and power grid are in the
Getxo-MCE block specification (Floorplan, Power grid).

Release 2.0 is a new layout of release 1.5's function in which every
memory's clock runs only in the cycles in which the memory is accessed (the
Getxo-MCE block specification, Release 2.0: memory clock gates). It is a
drop-in replacement for release 1.5: the same ports, pin positions and pin
order, the same outline and the same macro places, so the abstract's pins
and outline do not change, and ID still reads 0x4D43_0303. Every cell and
wire inside the block is new, so the clock insertion, the port timing and
the Liberty models are release 2.0's own and must be taken again. Software sees no
difference: an aligned word transfer to an unmapped offset completes with
OKAY and reads 0 (since release 1.5), and software that probes for the block
must read ID, which reads 0x4D43_0303 in releases 2.0 and 1.5, 0x4D43_0203 in
releases 1.4 and 1.3, and 0x4D43_0103 in release 1.2. The hand-off list of
spare cells (``mce_spares.txt``) of release 2.0 has every spare free.

Release 2.0's weight upsampler follows the block specification's Weight
upsampler section over the whole range of the steps, after a pixel reset, in
bad frames and for grids outside the rules (block specification, Release 2.0:
memory clock gates). With V_STEP above 65536 / BLOCK_H, H_STEP above 32768 or
a bad frame of short lines, the block holds the stream for a few cycles a
line, or at a line start until the filter has written a row.

Release 2.0 is not yet released. Its third layout (stage scripts of commit
deffb19, judged by ``make signoff`` and by the sign-off command's own run on
commit f6eb394) draws 49.35 mW in the workload where release 1.5 drew 79.21
mW. The sign-off command passes every check on it and leaves only the die
area goal open, which no layout of this outline can meet (Not signed off,
below). Its clock figures and power are given below where marked, and its
timing models are from ``make views`` on that layout. The port timing and
hold margin figures are still those of releases 1.4 and 1.5, from the clean
run of commit 6e7ea00 (release 1.4's layout, ``make views`` of commit
5e3b57a, ``make spares-clock-report`` and ``signoff run
signoff/mce_spares.toml``) and of commit 4ac21ec (release 1.5).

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

The block supports no other periods than those in the table and the 10 ns of
scan shift. The block specification (Clocks, scan and clock gating) gives the
reason.

The SoC balances its trees to the block's clock pins. The insertion to be
balanced is the block's own, from the clock pin to the registers, and it is
the same in both copies. The Liberty models carry it, derated like all their
arcs, as the clock tree path of each clock pin (the earliest register in the
early path, the latest in the late one).

======= ======== ======================================= ======================================
Clock   Corner   Insertion, early to late (ps)           Skew between sinks (ps)
======= ======== ======================================= ======================================
pix_clk SS       246.3 to 298.5                          52.1
pix_clk TT       190.0 to 228.9                          38.9
pix_clk FF       157.8 to 189.5                          31.7
pix_clk SS, 2.0  239.0 to 295.1                          56.1
pix_clk TT, 2.0  185.1 to 225.5                          40.4
pix_clk FF, 2.0  154.2 to 188.0                          33.9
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

Every signal input meets one buffer and nothing else, and every signal
output is driven by a buffer that drives only its port, each placed at the
row point nearest its pin. The SoC's load and driver therefore reach only
that buffer. Releases 1.3 to 1.5 break the buffer rule at 52 ports (51
outputs on an inverter of their own and ``hsize[1]`` on an inverter). The
port query (``make r2-check-ports``) fails an output without
a driver and any port whose net has a second cell pin, whose cell lies more
than 10 um from that row point, or whose cell is not a buffer by its Liberty
function (an inverter, a gate or a flop). On the east edge the rows end 55 um
short of the pins, across the frame memories, so those port nets keep about
10 fF of wire. The two clock ports go straight to the root buffers of their
trees.

The stand-alone SDC views give each budget as a plain number for one corner.
The mean clock arrival is measured on the layout, so an input delay there is
the budget plus the clock arrival at the chosen register, late for the
maximum and early for the minimum, and an output delay is the budget less
it. The registers and their arrivals are listed at the top of each file.

Hold margin
-----------

On the sign-off extraction, the worst hold slack inside the block is the
figure below, in both modes, and the ports' worst hold slacks are those of
the stand-alone SDC check, with the budgets above, a BUFx4 driver and 10 fF
loads:

====== ================================ ============== ==============
Corner Inside the block                 Inputs         Outputs
====== ================================ ============== ==============
FF     +13.92 ps, a classifier step     +25.60 ps      +62.95 ps
TT     +27.19 ps                        +43.54 ps      +92.30 ps
SS     +45.41 ps                        +72.77 ps      +141.32 ps
====== ================================ ============== ==============

The SoC can count on these margins at these parasitics. A flat timing run
of the SoC times the block's own paths with the same extraction, but its
clock arrives through the SoC's tree and its ports see the SoC's drivers,
so it can read hold inside the block a few ps worse than the block alone.
If it reads 6 ps worse, for example, about 8 ps remain at FF. On release
1.4 the worst step at FF runs from ``u_classify.sum_col[3]_reg`` to
``u_classify.block_col[3]_reg`` (+13.92 ps, +14.6 ps in release 1.3). Its cells
did not move, so the router's rewiring around the spares' tie nets changed
it. In release 1.3 Flat timing of
the two copies in the SoC was not run here. The worst step at FF lies between two template words
(``u_regs.g_template[10]`` to ``[7]``, bit 10), whose gate clones share a
tap (Gate clones at one tap, in runs/).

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
VDD    12       12.88 + 21.6 k, k = 0 to 11           79.2 (66.1 of it in the memories);
                                                      release 2.0: 49.3 (36.3)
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
the logic power in the workload. With every memory's clock gated, release 2.0
draws 49.3 mW per copy in the workload (98.6 mW for both copies) where
release 1.5 drew 79.2 mW (158.4 mW), and its static drop is 1.59% (11.2 mV),
by the sign-off run of its third layout. The memories' clock pins take
13.7 mW of it, 11.5 mW of that in the lane tables, which are read on most
cycles.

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

================================= ====================================================================
File                              Content
================================= ====================================================================
mce.gds                           the GDS with fill, as streamed by the final stage
mce.v                             routed netlist without fill, decap, tap and endcap cells, for
                                  simulation and STA
mce_lvs.v                         routed netlist with every cell and the supply connections, for LVS
mce_SS.spef, _TT, _FF             extracted parasitics, the same extraction under each corner's name
mce.lef                           abstract: outline, signal pins as placed, VDD and VSS on M9,
                                  obstructions on every layer in use with the pins cut out
mce_func_SS_late.lib, _TT, _FF    late timing models of the functional mode, one per corner
mce_func_SS_early.lib, _TT, _FF   early timing models of the functional mode, one per corner
mce_shift_SS_late.lib, _TT, _FF   late timing models of scan shift, one per corner
mce_shift_SS_early.lib, _TT, _FF  early timing models of scan shift, one per corner
mce_func_SS.sdc, _TT, _FF         stand-alone SDC of the functional mode, one per corner
mce_shift_SS.sdc, _TT, _FF        stand-alone SDC of scan shift, one per corner
mce_vt.txt                        Vt report of mce.v and mce.gds
mce_spares.txt                    spare cells: instance, cluster, kind, master, location (um) and orientation,
                                  and for a metal-only change that uses spares, each cell's use (used, free
                                  or tie) and a used spare's function
================================= ====================================================================

ASAP7 has one set of extraction rules, with a single model and no corners,
so the three SPEF files hold the same extraction. RC does not vary with the
corner in these views.

The obstructions leave each pin open with its layer's minimum spacing around
it (24 nm on M4 and M5, 40 nm on M9). The larger spacing that the kit asks
between wide metal and an obstruction is left to the SoC router.

Each timing view is written in an OpenROAD session that loads only its
corner's libraries, because with several corners loaded the fast model would
take the slow clock-to-output. Every timing view, the stand-alone SDC files
and their port figures included, is timed with the kit's clock gates mended
as the sign-off command mends them. The kit's ICG cells pass no rising edge
in OpenSTA while their test enable is held high, which would leave most
registers untimed in scan shift.

The stand-alone SDC files source nothing. They hold the clocks, the
uncertainties, propagated clocks, the case analysis, the derates, the port
delays as numbers and the exceptions as signed off, and at the end the
block environment (driving cell and output load). A top-level run that times
the block's netlist in place removes the port delays and the block
environment, because the SoC's own logic then drives and loads the ports.

Timing models
-------------

Each mode and corner has a late and an early model of the cell ``mce``. The
SoC reads the pair of the mode and corner that it times, in a session that
loads that corner alone, and sets no derate on the ``mce`` instances, because
the models already hold the block's derated timing (5% on cells and nets,
10% on the memories). For the two copies, here named ``u_mce_0`` and
``u_mce_1``, at SS in the functional mode::

   read_liberty -max mce_func_SS_late.lib
   read_liberty -min mce_func_SS_early.lib
   set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells {u_mce_0 u_mce_1}]
   set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells {u_mce_0 u_mce_1}]

The late model gives the clock-to-output for setup and the early one for
hold. Both hold the same setup and hold constraints, derated like the rest.
The models carry no clock uncertainty, so the SoC's own uncertainty
applies at the block's pins as at any register. The scan shift models are
read in the same way for the SoC's shift mode.

=============================== ================================= =====================================
Arc                             First index                       Second index
=============================== ================================= =====================================
setup and hold of an input      clock pin transition, 5 to 80 ps  input pin transition, 5 to 320 ps
clock to output and transition  clock pin transition, 5 to 80 ps  load, the pin's own capacitance plus
                                                                  1.44 to 92.16 fF
clock tree path of a clock pin  clock pin transition, 5 to 80 ps
=============================== ================================= =====================================

The transitions are those that the SoC computes at the block's pins. Each
input pin is the capacitance of the block's net behind it, early and late
from the kit's capacitance ranges, so the SoC's driver sees the same load as
in the block. An output pin's capacitance is the block's own wire, which the
timer adds to the SoC's load, so each output's load index starts there.

The models are written from the block's own STA at each corner and mode. We
give every input an ideal edge at each index transition, with a budget of 0
and no uncertainty, and read its setup constraint as the capture period less
its setup slack and its hold constraint as its hold slack negated. Every
output's clock-to-output is read likewise, at each load and clock
transition. The load moves only the last stage and the clock transition only
the launch, so the model adds the two sweeps. The clock tree path is the
earliest and the latest clock arrival at the registers.

A lumped pin can't show the wire of a long port net, and the timer reads
that wire one way behind an ideal edge and another behind a driving cell.
Each input's constraints are therefore shifted to match the block with every
input and clock driven by a ``BUFx2_ASAP7_75t_R``, and again by a
``BUFx12f_ASAP7_75t_R``, taking the larger shift, so that the models are not
optimistic for any driver between those two. The two shifts differ most at
``scan_in[0]``, which has 12.4 fF of port net and no buffer near its pin, by
3.9 to 4.2 ps, and an input may read pessimistic by its own difference. At
``pix_rst_n`` they differ by 5.2 to 10.6 ps, because the block's maximum
delay there ignores clock latency, the driver of ``pix_clk`` included.

The models hold for every output load of their index, up to 92.16 fF, and
for input drivers from ``BUFx2_ASAP7_75t_R`` to ``BUFx12f_ASAP7_75t_R``,
which the model check shows at both ends (Checks of the views). Ports that the mode holds constant (``scan_en`` and
``test_mode``, and in scan shift ``pix_rst_n`` and ``hresetn`` too) and
``htrans[0]``, which no logic uses, have no arcs. ``pix_rst_n`` has no hold
check, as in the block. Its setup arc takes the SoC's uncertainty, which its
maximum delay in the block does not, so it reads pessimistic by that much.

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
* Each pair of models is loaded as a black box in a wrapper, with the port
  constraints, derates and block environment of its mode's and corner's SDC
  and the SoC's convention above, and must give every signal port the setup
  and hold slack of the block's own STA (the port figures of the SDC views).
  A model may read at most 1.5 ps optimistic, and at most 1.5 ps pessimistic
  plus the input's own difference between the reference drivers. Ports that
  the mode holds constant or that no logic uses must have no arc, and a port
  may lack a check only where a false path in the SDC removes it from the
  block too. ``pix_rst_n`` is expected to read exactly the pixel clock's setup
  uncertainty (35 ps) more pessimistic. The same comparison is repeated and
  reported for three more conditions, each against the block's own STA with
  that one change: every output at 92.16 fF, and every input and clock driven
  by a ``BUFx2_ASAP7_75t_R`` and then by a ``BUFx12f_ASAP7_75t_R``. A clock's
  driver also moves the arrival at the register that the budgets count from
  (10.4 ps later behind a ``BUFx2`` at SS), so the wrapper's port delays move
  with it. In ``make views`` on release 1.3's layout every model passed at
  all three conditions. At 92.16 fF the setup of ``in_valid`` read 0.13 ps
  pessimistic at SS, where on release 1.2's layout, before ``in_ready`` had a
  buffer of its own, it read 15.3 ps optimistic (7.2 ps at TT, 3.3 ps at FF)
  and failed. The
  self-test scales the clock-to-output of ``out_valid`` in the late
  functional model at SS by 1.2 and lowers the hold constraints of
  ``in_data[0]`` in the early one by 2 ps, and the scaled ``out_valid`` must
  fail at 92.16 fF as well.

The bound of 1.5 ps is the error of reading the tables between their index
points, as measured on release 1.1's and 1.2's layouts (1.40 ps at most).
The model session also times the block at every midpoint between index
points, at the sign-off load, and at three loads at the largest clock
transition, where the clock-to-output is the sum of the two sweeps, and the
model check holds each model's own figures to the bound. On release 1.3's
layout this midpoint check fails in every mode and corner: the
clock-to-output of some hrdata bits, now driven by a BUFx4 at the pin, reads
up to 4.2 to 4.5 ps off at 89.28 fF, either way (``hrdata[30]`` optimistic,
``hrdata[5]`` pessimistic). The load axis was refined twice for this run,
with steps of 5.76 fF above 46 fF, and the figure did not fall, so the
block's own delay changes abruptly near that load rather than bending. The
cause was found for release 1.4 (Spare cells on release 1.3, in the run
records). The port buffers at the pins drive under 1 fF of wire, and 21 port
nets each cross, at a load of its own between 53 and 92 fF, the ratio at
which the timer's delay calculator (dmp_ceff_elmore, the one sign-off uses)
changes algorithm, so their clock-to-output jumps by 4 to 9 ps there
(``hrdata[30]``: 7.6 ps at 86.47 fF at SS). A table cannot follow a jump, so
the midpoint of the step that holds one reads about half of it off. An SoC
that times these ports with the same calculator sees the same jump. The output transitions differ
from the block by up to 6.3 ps at that point.

On release 1.4 (``make views`` of commit 5e3b57a on the layout of the clean
run of commit 6e7ea00) the midpoint figures are the same to 0.01 ps, every
port comparison passed at all four conditions, and the largest differences at
the ports in the sign-off environment were +0.47 ps optimistic
(``hrdata[19]`` hold, SS) and -1.39 ps pessimistic (``out_ready`` setup, FF),
``pix_rst_n`` setup aside. The tables below are those of release 1.3's views
(the ECO layout of the clean run of commit 16b4fdd, views built from commit
dde94fc). The tables between their index points read, as slack at the SoC in
ps:

====== ====== ========== ======================================== ========== =========================================
Mode   Corner Optimism   Where                                    Pessimism  Where
====== ====== ========== ======================================== ========== =========================================
func   SS     +4.23      late clock-to-output, ``hrdata[30]``     -4.25      late clock-to-output, ``hrdata[5]``
func   TT     +4.33      late clock-to-output, ``hrdata[30]``     -4.50      late clock-to-output, ``hrdata[5]``
func   FF     +4.46      late clock-to-output, ``hrdata[30]``     -4.54      late clock-to-output, ``hrdata[5]``
shift  SS     +4.23      late clock-to-output, ``hrdata[30]``     -4.25      late clock-to-output, ``hrdata[5]``
shift  TT     +4.33      late clock-to-output, ``hrdata[30]``     -4.50      late clock-to-output, ``hrdata[5]``
shift  FF     +4.46      late clock-to-output, ``hrdata[30]``     -4.54      late clock-to-output, ``hrdata[5]``
====== ====== ========== ======================================== ========== =========================================

At the ports, with the sign-off environment, the models read, as model slack
less block slack in ps:

====== ====== ====== =============================== =============================== ==============================
Mode   Corner Checks Most optimistic                 Most pessimistic                ``pix_rst_n`` setup
====== ====== ====== =============================== =============================== ==============================
func   SS     461    +0.52 ``hrdata[22]`` hold       -0.66 ``hrdata[20]`` setup      -40.73 (-35.00 expected)
func   TT     461    +0.50 ``out_data[54]`` hold     -0.62 ``hrdata[4]`` setup       -38.98 (-35.00 expected)
func   FF     461    +0.40 ``out_data[48]`` hold     -1.39 ``out_ready`` setup       -37.66 (-35.00 expected)
shift  SS     458    +0.52 ``hrdata[22]`` hold       -0.66 ``hrdata[20]`` setup      constant
shift  TT     458    +0.50 ``out_data[54]`` hold     -0.62 ``hrdata[4]`` setup       constant
shift  FF     458    +0.40 ``out_data[48]`` hold     -1.39 ``out_ready`` setup       constant
====== ====== ====== =============================== =============================== ==============================

Every port comparison passed, at the sign-off conditions and at the three
others. In the same run every stand-alone SDC gave the signed-off slack at
all 236 ports, in both modes and at every corner, and the abstract check
passed. ``make views-selftest`` on the same build rejected each broken copy.

Spare cells
-----------

The layout holds 140 clusters of spare cells for a fix in metal alone
(block specification, Spare cells). ``mce_spares.txt`` in the views lists
every spare with its cluster, kind, master, location and orientation. A
metal-only change on the SoC's copy of the block reconnects spare pins and
routes the touched nets, with every cell and the fill kept in place, so the
base layers of both copies stay the same. Each spare input is tied to its own
cluster's TIELO (``spares_cNNN_tie``), and that tie net must be cut at each
input that a change uses. A spare flop joins a leaf of the clock of the
registers beside it and a scan chain. The spares are dont_touch in the
database, and a hold or timing repair at the top must keep them.

Not signed off
--------------

The block is not signed off. On the third layout of release 2.0 the
sign-off command passes every check and leaves the die area goal open, so
its verdict is SIGNOFF OPEN and not SIGNOFF PASS, and the project's
utilization check fails for the same reason. On
release 1.4's layout the command passed every check but two goals, the die
area and the count of added cells, which it reads short of the spares placed
(a tool item, listed). These items are open or weak, with their figures on
the layout of release 1.4:

* The starting utilization is 43.4% against the 53% target, and the die is
  46,200 um2 against the goal of 38,700 um2, because the core must hold one
  upright frame memory (block specification, Floorplan). This is the one
  open item of the design in the sign-off run.
* The sign-off command reads 1,820 cells added where the spares stage placed
  2,100, leaving out the 280 spare ties, whose only pin is an open output.
  The project's spare check finds all 2,100.
* Hold at FF passes with 13.92 ps to spare, on a classifier step inside the
  block (Hold margin, above). The gate clones at one tap still arrive up to
  15.7 ps apart at SS and 7.9 ps at FF.
* The east ports (``out_*`` and ``out_ready``) keep about 10 fF of port net
  across the frame memories, since no row comes nearer than 55 um to their
  pins. The models are anchored for drivers from ``BUFx2_ASAP7_75t_R`` to
  ``BUFx12f_ASAP7_75t_R``, and a driver outside that range is not covered.
* The models' own midpoint check fails (``make check-views``): at 89.28 fF
  some hrdata clock-to-output tables read up to 4.5 ps off, either way,
  against the bound of 1.5 ps, where the timer's delay calculator changes
  algorithm on short port nets (Checks of the views). Every port comparison
  passes.
* The SPEF files do not vary with the corner (one extraction in the kit).
* The abstract leaves the wide-metal spacing to its obstructions to the SoC
  router.
* The ASAP7 kit has no antenna rules, so no antenna check applies, and no
  LVS deck, so LVS traced the GDS's metal to the cells' pins without device
  extraction.
* Power and IR drop rest on the memories' stated powers and typical-only
  memory models, so they are estimates.
