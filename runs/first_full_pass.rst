First full pass to GDS
======================

The three-class netlist with upright frame memories and the designed pixel
clock tree was taken through every stage to the GDS, from an empty build
folder, at commit 6362ba5 of the flow (``make place cts groute route final``,
eight threads), and the sign-off command was run on it::

    signoff run signoff/mce.toml --out build/signoff/mce -j 8

Stages
------

================ =============================================================
Stage            Result
================ =============================================================
Placement        setup +0.62 ps at SS, hold +4.84 ps at FF (ideal clocks)
Clock tree       setup -0.66 ps at SS, hold +15.01 ps at FF, no slew violation
Global route     no overflow (M2 26%, M3 18%, M4 11%, M5 to M7 under 5%);
                 setup -32.08 ps at SS after repair, hold +10.06 ps at FF
Detailed route   13,729 markers after the first iteration, 771, 18, then 0;
                 1,877 s on eight threads
Final            setup +27.85 ps at SS, hold +0.34 ps at FF on the extraction
================ =============================================================

The global route's setup miss was the classifier's product path
(``u_classify.pair_h[2]_reg`` to ``u_classify.product_high[34]_reg``, about
1,000 ps of logic and four buffers behind a register with a large fanout).
On the extracted wires it met.

Sign-off
--------

The command's own lines, with the stale pending rows set aside (each of
those checks passed, and its row only said that the layout did not exist)::

    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    OPEN  electrical   10 of 13 items passed
            fail slew/func/SS: 8 pins over; worst _054171_/Y 0.3985 ns (at most 0.32), _054173_/Y 0.3409 ns (at most 0.32)
            fail port_buffers: 18 ports meet logic with no buffer or pad between: haddr[0], haddr[10], haddr[11], haddr[1], haddr[2] and 13 more
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 87.097 ps (at most 60), u_upsample.g_start[2].slot_q[1]_reg/CLK; 717 of 8461 pins over
    PASS  sdc          23 of 23 items passed
    PASS  macros       15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  goals        1 of 2 items passed
            fail die_area_um2: 46200 (at most 38700)
    OPEN  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for mce: run once with --record, and commit it
    figures: bench_pixels_per_kcycle=2000 synth_cells=58237 die_area_um2=46200 core_area_um2=41763 cell_area_um2=8511.6 wire_length_um=3.0512e+05 power_mw=79.168 period_ns=1.176 setup_slack_ns=0.027846 hold_slack_ns=0.000339 timed_endpoints=36381 exceptions=16 excepted_endpoints=1430 max_delays_ns=1.176
    SIGNOFF FAIL mce (not signed off): 17 passed; failed: routing, antenna, power, ir, drc, lvs, corners, parasitics, slack; open: clocks, electrical, goals, record

Routing, antenna, power, IR drop, DRC, LVS, corners, parasitics and slack
failed only on their pending rows ("nothing fails under the pending row:
remove the row"). Their items all passed, and the rows were removed.

The project's clock report on the final layout (extracted):

======= ============== ========== ==================
Corner  Insertion (ps) Skew (ps)  Clock gates (ps)
======= ============== ========== ==================
SS      294.3          56.7       210.4 to 243.5
TT      231.5          46.3       165.2 to 194.2
FF      197.7          42.3       139.4 to 167.3
======= ============== ========== ==================

Insertion and skew meet their limits at every corner. The estimate at the
clock tree stage (347.5 ps at SS) was 53 ps pessimistic.

What failed, and why
--------------------

Clock pin slew at TT. The balancing pass sized leaf drivers down to slow the
early groups, and checked each candidate against 70 ps at SS. It read that
slew on an estimate made while pix_clk was still ideal, and the estimate
leaves out the nets of an ideal clock, so it saw the pin loads alone (55.6 ps
at SS for the worst ICGx1 leaf, against 127.8 ps with its wires). The same
leaf read 85.0 ps at TT on a full estimate and 85.1 ps on the extraction, so
the estimate itself is sound, and SS ran 1.4 to 1.5 times TT. The worst
leaves were ICGx1 with 10 flops and BUFx2 with 21 to 22 flops. The clock is
now propagated before the estimate, and every candidate, the starting master
included, is checked on both edges against 78 ps at SS, with the strongest
master as the fallback. The balance targets were skewed by the same fault.

Output drivers. The ``out_data`` bits leave through INVx1 drivers west of the
frame memories, about 60 um from their pins on the east edge, with no row in
between for a repeater. The repair at global route found these ten nets
(``RSZ-0034 Found 10 slew violations``) and changed nothing.

Port buffers. Eighteen inputs (``haddr``, ``hready``, ``hresetn``,
``hsel``, two ``hsize`` bits and ``out_ready``) reach logic gates straight
from the pin, beside the hold buffers that the repair added.

Both of the last are fixed by a timing ECO on the routed database
(flow/eco.tcl), which buffers those inputs at their pins and steps up the
output drivers until their slew is under 90% of the limit.
