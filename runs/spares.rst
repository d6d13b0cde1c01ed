Spare cells on release 1.3
==========================

Release 1.4 is release 1.3's routed layout with spare cells, so that a fix
after tape-out can be made in metal alone. flow/spares.tcl adds them to
release 1.3's 6_final.odb, and flow/final.tcl then fills, extracts and
streams into ``build/mce_spare/``, as for the earlier layouts. The function
does not change: the design is release 1.3's (patched RTL and bench), and ID
still reads 0x4D43_0203. The sign-off configuration is
signoff/mce_spares.toml (``mce-spares``), with the same locked limits and a
[frozen] table against release 1.3's final database. The mix, the count and
the reach rule are derived in the block specification (Spare cells).

The stage
---------

The core is cut into tiles of 52 rows (14.04 um) square, 18 by 12. A tile
with a register or with 100 logic cells gets a cluster at the centroid of its
registers (or cells), and any other tile on the grid of twice that pitch gets
one at its centre where that lies outside the memories and their halos. On
release 1.3 this gives 140 clusters, 128 at register centroids, 5 at the
centroids of busy tiles without registers and 7 on the coarse grid. Each
cluster is two INVx1, two NAND2xp5, two NOR2xp33, an AOI21xp5, an OAI21xp5,
an XNOR2xp5, a BUFx2, a BUFx4f, an SDFHx1, a TIEHIx1 and a TIELOx1 as spares,
and one TIELOx1 that holds every spare input of the cluster: 1,960 spares
and 140 ties, 2,100 cells, 2.95% of the placed cells and 2.04% of the cell
area.

All of them start at their anchor and are legalized by detailed_placement
with every other cell locked, fill removed first and put back by
flow/final.tcl. Most cells land within 4 um of their anchor. The largest move
was 11.0 um (``spares_c001_flop_0``, a flop in a crowded tile). Every spare,
tie and tie net is dont_touch, which the database enforces: it refuses to
connect a pin of a dont_touch cell (``ODB-0369``), so a metal-only change
lifts dont_touch on the spares that it uses. Only the 140 tie nets are new,
and the incremental global route and one detailed route connect them.

The first rule used tiles of 60 rows (16.2 um), which gave 119 clusters and
1,785 cells. Placed and checked without routing, its farthest register was
18.7 um from the nearest holding tie, 18.6 um from the nearest spare flop
and 18.5 and 18.4 um from the spare ties (``u_lane1.s4_word[38]_reg`` and
``u_lane1.kept_word[12]_reg``), over the 18 um reach. In a probe of the rule
over the placed cells, tiles of 52 rows bring the anchors within 14.3 um of
every register, and the placed spares are within 15.1 um (``make
check-spares``, below).

Failed on the way
-----------------

1. First run (stage before 43ea58a, 8 threads): the detailed router stopped
   in its second pass with ``[ERROR DRT-1231] Pin
   u_classify.templates\[17\]_reg/SE does not have access point``. That flop
   is 5 um from the nearest spare, and its net (``net2446``, a scan enable
   branch) was not touched by the stage.
2. Second run (43ea58a), which caught the error, destroyed that net's wire
   and ran detailed_route again in the same session: the log that the stage
   read had not yet been flushed, so it found no pin name and stopped.
3. Third run (43ea58a with the router's output captured by ``tee``, 6
   threads): the same error in the third pass (iteration 2), the net lost
   its wire and the second detailed route started over. Its first pass ended
   with 9,954 markers against 425 in the first route, so the state after the
   error was broken, and the run was stopped.
4. The stage then destroyed the wire of that pin's net ahead of the one
   detailed route, with the tie nets, as the sign-off command's notes on
   ECOs advise (e52cade). That run stopped before routing: the pin list lost
   the backslashes of the instance's escaped bus bits (fixed in 0dfcd91).
5. With tiles of 60 rows (0dfcd91) the run was stopped during routing for
   the change to 52 rows (The stage, above).
6. Tiles of 52 rows (5093eea, 8 threads): the route converged, 465, 358,
   356 and 50 markers after the first four passes and 0 after the fifth,
   with ``net2446`` routed from the start and no DRT-1231. The stage then
   stopped: ``tee`` takes its command as a list and substitutes nothing, so
   the router could not open ``$reports_dir/5_spares_drc.rpt``.
