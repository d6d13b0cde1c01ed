Power recovery (release 2.0)
============================

Release 2.0 is a new layout of release 1.5's function in which every memory's
clock runs only in cycles with its chip enable high (block specification,
Release 2.0: memory clock gates). The RTL change is eco/rtl3.patch, applied
after ECO 2's patches to a copy (flow/r2/source.sh), and the layout is built
in ``build/mce_r2`` by flow/r2.mk from release 1.2's stage scripts where a
stage is unchanged and from flow/r2/ where it differs. The sign-off
configuration is signoff/mce_r2.toml (``mce-r2``): the same locked limits, a
[frozen] table against release 1.5's final database that keeps ports, pins,
pin_order and outline, and goals on power (at most 55.0 mW), setup and hold
(at least +20 ps and +10 ps) and size (no more than release 1.5's 71,119
placed cells and 8,807 um2).

Release 1.5's power
-------------------

Every later step is judged against this table. It is ``make
power-table-r15`` (scripts/power_table.py) on the sign-off run of release
1.5 that the clean run of commit 4ac21ec made: the command's power figures
and its per-instance table, at TT in ``func`` with the workload
(``test=workload``, 38.84 us, 33,023 pix_clk cycles). The JSON form is
runs/power_r15.json, which the comparison below reads. Power is in mW.

================== ================ ========= ======= ======= ====== ====== ===========
Memories           Macro            Clock pin Stated  Leakage Other  Total  CE duty (%)
================== ================ ========= ======= ======= ====== ====== ===========
8 histogram banks  fakeram7_256x32     18.309   9.600   1.031  0.016 28.956 8.4 to 8.8
2 frame memories   fakeram7_2048x39     4.576   6.000   0.258  0.001 10.834 1.8 to 2.0
6 lane tables      fakeram7_64x28      13.725   3.000   0.773  0.018 17.516 83.9
3 line buffers     fakeram7_64x28       6.867   1.500   0.387  0.006  8.759 6.7 to 8.5
19 memories                            43.476  20.100   2.449  0.040 66.065
================== ================ ========= ======= ======= ====== ====== ===========

Every memory clock pin sees all 850 MHz of the pixel clock, so each takes
2.29 mW whatever its duty. "Other" is the switching power of the read data
nets, and the stated power is the limits' macro_mw, which the command adds
per instance.

==================== ======= ========== ====== =======
Group                Cells   Area (um2) mW     Command
==================== ======= ========== ====== =======
Clock network            659      161.6  3.462   3.462
Registers              8,602    3,135.4  6.559   6.559
Combinational logic   61,858    5,510.4  3.126   3.126
Memories                  19   10,372.9 66.065  66.065
Total                 71,119   19,180.4 79.212  79.212
==================== ======= ========== ====== =======

The clock network (401 gate clones and 233 buffers on pix_clk, 3 gates and
22 buffers on hclk) is every cell whose outputs all drive clock nets, which
is how the timer sorts cells, and it matches the command's figure to
1e-8 mW. Two lines are parts of the groups above and not added again:

* Hold buffers on scan inputs: 1,720 cells (1,558 HB4xp67, 161 BUFx2, one
  BUFx6f), 170.9 um2 and 0.052 mW. These are the buffers whose whole fan-out
  ends on SI pins, 1,690 of them behind a register's QN. They feed 1,705 of
  the 8,602 SI pins.
* Read-data loads: the memory model sets its read data unknown after every
  clock edge that is not a read, and the two-state workload gives those bits
  random values. The 2,688 logic cells and 774 registers in the fan-out of
  the 586 read data pins, up to the first registers, take 0.570 mW
  (0.125 mW in the logic), with the read data pins at 56.5 million
  transitions a second on average.

So the memory clock pins are 43.5 of the 79.2 mW, and the logic that the
unknown read data keeps busy is under 1 mW.

The flow
--------

Release 2.0 reuses release 1.2's scripts for synthesis, floorplan, scan swap,
placement, global route, detailed route and the final stage, unchanged, and
has its own for the stages that differ (flow/r2/):

* cts.tcl: the designed pix_clk tree of release 1.2 (flow/clock_tree.tcl),
  which now gives every memory gate a clone of its own in front of its
  memory's clock pin, then the hclk tree, then the chain reorder
  (scan_reorder.tcl), then repair as before;
* clock_balance.tcl: the gate ladder of register groups ends at ICGx5 as
  before, and the memory gates' ladder goes on to ICGx6p67DC and ICGx8DC;
