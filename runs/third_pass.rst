Third pass: clock leaf slew and the hold margin
===============================================

The second pass (Second full pass, in runs/) left two timing misses on its
final layout, both from the sign-off run quoted there::

    fail hold/func/FF: -0.000329 ns (at least 0), u_regs.g_template[11].u_word.q[22]_reg/QN to cfg[493]_reg/D; 1 of 18045 endpoints miss
    fail slew/func/TT: 61.329 ps (at most 60), u_lane1.s5_b_high[0][8]_reg/CLK; 8 of 8461 pins over

This pass took both back to the stages that cause them. The flow of commit
452e9bf then ran once from an empty build folder in a clean checkout
(``make signoff THREADS=8``), and that run is the one quoted in the README.

Clock pin slew: cause
---------------------

The 8 pins hang on one gate clone, ``u_lane1.u_gate_pipe.u_icg_tap6_4_434``
(ICGx4, 22 flops). The balancing pass in the clock tree stage had bounded
its sinks at 78 ps at SS on the placement estimate, where they read 67.0 ps.
On the extraction of the final layout the same pins read 74.7 ps at SS and
61.3 ps at TT.

The estimate was read against extraction pin by pin (OpenROAD sessions on
the clock tree database, the global route database and the final layout
with the sign-off run's SPEF; the analysis scripts are not part of the
repository). Over the 5,915 flop clock pins whose leaf driver kept its
master between the estimate and the final layout:

==================================== ============== ====== =======
Extracted slew at TT over            lowest         median highest
==================================== ============== ====== =======
placement estimate at SS             0.48           0.73   1.03
global route estimate at SS          0.46           0.66   0.82
==================================== ============== ====== =======

The placement estimate leaves out the detours and the pin access of the
routed leaf nets, so no bound on it can hold the slew at TT: a leaf that
reads 58 ps there may end anywhere from 28 to 60 ps. The global route
estimate tracks extraction within a narrow band.

Clock pin slew: attempts
------------------------

1. Commit 83d1844 lowered the balancing bound to 68 ps at SS. The clock tree
   stage chose the same master for the failing clone (67.0 ps on the
   estimate is under 68) and a weaker one elsewhere: ``clkbuf_leaf_1_4_49``
   became BUFx3 and read 81.0 ps at SS on global route wires, which the band
   above puts near 66 ps at TT. The run was stopped in detailed routing.
   A trial of the stage at 62 ps (same commit, bound set in a wrapper)
   balanced better (spreads of 43.0 and 47.0 ps) but leaves the estimate's
   error in place.
2. Commit a8df55a added a pass on global route wires: each clone or leaf
   buffer whose flop clock pins read over 68 ps at SS steps up in drive
   (68 ps times 0.82 is 56 ps at TT). A trial on the database of commit
   83d1844 left 63 pins over, all on ICGx5 clones with 23 to 25 flops, the
   strongest gate there is. Leaves now take at most 20 flops (585 leaf
   drivers instead of 528). Within the global route session, the first
   repair after the resizing stopped with ``[ERROR EST-0104] inconsistent
   parasitics state``, so commit 56c2865 runs the pass as a stage of its own
   (flow/clock_leaves.tcl, between the port buffers and the global route).
   Commit 452e9bf fixed the global route summary line that stopped the
   following clean run at its end.

The clean run logged::

    clock_balance: taps 51 drivers, 46 resized, spread of their sink middles 65.3 ps before and 48.1 ps after, target 342.6 ps
    clock_balance: leaves 585 drivers, 446 resized, spread of their sink middles 59.7 ps before and 45.4 ps after, target 342.2 ps
    clock_leaves: leaf slew at SS on global route wires, worst 75.5 ps before and 68.2 ps after 69 steps up over 585 leaf drivers (bound 68.0 ps)

Hold: cause and fix
-------------------

The global route stage repaired hold to a margin of 10 ps at FF on its
estimate; every endpoint stood at 10.2 ps or more there, and one came out at
-0.33 ps after extraction. The capture clone's clock arrives 32 ps after the
launch's, and the path holds one RVT inverter, so the ECO's Vt swap cannot
slow it. The margin is now 20 ps, which also leaves room for the 4 to 6 ps
that a flat timing run of the SoC may read worse than the block alone. The
global route stage of the clean run inserted 1,241 hold buffers and ended
at +18.9 ps at FF on its estimate.

Stages of the clean run
-----------------------

The clean run took 81 minutes on eight threads, from synthesis to the end
of the project's own checks.

================ =============================================================
Stage            Result
================ =============================================================
Clock tree       585 leaf drivers; setup +2.70 ps at SS, hold +15.0 ps at FF
                 (placement estimate)
Clock leaves     69 steps up; worst flop clock pin 75.5 ps before and 68.2 ps
                 after, at SS on global route wires
Global route     no overflow (M2 26%, M3 18%, M4 11%); setup -40.6 ps at SS,
                 hold +18.9 ps at FF after repair; 1,241 hold buffers; worst
                 flop clock pin 68.2 ps at SS
Detailed route   0 router violations, 0 antenna violations; 21 minutes
ECO              ``eco: before, setup 37.30 ps, hold 1.96 ps, 0 slew and 0
                 capacitance violations``; 0 Vt swaps
Final            setup +37.30 ps at SS, hold +1.96 ps at FF (extracted)
Sign-off         ``SIGNOFF OPEN mce (not signed off): 28 passed; open: goals``
Own checks       vt, scan-sim, fourstate-rtl, fourstate-netlist,
                 clock-report and check-floorplan pass; utilization fails at
                 43.4% (listed)
================ =============================================================

Before and after, on the sign-off command's figures:

======================================= ================= =================
Item                                    Second pass       Clean run
                                        (980d5cd)         (452e9bf)
======================================= ================= =================
Clock pin slew at TT, worst             61.3 ps, 8 over   49.1 ps, 0 over
Hold at FF, worst                       -0.33 ps          +1.96 ps
Hold at TT, worst                       +15.8 ps          +18.4 ps
Setup at SS, worst                      +44.0 ps          +37.3 ps
pix_clk insertion at SS (clock report)  290.5 ps          290.5 ps
pix_clk skew at SS (clock report)       52.0 ps           51.6 ps
Cell area                               8,519.1 um2       8,653.3 um2
Power in the workload                   79.1 mW           79.3 mW
Verdict                                 OPEN: slack,      OPEN: goals
                                        clocks, goals
======================================= ================= =================

The hold margin, the 57 extra leaf drivers and the larger leaf sizes
together added 134 um2 of cells, and setup at SS fell by 6.7 ps. The global route
stage left every endpoint at 18.9 ps or more at FF on its estimate; after
extraction the worst path kept 1.96 ps. It is a scan shift step between two
template words whose gate clones arrive 45 ps apart (Worst paths of the
final layout, in runs/).

What is still open
------------------

The die area goal (46,200 against 38,700 um2) and the starting utilization
(43.4% against 53%) stay open for the reason given in the README. Hold at FF
passes by only 1.96 ps. That path lost at least 17 ps between the global
route estimate and extraction, so a change that moves the gate clones of the template words can
break it again; the clock leaf stage and the hold margin are the two places
to look first.