7. 6e7ea00 (7 threads): the same route, 0 markers, 1,164 s of detailed
   route, no rerouted net meets a wide clock wire. This is the dev layout on
   which the checks below and the metal-only trial were first run.

Four of the project's own checks did not yet know the spare flops on that
layout, and each failed on all 140 of them: the floorplan check (``SE is
driven from '', not scan_en`` and ``chains hold 8462 of 8602 scan flops``),
the scan shift simulation (``140 SDFH flops are on no chain``), the clock
report (``get_property  is not an object``, a flop pin without a clock) and
the cell report, which counted the spares as synthesis and tie cells. They
now skip the spares by name and say how many they skipped (809772c); the
spare check judges those cells. The sign-off command's frozen check failed
with ``clock_tree: 140 changes: spares_c000_flop_0 (added) ...``, since it
counts every flop as a sink, and the configuration lists the spare flops
under except with that reason. The database refuses a connection to a pin of
a dont_touch cell (``ODB-0369``), so the self-test's faults and the trial
lift dont_touch on the spares that they use.

Before and after
----------------

Release 1.3 is the ECO sign-off run of the clean run of commit 16b4fdd, and
release 1.4 the sign-off run of ``make signoff`` of commit ae84119 on the
release 1.4 layout of the clean build (Clean run, below), whose recorded
figures equal those of the --record run of commit 5e3b57a. Slacks in ps, by
the sign-off command's items:

=================== ============ ============ ============ ============
Mode, corner        Setup 1.3    Setup 1.4    Hold 1.3     Hold 1.4
=================== ============ ============ ============ ============
func, SS                  +32.38       +32.36       +45.42       +45.41
func, TT                 +289.48      +289.51       +27.26       +27.19
func, FF                 +431.39      +431.42       +14.55       +13.92
shift, SS                +499.92      +499.76       +45.42       +45.41
shift, TT                +726.70      +725.73       +27.26       +27.19
shift, FF                +848.67      +847.99       +14.55       +13.92
=================== ============ ============ ============ ============

Setup moved by 0.02 ps at SS. Hold at FF fell by 0.63 ps, and the worst hold
step is now ``u_classify.sum_col[3]_reg`` to ``u_classify.block_col[3]_reg``
(+13.92 ps; +14.6 ps on release 1.3). No spare cell is on that path, and the
placement of its cells is unchanged, so the change comes from wiring that the
router redid around the tie nets and ``net2446``. Which wire moved was not
traced.

==================================== ==================== ====================
Figure                               Release 1.3          Release 1.4
==================================== ==================== ====================
Placed cells                         69,019               71,119
Cell area (um2)                      8,627.8              8,807.4
Wire length (um)                     303,797              304,609
Vias                                 609,301              615,592
Router markers                       0                    0
pix_clk arrival, SS (sign-off)       0.2708 ns            0.2708 ns
Clock skew (sign-off)                52.14 ps             52.14 ps
Port register skew                   24.14 ps             24.15 ps
Clock pin slew, TT                   53.98 ps             53.98 ps
Power, workload at TT                79.211 mW            79.212 mW
Leakage, TT                          2460.5 uW            2460.6 uW
IR drop                              1.85% (13.0 mV)      1.85% (13.0 mV)
DRC beyond stock (stock markers)     0 (50,940)           0 (51,870)
Cells added, nets rerouted           81, 814              1,820 (2,100 placed), 398
==================================== ==================== ====================