* ports.tcl: a buffer of its own at every signal port (ECO 1's pass,
  flow/eco1_ports.tcl), with its port net set dont_touch, then the output
  driver sizing of release 1.2;
* clock_leaves.tcl: the leaf slew pass with the memory clock pins, then the
  balancing pass, last, on global route wires;
* fix.tcl and fix_apply.tcl: the routed database judged on its extraction,
  and a hold buffer in front of each endpoint under 15 ps, with no Vt swap;
* spares.tcl: release 1.4's spare clusters on the routed database, reading
  the pins that the router cannot reach from a file of its own.

The floorplan comes out as release 1.5's, since the frame memories set the
core: the same die (263.250 x 175.500 um), the same macro places, and all 238
pins at the same places (compared on the floorplan database).

Trials at the clock tree
------------------------

Two trials of the tree stage without the chain reorder, carried through the
port and clock leaf stages in a scratch folder, found three faults before the
real run:

* With ICGx6p67DC and ICGx8DC on every gate's ladder, the balancing pass put
  them on late register groups too. Their clock pin is 5.75 fF against
  2.13 fF for ICGx5, so each one slowed its tap net and the other drivers on
  it, and on global route wires the leaves' spread grew from 68.3 ps to
  78.3 ps in the final balancing. With the two gates on the memory gates'
  ladder alone, the spread at the tree stage went from 50.9 ps to 39.2 ps
  (release 1.2: 53.1 ps to 47.2 ps).
* pix_clk's port net was still a plain signal when the port pass ran, so
  ECO 1's pass put a BUFx2 ahead of the root buffer. The pass now marks it a
  clock first, and the leaves' target arrival at SS fell from 315.5 ps to
  279.6 ps.
* Frame memory A's gate stands west of frame memory B, 30.6 um from A's pin,
  and A's pin read 94.4 ps of slew at SS on global route wires even behind
  ICGx8DC. A memory clock net over 20 um now takes the wide rule of the upper
  tree levels (0.12 um on M5, 0.16 um on M6 and M7). The global route
  estimate does not see the width, so it still reads 94.4 ps there.

The first layout
----------------

