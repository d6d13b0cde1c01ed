Clock gate cloning
==================

After the first tree, pix_clk insertion at SS was 468 ps (limit 350), set by
the pipeline gates of the upsampler and the lanes, which drove 910 to 1,156
flops each and needed four buffer levels below the gate. flow/clone_gates.tcl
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