The clock report (``make spares-clock-report``) gives pix_clk insertion
298.5, 228.9 and 189.6 ps and skew 52.1, 38.9 and 31.7 ps at SS, TT and FF
(release 1.3: 298.5, 228.9 and 189.5 ps, 52.1, 38.9 and 31.7 ps). The spare
check on the release 1.4 layout::

    kind     spares reach um  farthest register
    tie         140   13.986  u_lane0.s3_neutral\[8\]_reg
    inv         280   14.364  u_lane0.s4_weights\[6\]_reg
    nand2       280   13.635  u_upsample.s2_top\[1\]\[4\]_reg
    nor2        280   13.905  u_upsample.s2_top\[1\]\[4\]_reg
    aoi21       140   14.040  u_lane1.s8_luma\[5\]_reg
    oai21       140   15.066  u_classify.product_high\[43\]_reg
    xnor2       140   14.310  u_classify.product_high\[43\]_reg
    buf         140   14.310  u_upsample.s2_top\[1\]\[4\]_reg
    bufx4       140   14.553  u_classify.product_high\[43\]_reg
    flop        140   14.418  u_upsample.s3_weight\[1\]\[23\]_reg
    one         140   14.742  u_upsample.s2_top\[1\]\[4\]_reg
    zero        140   15.120  u_upsample.s2_top\[1\]\[4\]_reg
    check-spares: 2100 spares and ties of 71119 placed cells (2.95%), 179.6 of 8807.4 um2 of cell area (2.04%)
    check-spares: 8462 registers, 2100 of 2100 listed cells found, 0 misses
    check-spares: PASS

The tool's lines of that run::

    PASS  slack        36 of 36 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  frozen       7 of 7 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  clocks       16 of 16 items passed, 425 s
    PASS  routing      6 of 6 items passed, 782 s
    PASS  power        4 of 4 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  gatesim      24 of 24 items passed, 1115 s
    PASS  rtl          7 of 7 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 1446 s
    OPEN  goals        6 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN mce-spares (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Clean run
---------

``make signoff THREADS=8`` from a clean checkout of commit 6e7ea00 with an
empty build folder rebuilt release 1.2's layout, ECO 1 on it and the spares
stage on that in 128 minutes, to the start of its sign-off step. The stage
gave 140 clusters, 2,100 cells, largest move 11.0 um, the one access pin's
net routed from the start, 0 router markers (465, 358, 356, 50 and 0 after
its five passes) and no wide clock wire met, as on run 7. That sign-off step
was stopped three minutes in, because commit 6e7ea00's configuration did not
list the spare flops under except and four of its own checks did not know
them (Failed on the way). The fixes (809772c and after) change no input of
any layout stage, so on the same build folder:

* ``signoff run signoff/mce_spares.toml --record`` of commit 5e3b57a gave
  ``SIGNOFF OPEN mce-spares (not signed off): 28 passed; open: goals`` and
  wrote the record rows (runs/signoff.csv, committed in ae84119);
* ``make signoff THREADS=8`` of commit ae84119 rebuilt nothing but the
  equivalence reference, whose rule goes by file dates (the same content),
  and ran the sign-off command and every own check of release 1.4:
  ``SIGNOFF OPEN mce-spares (not signed off): 29 passed; open: goals``, with
  the record's 16 figures equal, and every own check passed (Vt, scan shift
  with 140 spare flops off the chains, four-state on RTL and netlist, clock
  report, clock activity, floorplan, port isolation 233 of 233, spare check
  and its self-test) but ``make spares-utilization``, which fails at 43.4% as
  listed, so the target exits with an error; 37 minutes;
* ``make views THREADS=4`` of commit 5e3b57a (Views, below).


Metal-only trial
----------------

``make spares-trial`` (flow/spares_trial.tcl) takes a scratch copy of the
release 1.4 database and wires one spare of each kind into existing nets by
connections alone. No cell is added, moved or resized and the fill stays, so
only the touched nets lose their wires and are routed again (incremental
global route, one detailed route). The copy is judged by ``signoff run
signoff/mce_spares_trial.toml --only frozen,routing,antenna,drc,lvs`` with
its own output folder, on a scratch configuration whose [frozen] keeps
base_layers, ports, pins, pin_order and outline against the release 1.4
database. The trial ran on the layout of run 7 (6e7ea00, 6 threads). It is
never released.

