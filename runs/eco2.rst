ECO 2 in metal alone on release 1.4
===================================

Release 1.5 is release 1.4's routed layout with ECO 2, made by connecting
spare cells: an aligned word transfer to an unmapped offset now completes
with OKAY after one wait state and reads 0, and ID reads 0x4D43_0303. The
RTL change is eco/rtl2.patch and the bench change eco/tb2.patch, applied
after ECO 1's patches to a copy (flow/eco2_source.sh). flow/eco2.tcl edits
release 1.4's 6_final.odb into ``build/mce_eco2/5_eco.odb``, and
flow/final.tcl then extracts and streams as for the earlier layouts. The
sign-off configuration is signoff/mce_eco2.toml (``mce-eco2``), with the
same locked limits and a [frozen] table against release 1.4's final database
that keeps base_layers, ports, pins, pin_order, outline and clock_tree. The
block specification (ECO 2: unmapped offsets) describes the change.

Logic difference and mapping
----------------------------

The stage reads the bus slave's logic on the routed netlist by query. Every
flop has only QN, and the state machine is one-hot after synthesis:
``u_ahb.state_q[3]`` is ID_WAIT and ``u_ahb.state_q[5]`` is START. The
changed cones, in release 1.4's gates:

================================ ========================================== ==========================================
Register, gate                   Release 1.4                                Release 1.5
================================ ========================================== ==========================================
error term, OAI211 ``_102927_``  ``~((seen | not_pixel) & mapped & word)``  ``~((seen | not_pixel) & word)``, B tied
                                                                            to 1
ID_WAIT next, AND2 ``_102991_``  ``is_id & accept``                         ``not_pixel & accept``
START next, AO21 ``_103277_``    ``(~is_id & accept) | rest``               ``(pixel & accept) | rest``
10 ID bits, AOI21 B pin          ``~hresetn``                               ``read_mask = ~hresetn | (ID_WAIT &
                                                                            ~id_hit)``
``hrdata[8]`` next               NOR2: ``hresetn & ~ID_WAIT & data``        AOI21: ``hresetn & (ID_WAIT ? id_hit :
                                                                            data)``
================================ ========================================== ==========================================

``accept`` is ``hresetn & IDLE & transfer & ~error``, ``mapped`` is
``pixel | is_id``, and ``id_hit`` is the AND of ``bridge_addr[11:2]``, the
kept address. ``hreadyout`` and the other 21 read data bits keep their
function. The mapping (``build/mce_eco2/reports/5_eco2_mapping.rpt``; the
distance is from the centre of what the spare connects):

==================== ================ ============= ======= ===================================================
Spare                Master           Function      um      Connections
==================== ================ ============= ======= ===================================================
spares_c129_nand2_1  NAND2xp5         id_pair_11_10 3.01    A=bridge_addr[11] B=bridge_addr[10]
spares_c136_nand2_0  NAND2xp5         id_pair_9_8   7.64    A=bridge_addr[9] B=bridge_addr[8]
spares_c118_nand2_0  NAND2xp5         id_pair_7_6   20.37   A=bridge_addr[7] B=bridge_addr[6]
spares_c117_nand2_0  NAND2xp5         id_pair_5_4   26.72   A=bridge_addr[5] B=bridge_addr[4]
spares_c128_nand2_1  NAND2xp5         id_pair_3_2   28.25   A=bridge_addr[3] B=bridge_addr[2]
spares_c136_nor2_1   NOR2xp33         id_high       2.78    A=id_pair_11_10 B=id_pair_9_8
spares_c117_nor2_1   NOR2xp33         id_middle     3.89    A=id_pair_7_6 B=id_pair_5_4
spares_c130_nand2_1  NAND2xp5         id_upper_n    18.93   A=id_high B=id_middle
spares_c129_nor2_1   NOR2xp33         id_hit        9.29    A=id_upper_n B=id_pair_3_2
spares_c136_oai21_0  OAI21xp5         read_mask     2.78    A1=ID_WAIT QN B=hresetn A2=id_hit; drives 10 AOI21 B
spares_c129_aoi21_0  AOI21xp5         id_bit        4.46    A1=ID_WAIT QN A2=bridge_rdata[8] QN B=read_mask;
                                                            drives hrdata[8]_reg/D
