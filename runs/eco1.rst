ECO 1 on release 1.2
====================

Release 1.3 is release 1.2's routed layout with one scripted change. The
RTL in rtl/ and the bench in tb/ stay at release 1.2; eco/rtl.patch and
eco/tb.patch hold the change, which make applies to a copy in the build
folder (flow/eco1_source.sh). flow/eco1.tcl edits release 1.2's
6_final.odb, and flow/final.tcl then fills, extracts and writes the views as
for the frozen design, into ``build/mce_eco/``. The sign-off configuration is
signoff/mce_eco1.toml (``mce-eco1``), with the same locked limits.

The patch
---------

eco/rtl.patch changes two files. In mce_regs it adds ``table_reject_q``,
set when a table access that the registers are waiting for comes back from
the lanes with ``table_error`` (a frame is active), cleared by a STATUS write
with bit 3 set, cleared by the bus reset, set winning over clear; the STATUS
read returns it as bit 3. In mce_pkg, ``ID_VALUE`` becomes
``32'h4D43_0200 + NUM_CLASSES``, so ID reads 0x4D43_0203.

From the patch to cells
-----------------------

Every flop here has only QN, so the inputs below are complements of the
RTL's signals (``waiting_n`` is the QN of ``u_regs.waiting_q_reg``, and so
on). The cells are found by register name, so the script reads as the patch
does.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells
     - Inputs
   * - ``waiting_q && table_ack && table_error``
     - eco1_set NOR3x1
     - waiting_n and the QN of table_ack_reg and table_error_reg
   * - ``reg_addr == ADDR_STATUS`` (0x004)
     - eco1_addr_high and eco1_addr_middle NAND4xp75, eco1_addr_low NAND3x1, eco1_status_n OR4x1
     - the QN of reg_addr bits 11 to 3, 1 and 0 on the NANDs and of bit 2 on the OR4, so eco1_status_n is low at offset 0x004
   * - ``write && reg_addr == ADDR_STATUS && reg_wdata[3]``
     - eco1_clear NOR4xp75
     - the QN of reg_req_reg, reg_write_reg and reg_wdata[3]_reg, and eco1_status_n
   * - hold, ``table_reject_q`` and no clear
     - eco1_keep NOR2x1
     - the new flop's QN and eco1_clear
   * - set or hold
     - eco1_next_n NOR2x1
     - eco1_set and eco1_keep
   * - ``!bus_rst_n`` clears
     - eco1_next NOR2x1
     - the bus reset term that already clears BAD_FRAME (pin C of its O2A1O1I), which includes the reset synchronizer's test-mode bypass
   * - the register
     - u_regs.table_reject_q_reg SDFHx1
     - clock leaf clkbuf_leaf_4_5_262_net, and the scan enable and scan input of u_regs.bad_frame_q_reg, whose scan input it now drives
   * - STATUS read, bit 3
     - eco1_read NOR2x1, eco1_read_mux AO21x1
     - ``~waiting_q & status & table_reject_q``, ORed into the D of reg_rdata[3]_reg
   * - ID bits 8 and 9
     - none
     - bit 8 had hresetn & (ID_WAIT | data) on an AOI21 and bit 9 hresetn & ~ID_WAIT & data on a NOR2, so the two gates swap their data inputs and their flops

The new flop joins scan chain 4, which was one flop short of chains 2, 3,
5, 6 and 7, ahead of ``u_regs.bad_frame_q_reg`` on the same ungated leaf, so
chains 1 to 7 now hold 1,193 or 1,194 flops and the scan shift simulation
follows chain 4 at 1,194.

Port isolation (flow/eco1_ports.tcl) runs the query of
scripts/port_query.tcl over every signal port. On release 1.2 it finds 68
misses among 233 signal ports: every hrdata bit, hresp, hreadyout,
in_ready (driven by a BUFx2 that also feeds the logic behind in_valid),
out_valid, out_eol, ten out_data bits and every scan_out, whose drivers sit
15 to 230 um from their pins, and every scan_in and five in_data inputs,
whose first cells are hold buffers up to 112 um away or shared between two.
Each gets one buffer at the row point nearest its pin, BUFx2 on inputs, the
driver's own master where that is a buffer, else BUFx4. scan_out[0]'s chain
ends at the bus registers 230 um from its pin, and that wire gave the new
buffer 402 ps of input slew on the placement estimate, so a BUFx4 repeater
stands half way. Not judged: the clock ports, whose root buffers belong to
the frozen trees, and htrans[0], which nothing reads. The east pins face the
frame memories, and the nearest row ends 55 um from them, so those buffers
are as near as a row allows and their pins keep that wire (about 10 fF).

