Gate clones at one tap
======================

On the final layout of the clean run of commit 452e9bf, hold at FF passed
by 1.96 ps on a scan shift step between two template words
(``u_regs.g_template[10]`` to ``[11]``, bit 23). Both words are clocked by
ICGx5 clones at tap 2_5, and the capture clone handed on its clock 23 ps
later than the launch clone. The global route stage had left that path
about 17 ps of margin more than extraction gave it.

Cause
-----

We read every leaf driver's clock input and output arrival on that layout
with the sign-off run's extraction (OpenROAD sessions on the final
database; the analysis scripts are not part of the repository). The clones'
own delays at one tap were close (22 to 29 ps at FF at tap 2_5). Their clock
inputs were not. One tap buffer drove every driver of its tap, up to 34 of
them, and the extracted tap net spread their inputs by 15.8 ps at tap 2_5,
12.5 ps at tap 3_5 and 19.5 ps at tap 4_5 (FF). Over the taps with few
drivers the spread stayed under 3 ps. The launch clone of the failing step
sat at the near end of its tap net and the capture clone at the far end.

A second, smaller cause was load. A gate whose flops straddle a tap boundary
left one to five flops at the next tap, and their clone ran 8 to 12 ps ahead
of the full clones beside it at SS (``g_template[11]``, four flops, 37.3 ps
against 45 to 49 ps), more than the weakest gate (ICGx1) can take back.

Fix
---

Both were changed in the tree's structure (flow/clock_tree.tcl and
flow/clock_balance.tcl):

* A tap with more than eight drivers gets further buffers at the same level,
  fed from the same H arm. The tap's drivers are split by the middle of
  their sinks into groups of at most eight, and each group and its buffer
  are placed together, halfway between the tap and the group's sinks, so
  every tap net stays a few microns long. Every flop keeps the same number
  of stages from the port.
* A group of fewer than six sinks joins its gate's group at a neighbouring
  tap, where one exists.
* The balancing step sizes the buffers of one tap together, to one master.

A first trial (run 1 below) had the first two changes but still sized each
tap buffer on its own. The buffers of tap 4_5 then came out as BUFx24 and
three BUFx4, and their outputs were 18 to 22 ps apart at SS, so the clone
spread at SS grew. Sizing them alike (run 2) removed that. The tool's own
lines of run 2::

    clock_tree: 62 groups under 6 sinks joined a neighbouring tap
    clock_tree: 35 tap buffers added beside their taps, at most 8 drivers on a tap net
    clock_tree: 527 leaf drivers
    clock_balance: taps 50 groups, 49 resized, spread of their sink middles 35.9 ps before and 39.5 ps after, target 340.6 ps
    clock_balance: leaves 527 groups, 373 resized, spread of their sink middles 53.1 ps before and 47.2 ps after, target 337.3 ps
    clock_leaves: leaf slew at SS on global route wires, worst 75.9 ps before and 72.2 ps after 38 steps up over 527 leaf drivers (bound 68.0 ps)

Both trials ran from the placed database of the released flow with
``make final THREADS=8``, and were judged by ``make clock-report`` (which
now lists the clone spread per tap) and by the sign-off command's corners,
parasitics, slack, clocks and electrical checks on their final layouts. The
clean run of the new flow (commit acf15a2, ``make signoff`` from an empty
build folder) then repeated run 2 exactly: the same tool lines, slack,
clock report and slew.

Results
-------

Clone spread is the largest difference of gate clone output arrivals at one
tap, over the 41 or 42 taps that have two clones or more, from the clock
report (mean of early and late arrival). Slack and slew are the sign-off
command's. Hold at global route is the global route stage's own estimate at
FF.

================================= ============= ============= =============
Figure                            452e9bf       Run 1         Run 2
================================= ============= ============= =============
Clone spread at FF, worst (ps)    21.8 (4_5)    14.9 (4_5)    7.9 (4_5)
Clone spread at FF, mean (ps)     5.3           4.0           3.7
Clone spread at SS, worst (ps)    24.0 (4_5)    28.4 (4_5)    15.7 (3_4)
Clone spread at SS, mean (ps)     7.8           6.5           5.9
Hold at FF, global route (ps)     +18.9         +19.6         +19.5
Hold at FF, sign-off (ps)         +1.96         +13.92        +14.55
Hold at TT, sign-off (ps)         +18.4         +26.7         +27.3
Hold at SS, sign-off (ps)         +42.2         +45.4         +45.4
Setup at SS, sign-off (ps)        +37.3         +34.9         +32.7
Clock pin slew at TT (ps)         49.1          54.4          54.0
pix_clk insertion at SS (ps)      290.5         295.4         298.5
pix_clk skew at SS (ps)           51.6          50.1          52.1
pix_clk skew at FF (ps)           42.2          30.9          31.7
Port register skew at SS (ps)     26.1          25.0          24.1
Leaf drivers                      585           527           527
================================= ============= ============= =============

In run 2 the worst hold at FF is still a shift step between template words
(``u_regs.g_template[10]`` to ``[7]``, bit 10), now at +14.55 ps; in run 1 it
was a pipeline step of lane 0. The global route stage's worst hold estimate at
FF now lies 5 ps above the extracted worst, where it lay 17 ps above.

What was given back, and what is left
-------------------------------------

Setup at SS lost 4.6 ps (+37.3 to +32.7 ps) on the same path, the
classifier's product stage, and the clock pin slew at TT rose by 4.9 ps to
54.0 ps, against the 60 ps limit. The slowest pin hangs on a template word's
ICGx5 clone with 15 flops spread over 24 x 15 um, one of the groups that took
in flops from a neighbouring tap; the clock leaf stage had stepped it to the
top of its ladder and it still read 72.2 ps at SS on global route wires.
Insertion at SS rose by 8 ps to 298.5 ps, within the 350 ps limit. Every
clock limit is still met.

At SS the clones of one tap still differ by up to 15.7 ps. That spread is
the clones' own delay by load and the leaf wire, which the balancing step
sizes on the placement estimate only. Sizing the leaves again on global
route wires, and bounding how far a joined group may reach, were not tried.