spares_c136_inv_0    INVx1            constant_one  1.81    A on its tie net; drives the error OAI211's B
spares_c129_inv_0    INVx1            pixel         8.02    A=not_pixel; drives START's AO21 A1
==================== ================ ============= ======= ===================================================

Six clusters give 13 spares: c117 (2), c118 (1), c128 (1), c129 (4), c130
(1) and c136 (4), which leaves them 12, 13, 13, 10, 13 and 10 of their 14.
The other 134 clusters keep all 14, so 1,947 of the 1,960 spares are free.
Each of the six keeps at least one spare of every kind that it had two of;
c129 has no AOI21 left and c136 no OAI21, and the nearest free ones are
within 15.8 um of every register (spare check, below). The old
``hrdata[8]`` NOR2 and the gates behind ``mapped`` and ``~is_id`` are left
with no load, and no cell is removed. No spare tie is connected, and every
tie of the logic keeps its loads.

The stage
---------

Every connection goes through one step that lifts dont_touch on the old net
for the cut and sets it again at once, so the six tie nets that the stage
cuts stay dont_touch (``ODB-0372`` otherwise). dont_touch is lifted on
the 13 used spares and no other cell. The incremental global route and one
detailed route then connect the 38 nets with changed pins: the 13 spare
outputs, the 10 address nets, ``ID_WAIT``'s QN, ``hresetn`` and
``~hresetn``, ``bridge_rdata[8]``'s QN, ``not_pixel``, ``is_id``,
``~is_id``, ``mapped``, the old ``hrdata[8]`` next state and the six tie
nets. The fill stays. From the stage's log::

    eco2: ID_WAIT is u_ahb.state_q\[3\]_reg, bus reset _013337_ from net20587
    eco2: error _102927_, mapped _102925_, START u_ahb.state_q\[5\]_reg
    eco2: 10 read data bits hold 1 in the old ID word, hrdata\[8\]_reg gains it
    eco2: 13 spares used, 38 nets with changed pins
    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco2: detailed route took 1069 s
    eco2: 0 router violations
    eco2: 0 rerouted nets meet wide clock wires:

The detailed route takes 18 minutes at 8 threads, most of it in pin access
and set-up over the whole block, since the router reads all 71,119 cells
whatever the change.

The sign-off command reads 58 nets rerouted, against the stage's 38 with
changed pins. ``make eco2-net-diff`` compares release 1.4's and release
1.5's DEF net by net::

    def-net-diff: 61 nets differ: 13 new, 25 with changed pins, 0 with changed wires, 23 with TAPER marks changed only; 0 removed

The 23 others are clock nets with a non-default rule (leaf and tap nets of
the pixel clock and ``clknet_0_u_ahb.data_clk``): the router wrote their
pin access segments again without the TAPER mark, with the same points and
layers. The command counts 20 of them. The goal's bound, 38 nets times 4.6
(ECO 1 rewired 3.6 other nets for each net that it changed), is 175.

Masks of the respin
-------------------

``make eco2-mask-diff`` compares release 1.4's and release 1.5's GDS layer by
layer, with vias flattened and every placed cell (standard cells, fill,
memories) required to be the same by name and place. On the layout of
26edfe3's stage::

    gds-layer-diff: 198291 and 198291 placed cells in the top cells, the same
    gds-layer-diff: 13 layers differ: 19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7

The respin therefore needs new masks for M1 to M7 and V1 to V6. V0, M8, M9
and every layer below M1 are unchanged. The differences on M6 and M7 are
small (2 and 1 pieces, 0.006 and 0.028 um2). Its self-test (``make
eco2-mask-diff-selftest``) compares releases 1.3 and 1.4, whose placed cells
differ by the spares, and fails as it must (``FAIL, the placed cells
differ``).

Failed on the way
-----------------

1. The first call of the layout stage stopped in make: flow/eco2.mk is read
   before flow/spares.mk, so the start folder's variable was still empty
   (``No rule to make target '/6_final.odb'``). It names its own folder now.
2. The stage then stopped after the mapping with a Tcl error: an array of
   new nets shared its name with the routing loop's variable.