.. list-table::
   :header-rows: 1

   * - Connection
     - Spares and nets
     - What it needed
   * - A gate into a register's next state
     - ``spares_c095_nand2_0`` and ``spares_c095_inv_0`` ahead of the D of
       ``u_regs.table_reject_q_reg`` (ECO 1's flop), 6.6 um away, with the
       cluster's ``spares_c095_one_0`` on the NAND's second input, so the
       next state is unchanged and two gates longer
     - the old next state ``eco1_next_y`` to the NAND (8.6 um), NAND to
       inverter (2.6 um), inverter to D (8.5 um, up to M6), TIEHI to the NAND
       (1.8 um), and the cluster's tie net cut at three pins
   * - A spare flop on a clock leaf and in a chain
     - ``spares_c095_flop_0`` on the gated leaf
       ``u_regs.u_grid.u_gate_word.u_icg_tap4_5_274_net``, ahead of
       ``u_regs.programming[33]_reg`` in its chain, 0.4 um away
     - the leaf rerouted with its new sink (13 pins, 27.1 um), scan enable
       and scan input taken from the register, the register's SI moved to the
       spare's QN (1.1 um), D on the register's QN
   * - A buffer into a long net
     - ``spares_c072_bufx4_0`` on ``net17136``, the signal net of 3 to 40
       pins with the widest span (129.1 um), in front of the 4 loads within
       20 um of it
     - ``net17136`` rerouted (141.8 um), 7.8 um of new net behind the buffer
   * - A tie onto a constant
     - ``spares_c105_one_0`` onto ``u_lane0.u_hue.large_q[10]_reg/D``, an
       input that a TIELO of the logic held, 6.0 um away
     - 6.5 um of new net, the old tie left driving nothing

15 nets were routed again, with 0 router markers and no rerouted net against a
wide clock wire. The wires stayed on M2 to M4, with two of the gate's and the
clock leaf's reaching M5 and M6. From the trial report::

    net eco1_next_y                        pins   2 wire     8.6 um via shapes   12 layers M2 M3 M4 M5 M6
    net net17136                           pins   6 wire   141.8 um via shapes   54 layers M2 M3 M4
    net spares_trial_buffered              pins   5 wire     7.8 um via shapes   21 layers M2 M3 M4
    net spares_trial_chain                 pins   2 wire     1.1 um via shapes    3 layers M2 M3
    net spares_trial_constant              pins   2 wire     6.5 um via shapes    3 layers M2 M3
    net spares_trial_nand                  pins   2 wire     2.6 um via shapes   10 layers M2 M3 M4
    net spares_trial_next                  pins   2 wire     8.5 um via shapes    9 layers M2 M3 M4 M5 M6
    net spares_trial_one                   pins   2 wire     1.8 um via shapes    4 layers M2 M3
    net u_regs.u_grid.u_gate_word.u_icg_tap4_5_274_net pins  13 wire    27.1 um via shapes   58 layers M2 M3 M4 M5 M6
    router violations 0
    wide clock wire conflicts 0

The sign-off command on the copy::

    N/A   antenna      the kit has no antenna rules
    PASS  frozen       5 of 5 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 254 s
    PASS  routing      6 of 6 items passed, 509 s
    PASS  drc          3 of 3 items passed, 964 s
    SIGNOFF PARTIAL mce-spares-trial (not signed off): 4 passed; not applicable: antenna; not run: ...

Every connection was made in metal and vias alone, and the kit's rules held
as the sign-off command judges them. The trial used a spare input on the
cluster's tie net, which must be cut at each pin that a change takes, and
dont_touch had to be lifted on each spare used. The timing of the trial was
not judged: the gate ahead of ECO 1's flop lengthens a path with 659 ps of
setup slack at SS on release 1.3 (a probe in OpenSTA on its extracted layout,
func mode), and the
new sink on the gated leaf shifts that leaf's arrival.

Views
-----

The models' own midpoint check failed on release 1.3's layout at the hrdata
clock-to-output (4.2 to 4.5 ps against 1.5 ps), and a finer load axis did not
help. The cause is a step in the timer's delay calculation at the port
buffers, found by sweeping the load at ``hrdata[30]`` in OpenSTA with
release 1.3's layout, SPEF and SDC (scripts under a scratch folder, not
kept). Its clock-to-output jumps between 86.470 and 86.475 fF, by 7.56 ps
(rise) and 8.51 ps (fall) at SS, 7.89 and 8.68 ps at TT, and 7.96 and 8.95 ps
at FF, with the output transition 12.3 ps higher. ``hrdata[5]`` jumps between
91.30 and 91.35 fF. The load of the jump is the same in every corner.

