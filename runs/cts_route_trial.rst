Clock tree and routing trial
============================

The clock tree, routing and finishing stages (flow/cts.tcl, flow/route.tcl,
flow/final.tcl) were first run in a scratch folder on a copy of the placed
database of commit 3ce4935, on 8 threads. None of it reached a routed
database, for two reasons recorded here.

Clock tree
----------

The tree met skew but not insertion. Figures are placement estimates, the
mean of early and late arrival, over 7,409 flops and 17 macros (clock gate
pins count for insertion but not for skew):

======= ================ =========== ==========
Corner  Insertion (ps)   Skew (ps)   Limit
======= ================ =========== ==========
SS      468.2            67.9        350 / 80
TT      365.5            56.4        350 / 80
FF      307.2            50.5        350 / 80
======= ================ =========== ==========

The latest sink sits under the pipeline gate of lane 1. Its path at SS:
port and pin buffer 32 ps, trunk to the tree root 95 ps, two levels to the
gate 68 ps, ICGx4 36 ps, four levels below the gate 154 ps. The pipeline
gates of the upsampler and the lanes each drive 910 to 1,156 flops, so every
gated branch needs four levels after its gate, and the tool pads the ungated
flops up to that depth. The plan's budget (trunk 100 ps, tree 220 ps) holds
for the trunk but not below the gates. Two changes were made on the way and
kept: the RTL's ICGx1 is swapped for ICGx4 LVT (ICGx1 drove its branch with
273 ps of slew, and the swap saved about 100 ps), and the memories' clock pins
are hung on the register tree where their predicted arrival meets the median
flop, which brings all 17 within the flops' spread.

The next step is to clone the large gates beside their flop groups, so that
no gated branch is deeper than two levels.

After the tree and repair: setup +2.5 ps at SS, hold +43.5 ps at SS and
+15.0 ps at FF, with 50 setup and 376 hold buffers and 437 Vt swaps.

Routing
-------

Global routing had no overflow (M2 34.8%, M3 21.5%, M4 16.5%, M5 to M7 under
6%), and after repair there the setup slack was +0.27 ps at SS, on the
histogram bin update, and hold +10.0 ps at FF.

Detailed routing stops in pin access::

    [ERROR DRT-0073] No access point for u_filter.u_frame_a.u_ram/rd_out[0] (fakeram7_2048x39).
    [ERROR DRT-0073] No access point for u_filter.u_frame_b.u_ram/rd_out[0] (fakeram7_2048x39).

The frame memories' pins are 24 nm squares on M4 at the memory's west edge,
and M4 is horizontal. Rotated by 90 degrees, as the core height requires,
the pins face south and can only be reached by a V4 via from M5, whose M4
enclosure (46 x 24 nm) comes within 24 to 61 nm of the memory's own 96 nm
rails, where the spacing table asks for 72 nm.

To measure the rest, a trial took the 184 signal pins of both memories off
their nets. Its detailed routing did not converge and was stopped after the
sixth pass (44 minutes):

====== ========= =========
Pass   Markers   Time
====== ========= =========
0      16,106    9 min 51 s
1       4,187    11 min 3 s
2       3,438    5 min 31 s
3       2,774    4 min 30 s
4       2,709    1 min 28 s
5       2,705    1 min 11 s
====== ========= =========

Most markers left are end-of-line keep-outs and shorts on M5 (1,211 and 335)
and cut spacing on V4 and V5. M5 carries under 3% of the wiring, so they
most likely come from the clock leaf nets, which were held to M5 to M7 with
double spacing and drop through V4 into dense rows. This was not confirmed.
The next attempt lets the leaf nets start lower and keeps M5 and above for
the trunk. Fill and GDS streaming were run on the globally routed trial and
signoff's placement, macros and grid checks passed on it. No final timing,
extraction, DRC or LVS figure exists yet.