3. First complete run (5d70714): 35 nets with changed pins, 0 router
   violations after 1,073 s. The sign-off command's lock, design, structure,
   equiv, rtl and frozen checks passed on it, with nets_rerouted 55. The
   spare check against its list of used spares failed::

       nand2       274   31.941  bridge_addr\[0\]_reg
       MISS bridge_addr\[0\]_reg is 31.941 um from the nearest free nand2 spare, over 18 um

   The mapping had taken both NAND2 of c118, c129 and c136, the three
   clusters nearest the bus slave. The stage now leaves each cluster its last
   spare of a kind while another cluster has two (26edfe3), which spreads
   the 13 spares over six clusters and adds 3 tie nets to the route.
4. Second run (26edfe3), above: 0 violations after 1,069 s, and every check
   below.

Checks
------

``signoff run signoff/mce_eco2.toml --record`` (commit 0c6e965) on that
layout::

    PASS  frozen       6 of 6 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  gatesim      24 of 24 items passed, 1509 s
    PASS  rtl          7 of 7 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 1802 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 46200 (at most 38700) [open: ...]
    SIGNOFF OPEN mce-eco2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved 8,462 of 8,462 registers' next states, 98 outputs and
783 memory inputs against the reference, and rtl passed 7 of 7 against the
patched RTL (61 of 26,430 compare points on 20,000 random cycles, as in
release 1.4). The frozen checks found 0 changes in base layers, ports, pins,
pin order, outline and clock tree, and the goals read cells added, removed,
resized and moved 0 and nets rerouted 58 (at most 175). The bench passed 16
of 16 items, coverage 99.68% of lines and 99.05% of branches, mutants 29 of
30 and 19 of 20 (survivors 18 and 97, as on every configuration), and the
gate-level runs 24 of 24.

The project's own checks on the same layout (``make eco2-...``, commit
0c6e965): scan shift PASS, four-state PASS on the patched RTL and the final
netlist, clock report PASS at SS, TT and FF, clock activity PASS, floorplan
pass, port isolation PASS, Vt 0 SLVT and 94.9% RVT, and ``make
eco2-utilization`` fails at 43.4% as listed. The spare check::

    aoi21       139   15.822  hrdata\[4\]_reg
    oai21       139   15.066  u_classify.product_high\[43\]_reg
    check-spares: 13 spares used and 1947 free, as build/mce_eco2/reports/5_spares_used.rpt lists
    check-spares: 8462 registers, 2100 of 2100 listed cells found, 0 misses
    check-spares: PASS

Its self-test (``make check-spares-used-selftest``) passed a copy of release
1.4 with three spares wired as listed and rejected the bad copy with
``MISS spares_c042_nand2_0/B is on the tie net spares_c042_tie_lo, the list
puts it on _012062_``, ``MISS spares_c043_inv_1 is not dont_touch``, ``MISS
tie net spares_c044_tie_lo is not dont_touch`` and a register 40.9 um from a
free NAND2, and each bad list stopped it with an error.

Changed paths
-------------

``make eco2-paths`` times the changed registers' next states in func mode
with one corner loaded a session, on release 1.4 and release 1.5 (ps):

============================== =========== =========== =========== =========== =========== ===========
Endpoint                       Setup SS    Setup SS    Hold TT     Hold TT     Hold FF     Hold FF
                               1.4         1.5         1.4         1.5         1.4         1.5
============================== =========== =========== =========== =========== =========== ===========
``u_ahb.state_q[2]`` (ERROR)   611.4       597.8       62.2        45.1        40.4        29.1
``u_ahb.state_q[3]`` (ID_WAIT) 576.1       594.6       45.3        50.1        29.8        32.8
``u_ahb.state_q[5]`` (START)   576.4       592.0       66.6        60.1        42.1        40.3
``hresp_q``                    562.6       548.4       65.6        49.9        44.1        32.0
``hrdata[8]``                  726.4       742.6       98.3        71.0        65.2        46.6
Worst of the 40 registers      562.6       548.4       45.3        45.1        29.8        29.1
============================== =========== =========== =========== =========== =========== ===========

Every changed path keeps over 540 ps of setup at SS and 29 ps of hold at
FF. The used spares' output slew and load at SS are at most 251.4 ps and
8.00 fF (``read_mask``, an OAI21xp5 on 11 AOI21 inputs), then 241.3 ps and
5.32 fF (``id_middle``, a NOR2xp33), under the kit's 320 ps limit; at FF
they are 116.0 ps and 8.96 fF. The sign-off command's electrical check
passes.