ECO 1's port buffers drive under 1 fF of wire, so the pi model of each port
net holds almost all its capacitance at the far end (``hrdata[30]``: 0.0868
fF near, 208 ohm, 0.32 fF of wire plus the load far). Once the near part is
less than a thousandth of the far part, dmp_ceff_elmore, the calculator that
sign-off and the views use, leaves its pi algorithm (effective capacitance
79.8 of 86.8 fF on the rising edge) for its C2=0 algorithm, which takes the
whole load. The BUFx4's delay then goes from 174.2 to 185.4 ps (rise) and
145.1 to 157.6 ps (fall). The calculator's debug output prints ``Using DMP
Pi`` at 86.45 fF and ``Using DMP C2=0`` at 86.50 fF, and the switch loads
that this rule predicts (86.47 and 91.30 fF) are those measured. The cell
table runs to 184.32 fF, so nothing is extrapolated.

=================== ================= =================
Calculator          86.45 fF (ps)     86.50 fF (ps)
=================== ================= =================
dmp_ceff_elmore     462.80 / 425.90   470.44 / 434.48
dmp_ceff_two_pole   458.46 / 421.70   466.08 / 430.22
arnoldi             455.60 / 434.92   455.68 / 434.99
lumped_cap          450.34 / 414.77   450.42 / 414.84
=================== ================= =================

(``hrdata[30]`` arrival at SS, rise and fall.) 21 outputs switch inside the
load axis, each at a load of its own between 53 and 92 fF (17 hrdata bits,
hreadyout, hresp, scan_out[3] and scan_out[5]), with jumps of 4 to 9 ps. A
table interpolates linearly, so the step that holds a jump reads about half
of it off at its midpoint, however short the step. Index points on both
sides of a switch leave the same error between them. A calculator without
the jump would time the block unlike sign-off: under lumped_cap the tables
read within 0.41 ps but ``hrdata[30]`` at its sign-off load arrives 6.7 ps
early, and arnoldi's tables read 5.2 and 6.4 ps off elsewhere. Ending the
axis below 53 fF would fail the check at 92.16 fF. The views therefore stay as
they were, and the midpoint check stays failed and listed with this cause.
Only the comment on the load axis in scripts/views_model.tcl changed (commit
3bda156). A rebuild of release 1.3's views with that commit gave every model
file byte for byte equal and the same figures.

``make views`` on the release 1.4 layout of the clean build (commit 5e3b57a,
4 threads, 27 minutes) gave the same picture as on release 1.3. The abstract
check passed (236 signal pins, supply on M9), the stand-alone SDC gave the
signed-off slack at all 236 ports in every mode and corner (largest
difference 0.001 ps), the Vt report passed (94.9% RVT, no SLVT), and
``mce_spares.txt`` lists the 2,100 spare cells with cluster, kind, master,
location and orientation. Every port comparison of the models passed at the
sign-off conditions and at the three others (18 of 18 runs under a condition
pass). The models' own midpoint check failed in all six modes and corners,
as before::

    mce func at SS: 461 setup and hold checks, 3 ports without arcs; between index points +4.23 and -4.25 ps (limits +1.5 and -1.5)
    check-views-lib: mce_func_SS FAILED with 1 misses
    FAIL the tables read 4.458 ps optimistic and 4.538 ps pessimistic between index points
    check-views-lib: mce_func_FF FAILED with 1 misses

``make views-selftest`` on the same views rejected each broken copy.

What was not done
-----------------

The spares' own timing after a change is not judged here. The reach rule
rests on the placement estimate of wire capacitance and on one gate size,
and the trial's connections were not timed. The spare flops are not in the
gate-level or scan shift simulations, since nothing connects them. The
release 1.4 layout was built by one ``make signoff`` at commit 6e7ea00 from
an empty build folder, but its sign-off step was stopped and rerun at later
commits, which change no stage input (Clean run, above). ``make views-eco1``
and ``make views-frozen`` were not run.