The first layout of release 2.0 was built in the development build folder
with the stage scripts of commit 7d19634 (floorplan to placement from commit
93de0ba's make file, the tree and leaf stages of cbf2c68). It is recorded
here as it stands; it is not the release's clean run, which is still to come
(Open, below).

======================== ============ ======== ========= ========= ========
Stage                    Setup, SS    TNS      Hold, FF  Overflow  Area
======================== ============ ======== ========= ========= ========
placement                +0.7 ps      0        +4.8 ps   n/a       18,829
clock tree               -14.9 ps     -42.3    +13.8 ps  n/a       19,042
global route             -9.8 ps      -9.8     +19.5 ps  0         19,109
detailed route (flow's)  +27.4 ps     0        +10.8 ps  0         19,101
final (flow's)           +27.4 ps     0        +14.9 ps  0
======================== ============ ======== ========= ========= ========

The chain reorder put 7,816 of the 8,454 shift steps on one clock leaf (4,493
before) and rewired 7,168 SI pins in 3.5 s, with 41 hold buffers of the
placement left without a load and removed. The detailed route took 1,995 s
to 0 violations. On its extraction the worst hold was +10.83 ps at FF on a
shift step (``u_upsample.ahead_q[25]_reg/SI``), so the hold stage put an
HB1xp67 in front of that pin and of three more endpoints under 15 ps
(``u_filter.u_frame_b.u_ram/addr_in[0]`` at 11.57 ps,
``u_classify.templates[235]_reg/D`` at 12.97 ps and ``templates[187]`` at
14.68 ps) and routed them with 0 violations. The spare stage placed 2,130
cells in 142 clusters, rerouted three nets whose pins the router could not
reach (Runs that failed, below) and one tie net that met a wide clock wire,
with 0 violations.

The sign-off run
----------------

``signoff run signoff/mce_r2.toml --record`` on that layout gave::

    FAIL  electrical   12 of 13 items passed, 171 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: hready, hsel, hsize[0], hsize[2], htrans[1]
    OPEN  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 46200 (at most 38700) [open: ...]
    figures: ... cell_area_um2=8737.9 wire_length_um=3.11e+05 power_mw=49.262 period_ns=1.176 setup_slack_ns=0.027421 hold_slack_ns=0.014935 ...
    SIGNOFF FAIL mce-r2 (not signed off): 27 passed; failed: electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: frozen 4 of 4 (ports, pins, pin order and outline
against release 1.5), equivalence, rtl, bench 16 of 16 with the extra stall
bench in coverage and mutants, gatesim 24 of 24, slack 33 of 33, clocks 16 of
16, DRC, LVS 7 of 7, routing, grid and IR drop. The power, setup, hold and
size goals are met. The port buffer miss comes from the port stage, which ran
ECO 1's port pass alone. That pass judges only sharing and distance, so five
bus inputs that each met one gate near their pin kept no buffer. The stage
now runs release 1.2's input rule first (commit 06bd0ca), which on the same
tree database buffers 18 inputs and leaves none meeting logic, but the flow
has not been run again with it, so the miss stays listed.

========================== ============ ============ ====================
Figure                     Release 1.5  Release 2.0  Goal or limit
========================== ============ ============ ====================
Power in the workload      79.212 mW    49.262 mW    at most 55.0 mW
Setup, SS (func)           +32.4 ps     +27.4 ps     at least +20 ps
Setup, TT / FF (func)      +289.5 /     +294.4 /     slack >= 0
                           +431.4 ps    +438.2 ps
Setup, shift SS / TT / FF  +499.7 /     +579.2 /     slack >= 0
                           +725.7 /     +774.4 /
                           +848.0 ps    +882.1 ps
Hold, FF (func / shift)    +13.9 /      +14.9 /      at least +10 ps
                           +13.9 ps     +15.6 ps
Hold, TT / SS              +27.2 /      +28.0 /      slack >= 0
                           +45.4 ps     +47.2 ps
Placed cells               71,119       70,437       at most 71,119
Cell area                  8,807.4 um2  8,737.9 um2  at most 8,807 um2
Wire length                304,948 um   310,999 um
IR drop                    1.85%        1.59%        at most 2%
Register clock pin slew,   54.0 ps      47.3 ps      at most 60 ps
TT
========================== ============ ============ ====================

Power before and after
----------------------

``make r2-power-table`` on the sign-off run gives the same table for release
2.0 and sets it against runs/power_r15.json. The memories' clock pins fall
from 43.48 to 13.71 mW, and the block from 79.21 to 49.26 mW:

=============== =========== =========== =========== =========== ===========
Memories        Clock,      Clock,      Clock pin,  Clock pin,  Total,
                before      after       before (mW) after (mW)  after (mW)
=============== =========== =========== =========== =========== ===========
8 hist. banks   850 MHz     71-75 MHz   18.309      1.595       12.240
2 frame mem.    850 MHz     15-17 MHz   4.576       0.088       6.346
6 lane tables   850 MHz     714 MHz     13.725      11.518      15.309
3 line buffers  850 MHz     57-72 MHz   6.867       0.509       2.398
=============== =========== =========== =========== =========== ===========

Each memory's clock now runs at its chip enable duty (histogram banks 8.4 to
8.8%, frame memories 1.8 to 2.0%, lane tables 83.9%, line buffers 6.7 to
8.5%), and the stated power (20.1 mW) and leakage (2.45 mW) stay. The lane
tables give back only the blanking, as planned.

==================== =========== =========== ======= ======= ========
Group                Cells,      Cells,      Before  After   Change
                     before      after       (mW)    (mW)    (mW)
==================== =========== =========== ======= ======= ========
Clock network        659         662         3.462   3.295   -0.167
Registers            8,602       8,604       6.559   6.553   -0.007
Combinational logic  61,858      61,171      3.126   3.122   -0.003
Memories             19          19          66.065  36.293  -29.773
Total                71,119      70,437      79.212  49.262  -29.950
==================== =========== =========== ======= ======= ========

The hold buffers on scan inputs fall from 1,720 cells (170.9 um2,
0.052 mW) to 485 (42.7 um2, 0.024 mW), feeding 436 SI pins where 1,705 were
fed before, since most shift steps now stay on one clock leaf. The read-data
loads take 0.546 mW where they took 0.570 mW, and the read data pins make
46.0 million transitions a second on average (56.5 before): the lane tables,
which are read on most cycles, keep most of that activity.

Clock tree
----------

From ``make r2-clock-report`` on the final layout (func; shift gives the same
register figures):

======== ========================= ========================= ==================
Corner   Insertion, skew           Gate clone spread at a    Frame memory A
         (release 1.5)             tap, worst (release 1.5)  clock pin slew
======== ========================= ========================= ==================
SS       290.6, 47.6 ps            14.9 ps (15.7)            68.8 ps (68.3)
         (298.5, 52.1)
TT       222.1, 34.0 ps            10.6 ps (10.7)            60.8 ps (59.7)
         (228.9, 38.9)
FF       183.4, 26.8 ps            8.4 ps (7.9)              56.8 ps (55.5)
         (189.6, 31.7)
======== ========================= ========================= ==================

Insertion and skew pass at every corner with more margin than release 1.5.
Frame memory A's clock pin misses the 60 ps at TT by 0.8 ps. Its gate is an
ICGx8DC 30.6 um west of the pin, and the router took the net on M2 over frame
memory B's north end, where the wide rule of the leaf stage (M5 to M7) does
not apply. The next run must keep that net on M5 to M7. In shift the timer
carries no clock through a memory gate while ``test_mode`` holds its chip
enable at 0, so the memory pins are judged in func and only listed in shift.
The first clock report of this layout put the memory gates' clones in each
tap's clone spread (16.2 ps at FF at tap 7_7, where the frame memories'
gates stand); they drive no register, so the report now leaves them out.

Hand-off views
--------------

``make views`` on the first layout (release 2.0 is now the default) wrote
the GDS, LEF, netlists, SPEF, SDC, Liberty models and the spare list, with
every spare free. The LEF check, the stand-alone SDC check (6 of 6, within
0.001 ps), the Vt report (0 SLVT, 93.9% RVT) and every model comparison with
the block (at the sign-off conditions, at 92.16 fF and behind BUFx2 and
BUFx12f drivers) pass. The models' own midpoint check fails at 4.05 to
4.70 ps, as on releases 1.3 to 1.5. The models now give each of the 21
outputs whose clock-to-output steps at one load (the delay calculator
changes algorithm on their short port nets) two index points 0.0001 fF apart
around the step, so every other table point reads within 1 ps, but a
straight line across a step still reads half the step at its midpoint.

Runs that failed on the way
---------------------------

* The first call of the clock tree stage stopped in make: its stamp named a
  script of its own for the tree (flow/r2/clock_tree.tcl) where the stage
  uses release 1.2's, unchanged.
* The first clock report with the slew section stopped on a Tcl error in its
  macro test, at every corner.
* The first hold query of the routed-database stage crashed (signal 11): the
  second path query freed the first one's list. The list is now read whole
  first.
* The first hold buffer run failed its placement check (DPL-0033), because
  insert_buffer appends a number to the names that it is given, so the new
  cells were locked with the rest.
* The spare stage stopped with DRT-1231 three times, on
  ``u_lane0.s5_b_low[0][10]_reg/SE`` and ``lane0_pixel[19]_reg/SI`` in the
  router's second iteration, and then on ``u_lane1.s5_b_high[0][2]_reg/SI``
  once those two were rerouted. Each failed attempt cost about 20 minutes.
  Release 1.4's spare stage named one such pin of its own layout, and the
  stage now keeps a file of them and runs up to four times. The third pin
  was added to the file by hand for the run recorded here, because make's
  first retry had emptied it.
* The first CI run of the new flow (``.ci/run`` at commit aaeaaa3, empty
  build folder, with the detailed route of release 2.0 running beside it)
  passed in 1,754 s, over the 20-minute aim: its floorplan self-test, called
  with release 2.0's folder as release 1.2's, placed release 2.0 a second
  time. Without that, CI took 1,206 s at commit 4348558, and 1,055 s at
  commit 92998f5, which runs the function checks beside the flow to
  placement.

Open
----

* The clean run of release 2.0 (``make signoff`` from an empty build folder),
  ``make views`` on its layout and ``signoff run --release`` on mce-r2 are
  still to be run, with the port stage of commit 06bd0ca. That port stage,
  the leaf stage and the global route were run in a scratch folder from the
  first layout's tree database: 18 inputs buffered, none left meeting logic,
  and at global route -9.82 ps of setup at SS, +19.45 ps of hold at FF,
  0 overflow and 19,110 um2, the same as the first layout's global route.
* The port buffer miss and frame memory A's clock pin slew, above, stand in
  signoff/pending with their figures.
* The die area goal and the starting utilization stay open, as for every
  release.
* Detailed routing now runs four times on the whole block (the route, the
  hold buffers, the spares and the wide wire pass), at 15 to 33 minutes each,
  and the spare stage may need up to four attempts.