Before and after
----------------

Release 1.4 is the sign-off run of ``make signoff`` of commit ae84119 on
the clean build of 6e7ea00, and release 1.5 the --record run above.

=================================== ==================== ====================
Figure                              Release 1.4          Release 1.5
=================================== ==================== ====================
Setup, func SS                      +32.365 ps           +32.365 ps
Hold, func FF                       +13.918 ps           +13.915 ps
Hold, func TT                       +27.192 ps           +27.188 ps
Setup, shift SS                     +499.76 ps           +499.70 ps
hclk port register skew, SS         7.01 ps              7.07 ps
pix_clk insertion and skew, SS      298.5, 52.1 ps       298.5, 52.1 ps
Clock pin slew, TT                  53.98 ps             53.98 ps
Power, workload at TT               79.212 mW            79.212 mW
Leakage, TT                         2460.6 uW            2460.6 uW
IR drop                             1.85% (13.0 mV)      1.85% (13.0 mV)
Wire length                         304,609 um           304,948 um
Vias                                615,592              615,802
Router markers                      0                    0
DRC beyond stock (stock markers)    0 (51,870)           0 (51,871)
LVS                                 7 of 7               7 of 7
Signal nets                         69,875               69,888
Cells added, nets rerouted          1,820, 398           0, 58
=================================== ==================== ====================

The worst pixel clock paths do not pass near the bus slave, so setup at SS
is unchanged. Hold at FF moved by 3 fs on ``u_classify.sum_col[3]`` to
``block_col[3]``, release 1.4's worst step.

Clean run
---------

``make signoff THREADS=8`` in a clean checkout of commit 4ac21ec with an
empty build folder ran from 21:02 to 00:05 (183 minutes). It built release
1.2's layout from the frozen scripts, ECO 1 on it, the spares on that and
ECO 2 on those. Apart from its header, the DEF of each of the four layouts
equals that of the earlier build: releases 1.2 to 1.4 equal the clean build
of 6e7ea00, and release 1.5 equals the layout of 26edfe3's stage above, so
every figure above holds for the clean build. Its sign-off step gave::

    OPEN  goals        6 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mce-eco2: run once with --record, and commit it
    SIGNOFF FAIL mce-eco2 (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

The record rows were committed in 0c6e965, after the clean run had started
from 4ac21ec, so that commit holds none, and the sign-off command then fails
its record check. The other 28 checks passed, with every item equal to the
--record run above (rtl's simulation time aside). The project's own checks
of that run passed: Vt, scan shift, four-state on the patched RTL and the
netlist, clock report, clock activity, floorplan, port isolation, the spare
check against the used spares (``check-spares: PASS``) and its self-test,
the picture, the cell report, the changed paths and the net comparison
(``61 nets differ``). ``make eco2-utilization`` failed at 43.4%, as listed,
and the target ended with status 2.

On the same build, from a checkout of commit f57b4ec: ``make
eco2-mask-diff`` gave the same 13 layers and its self-test rejected releases
1.3 and 1.4; ``make views`` passed the LEF, SDC (6 of 6), Vt and every port
comparison under four conditions in both modes and three corners, lists the
13 used spares in ``mce_spares.txt``, and failed the models' midpoint check
at 4.23 to 4.54 ps against 1.5, as on release 1.4 (listed); ``make
views-selftest`` passed. The release run on that build (Release runs) gave
``SIGNOFF FAIL mce-eco2 (not signed off): 29 passed; failed: goals``, the die
area alone failing and the record check passing 16 of 16. ``.ci/run`` from
an empty build folder and an empty
environment (commit efa3ed7) passed in 976 s, beside the clean run.

What was not checked
--------------------

The ECO used no spare flop, buffer, XNOR2 or tie, so the metal-only
connection of those kinds still rests on release 1.4's trial. The gates left
without a load by the change (the old ``hrdata[8]`` NOR2 and the gates of
``mapped`` and ``~is_id``) still switch, and their share of the power was
not separated; the workload's total did not move at the third decimal. The
changed paths were timed in func mode only, since scan shift does not use
them for data, and the run gives no margin for hold beyond sign-off's.
