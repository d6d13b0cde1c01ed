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

The core is cut into tiles of 60 rows (16.2 um) square, 16 by 11. A tile
with a register or with 100 logic cells gets a cluster at the centroid of its
registers (or cells), and any other tile on the grid of twice that pitch
gets one at its centre where that lies outside the memories and their halos.
On release 1.3 this gives 119 clusters: {{ANCHORS}}. Each cluster is two
INVx1, two NAND2xp5, two NOR2xp33, an AOI21xp5, an OAI21xp5, an XNOR2xp5, a
BUFx2, a BUFx4f, an SDFHx1, a TIEHIx1 and a TIELOx1 as spares, and one
TIELOx1 that holds every spare input of the cluster: 1,666 spares and 119
ties, 1,785 cells.

All of them start at their anchor and are legalized by detailed_placement
with every other cell locked, fill removed first and put back by
flow/final.tcl. The largest move from an anchor was 4.3 um. Every spare, tie
and tie net is dont_touch. Only the 119 tie nets are new, and the
incremental global route and one detailed route connect them.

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
4. The stage now destroys the wire of that pin's net ahead of the one
   detailed route, with the tie nets (commit e52cade), as the sign-off
   command's notes on ECOs advise. Should another pin fail, the stage stops
   and names it. {{RUN4}}

Before and after
----------------

{{FIGURES}}

Metal-only trial
----------------

{{TRIAL}}

Views
-----

{{VIEWS}}

What was not done
-----------------

{{NOTDONE}}
