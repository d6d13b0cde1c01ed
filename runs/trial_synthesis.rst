Trial synthesis and the class count
===================================

The RTL of commit 1e983e2 was synthesized three times with ``make synth``
(flow/synth.tcl, SS RVT Liberty, ABC mapping for delay at 1176 ps, flops on
DFFHQNx1), once for each class count that the specification accepts. Only
``NUM_CLASSES`` in the package differed. Cells are counted on the flat
netlist, macros included, and per unit on a second copy mapped with the units
kept apart.

=============== ========= ========= ========= =========== ============
NUM_CLASSES     Cells     Flops     ICG       Macros      Area (um2)
=============== ========= ========= ========= =========== ============
2               57,961    7,514     60        17          16,669
3               60,849    8,461     64        19          17,274
4               68,176    9,517     68        21          18,285
=============== ========= ========= ========= =========== ============

Cells per unit:

============ ======= ======= =======
Unit         2       3       4
============ ======= ======= =======
u_classify   11,182  16,127  20,876
u_upsample   13,798  13,015  13,465
u_lane0      12,531  11,899  12,499
u_lane1      12,559  11,912  12,539
u_regs        3,139   4,072   4,924
u_hist        2,471   2,471   2,471
u_stats       1,563   1,571   1,582
u_filter      1,360   1,403   1,354
other         1,358   1,379   1,366
============ ======= ======= =======

Every count is above the plan's estimate of 37,000 synthesized cells. The
lanes and the upsampler barely shrink at two classes, because the weight and
state words then get wider (14 and 19 bits a class), so the multipliers grow
as their number falls. The classifier carries most of the difference. About
2,600 to 3,200 cells of each netlist are BUFx2 from ABC's buffering, which the
flow keeps because repair alone did not recover the slack it gives.

Placement adds scan, clock and repair cells to these counts, so every class
count lands above 50,000 placed cells, and two classes comes nearest. The
block is therefore built with ``NUM_CLASSES`` = 2, which gives 17 macros
(13 + 2 x 2). The templates and tables for classes 2 and 3 are then unmapped.
The outline is sized from this netlist.