New cells are placed with every other cell locked and legalized by
detailed_placement (largest move 2.7 um), fill is removed first and put back
by flow/final.tcl. Then only the 176 nets whose pins changed lose their
wires, and the incremental global route and the detailed router connect
them.

Runs
----

Five runs of the stage and the sign-off runs on them:

1. Without port isolation (stage of 85b221a). 12 cells, detailed route 1,045
   s with 0 markers, setup +32.66 ps at SS and hold +14.55 ps at FF. The
   sign-off command could not read its netlist: Yosys stopped with ``Cannot
   add cell `\eco1_addr_high' because a signal with the same name was
   already created``, since each new gate and its output net shared a name.
2. With port isolation (a0fc935), 81 cells, 0 markers. The sign-off run
   failed structure (46 loops, 46 nets with two drivers), equiv and rtl (46
   outputs differ), four-state on the netlist, power and ir (the workload
   ran into unknowns), frozen (two except names matched nothing), routing
   and lvs (``1 shorts: _000421_ to clkbuf_h2_14_net on M5 at 119.580
   132.348 um``). Behind the 46 outputs the port had moved to the new net
   while the old net kept the port's name, so the written netlist drove
   each port from both the buffer and the old driver. Now the port keeps its
   net and the old driver moves. The short is the rerouted wire of
   ``reg_addr[0]`` (net ``_000421_``, which feeds eco1_addr_low) on M5,
   x 119.568 to 119.592 um, running into the wide wire of
   ``clkbuf_h2_14_net``, x 119.472 to 119.592 um. The router's own count
   was 0: it reads the existing wires of a net with a non-default rule at
   the layer's default width.
3. The wide clock shapes copied as special wires of their nets for the
   route (38f07dc): the same wire, the same short.
4. The global route kept off every wide clock shape on its layer (230
   shapes, capacity 0 within two tracks): the same short. Its sign-off run
   (``--only``) passed structure, frozen, electrical, slack, clocks, power,
   gatesim (24 of 24) and drc, but equiv left five registers undecided
   (``u_lane1.s6_a[12]_reg`` to ``[16]``) against the synthesis of the
   patched RTL, and so it did with patience 20. That synthesis has 58,103
   cells against the frozen 58,237: ABC restructures logic far from the
   change. The reference is now the frozen synthesis with the D cones of
   the four changed registers from the new one (scripts/eco_reference.py,
   58 cells); against it equiv proved 8,462 of 8,462 registers and 98 of 98
   outputs.
5. The stage finds rerouted nets that meet a wide clock wire after the
   route (scripts/wide_wires.tcl) and routes them again with that clock net,
   which the router then builds with its own rule (de12356). The first
   route gave 0 markers and the same one conflict; the second route of
   ``_000421_`` and ``clkbuf_h2_14_net`` gave 0 markers and no conflict.
   Sign-off: frozen 7 of 7 (cells_added 81, cells_removed, resized and
   moved 0, nets_rerouted 814), routing 6 of 6.

The detailed router did not crash in any of the five runs (the first timing
ECO of the second pass had stopped with a segmentation fault after a few
inserted buffers). Each plain detailed route took 13.5 to 17.5 minutes on 8
threads.

Before and after
----------------

Release 1.2 is the sign-off run of the clean run of acf15a2, and ECO 1 the
full sign-off run on run 5 (``SIGNOFF FAIL mce-eco1 (not signed off): 28
passed; failed: record; open: goals``, the record because no run of this
configuration had been recorded yet). Slacks in ps, by the sign-off
command's items:

=================== ============ ============ ============ ============
Mode, corner        Setup 1.2    Setup ECO    Hold 1.2     Hold ECO
=================== ============ ============ ============ ============
func, SS            +32.69       +32.38       +45.42       +45.42
func, TT            +289.48      +289.48      +27.26       +27.26
func, FF            +431.39      +431.39      +14.55       +14.55
shift, SS           +498.74      +499.92      +45.42       +45.42
shift, TT           +725.99      +726.70      +27.26       +27.26
shift, FF           +848.19      +848.67      +14.55       +14.55
=================== ============ ============ ============ ============

At the outputs the port buffers cost setup and gave hold: output setup at SS
(func) went from +330.89 to +299.12 ps at ``out_valid``, and output hold at
FF from +55.83 to +62.99 ps, now at ``out_data[25]``. The worst setup path
is still the classifier's product stage, 0.31 ps slower, and the worst hold
step is the same scan shift step between two template words.

==================================== =============== ===============
Figure                               Release 1.2     ECO 1
==================================== =============== ===============
pix_clk insertion, SS (clock report) 298.5 ps        298.5 ps
pix_clk skew, SS (clock report)      52.1 ps         52.1 ps
Port register skew                   24.13 ps        24.14 ps
Clock pin slew, TT                   53.99 ps        53.98 ps
Placed cells                         68,938          69,019
Router markers                       0               0
DRC beyond stock markers             0 (50,942)      0 (50,940)
LVS                                  7 of 7          7 of 7, 69,737 nets
Power, workload at TT                79.20 mW        79.21 mW
IR drop                              1.85%           1.85%
==================================== =============== ===============

The tool's lines on run 5::

    PASS  frozen       7 of 7 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 316 s
    PASS  routing      6 of 6 items passed, 871 s
    PASS  gatesim      24 of 24 items passed, 1532 s
    PASS  rtl          7 of 7 items passed, 1676 s
    PASS  drc          3 of 3 items passed, 2014 s
    PASS  mutants      2 of 2 items passed, 2084 s
    OPEN  goals        6 of 7 items passed, 0 s

Clean run and views
-------------------

``make signoff THREADS=8`` from a clean checkout of commit 16b4fdd with an
empty build folder took 129 minutes. It rebuilt release 1.2's layout, whose
sign-off run gave ``SIGNOFF OPEN mce (not signed off): 28 passed; open:
goals`` with every recorded figure equal, and the ECO on it, whose stage
again found the one conflict and routed ``_000421_`` and
``clkbuf_h2_14_net`` again (first detailed route 1,224 s, 0 markers). The
ECO's sign-off run gave ``SIGNOFF FAIL mce-eco1 (not signed off): 28 passed;
failed: record; open: goals``: that checkout held no record of the ECO
configuration, and the 14 figures that run 5 had recorded meanwhile equal
the clean run's. The cell report of the ECO layout::

    origin           cells  share
    synthesis        58175  84.3%
    clock_tree         654   0.9%
    hold              1967   2.8%
    port                27   0.0%
    repair            8099  11.7%
    repair_clone         7   0.0%
    tie                  9   0.0%
    eco1                81   0.1%
    placed           69019

The first ``make views`` of the ECO layout (THREADS=4) passed the abstract
and SDC checks and every port comparison of the models, at the sign-off
conditions, at 92.16 fF and behind both reference drivers, but failed each
model's own midpoint check::

    FAIL the tables read 4.212 ps optimistic and 4.655 ps pessimistic between index points
    late delay pessi    3392   -4.655  hrdata[11] fall, clock 80 ps, load 69.12 fF

The BUFx4 at each hrdata pin bends the clock-to-output above 46 fF (400.8,
441.6 and 490.7 ps at 46.08, 69.12 and 92.16 fF at SS), which one step of
the load axis could not follow. The axis now has 34.56 and 69.12 fF as
index points as well (commit 3de12dd), and ``make views`` ran again on the
same layout: the check still failed (4.4 ps optimistic, 4.9 ps pessimistic,
at 80.64 fF). A third run with steps of 5.76 fF above 46 fF (commit
dde94fc, 23 minutes on 6 threads beside the release runs) gave::

    late delay optim    5088    4.234  hrdata[30] fall, clock 5 ps, load 89.28 fF
    late delay pessi    5088   -4.249  hrdata[5] fall, clock 5 ps, load 89.28 fF
    check-views-lib: mce_func_SS FAILED with 1 misses
    check-views-lib: func_SS load 92.16 fF PASS
    check-views-lib: func_SS driver BUFx2_ASAP7_75t_R PASS
    check-views-lib: func_SS driver BUFx12f_ASAP7_75t_R PASS

The error did not fall with the step, so the block's own clock-to-output
changes abruptly near 89 fF at those bits rather than bending, and a finer
axis cannot follow it. Its cause was not found in this work. It was found
later (Spare cells on release 1.3, Views): the timer's delay calculator
changes algorithm on these short port nets, and the buffer's table plays no
part. The check stays
failed and listed; the hand-off views are those of the third run. Every
port comparison passed in all three runs, and at 92.16 fF ``in_valid``
setup now reads -0.13 ps (model less block), where on release 1.2 it read
+15.3 ps and failed. ``make views-selftest`` rejected each broken copy.

What was not done
-----------------

The release runs are recorded in Release runs. The clock ports keep their
root buffers 22.8 um (hclk, two loads) and 24.4 um (pix_clk) from their
pins, and the east pins keep 55 um of wire across the frame memories.
