Clock gate cloning
==================

After the first tree, pix_clk insertion at SS was 468 ps (limit 350), set by
the pipeline gates of the upsampler and the lanes, which drove 910 to 1,156
flops each and needed four buffer levels below the gate. flow/clone_gates.tcl (since replaced by the designed tree, see the Designed pixel clock tree record)
now splits every gate with more than 48 sinks into clones of the same
master, on the same clock, enable and test-enable nets, by recursive
bisection of the sinks' locations, and places each clone at its group's
centroid. The clones share the enable, so the logic is unchanged, but the
enable net now reaches up to 20 clones, and a repair_design pass after the
split was needed (the first try left 964 ps of slew on the lanes' enables).

Three variants were run on the placed database of commit 3ce4935 and judged
on the clock report (placement estimate, SS insertion and skew):

====================================== ======= ================ ============ ==========
Variant                                Gates   SS (ps)          TT (ps)      FF (ps)
====================================== ======= ================ ============ ==========
No cloning                             57      468.2 / 67.9     365.5 / 56.4 307.2 / 50.5
Limit 48, BUFx12 tree (kept)           154     388.0 / 72.8     304.8 / 56.3 258.8 / 48.3
Limit 48, BUFx24 tree                  154     394.6 / 79.6     312.3 / 62.1 265.8 / 52.9
Limit 96, BUFx12 tree                  98      387.2 / 86.8     298.6 / 61.9 255.4 / 55.2
====================================== ======= ================ ============ ==========

On the placed database of the current RTL (commit 4f4cbda and later) the
kept variant gives 396.3 ps and 73.2 ps at SS, 317.0 and 65.2 ps at TT and
270.4 and 59.5 ps at FF, with setup +3.9 ps at SS and hold +14.8 ps at FF
after the stage's repair. A run with ``-delay_buffer_derate 0.5`` gave the
same tree to the picosecond.

Insertion still misses at SS by 46 ps. The earliest flops now arrive at 323
ps and the clock gates' pins at 228 to 312 ps: about 135 ps of trunk from the
corner to the root, then the levels to the gates, the gate, and two levels
below it, with every ungated flop padded to match. A smaller clone limit does
not help, because the tool keeps two levels below a gate for anything from 3
to about 130 sinks. What is left to try is a dedicated trunk with a repeater
(estimated 10 to 20 ps) and trimming the delay buffers that the tool adds on
the ungated side. This stays open, as review finding I-2.

Further attempts
----------------

Three more variants were run in a scratch copy of the clock tree stage on
the current placed database, after reading where the time goes: 16 to 19
delay buffers (one of 46 ps ahead of all 1,502 ungated sinks, one or two of
26 to 36 ps ahead of the gated flops), a root buffer with a single load at
the head of every gated branch, and a trunk whose repeater is worth only 4 to
5 ps because the wire delay hardly changes when split.

=================================================== ============== ============= ============= ========
Variant                                             SS (ps)        TT (ps)       FF (ps)       Setup SS
=================================================== ============== ============= ============= ========
Current flow                                        396.3 / 73.2   317.0 / 65.2  270.4 / 59.5  +3.9
Trunk repeater, delay buffers removed               394.3 / 65.6   306.3 / 48.1  262.0 / 48.2  +3.4
Larger clusters, delay and single-load buffers out  371.2 / 106.0  286.9 / 80.9  240.7 / 68.8  +3.8
Gate clusters of 8, gates moved to their flops,     370.6 / 85.7   297.0 / 76.0  255.4 / 70.8  -1.4
delay and single-load buffers out, BUFx24 above
=================================================== ============== ============= ============= ========

None meets both limits at SS, so the stage was left as it is. Larger gate
clusters cut a level above the gates, but the one level left drives 11 to 14
leaf buffers across half the die with up to 143 ps of slew, which spreads the
gates' arrival and breaks skew. Predicted from the second variant's database,
default clustering with the buffer removals, the repeater and the gates moved
to their flops would land at about 350 to 355 ps. The far-east leaf that
reaches ``out_valid_reg`` (140 um of leaf wire) alone sets about 351 ps for
the ungated flops, so a pass most likely needs a buffered H-tree above the
gates.
