Grid hang mend and the third layout of release 2.0
==================================================

A grid outside the rules hung the block at its next start of frame once the
upsampler mend (eco/rtl4.patch) was in. Example: LINE_BEATS 44, FRAME_LINES
32, COLS 3, ROWS 16, BLOCK_W 2, BLOCK_H 39. Frame 1 passed, frame 2's start of
frame was accepted at the port, and no beat left the block after it. BLOCK_H
0 hung in the same way.

The upsampler fetches a row only once the filter has reported it
(``written_rows_q``) or the memory is marked complete (``written_all_q``),
and the idle statistics path marked only the memory that the current frame
reads. With ROWS x BLOCK_H above FRAME_LINES, ``row_last_line`` never fires
before the frame's last line, so the statistics front end hands over block
row 0 alone and the filter never writes row 1. The next start of frame wants
rows 0 and 1 of that memory and waits for row 1, and the commit of a new grid
waits for that start of frame, so nothing could release it.

eco/rtl5.patch, applied after the upsampler mend, marks both memories complete
when the statistics path is idle while a start of frame waits. At that point
every beat of the frame before it has been taken, so every marker of that
frame has passed ``pipe_empty`` and the hand-over chain (``swap_request``,
``seq_active``, ``row_active``, then the filter stages) keeps ``path_idle`` low
until the last row written is counted. An idle path therefore means that no
row of that frame is still to come. The patch adds 25 cells in synthesis
(58,330 to 58,355).

Tests
-----

The upsampler bench gained the case ``outside``: example 1 for three
frames, BLOCK_H 0 for two, then a legal grid for three, with Y and the flags
checked on every beat of the outside grids and every pixel of the legal
frames against the model. A stream that stops for 20,000 cycles with
``out_ready`` high is reported as STUCK. `make r2-upsample-bench-selftest`
now builds three copies, each with flow/r2/source.sh. In ``make signoff`` on
commit deffb19 (seed 1) it gave:

========== ========================================= =======================================================
Case       Copy it must fail on                      What that copy gave
========== ========================================= =======================================================
reset      without eco/rtl4.patch and eco/rtl5.patch MISMATCH, frame B line 0 beat 0, Cb 233 for 221
vstep      the same                                  MISMATCH, V_STEP 32767 frame 1 line 1 beat 52
shortlines the same                                  MISMATCH, the short-line frame, line 8 beat 0
hstep      the same                                  MISMATCH, H_STEP 38000 frame 1 line 0 beat 2
outside    without eco/rtl5.patch                    STUCK at frame 2's start of frame (2,814 beats waiting)
========== ========================================= =======================================================

Every case passes there on the delivered copy. In a separate build of the
same copies every case also passed on seeds 1 to 8, and the outside case with
25% output gaps and with hclk at a phase of 1183 ps (56 of 56 runs).
A first build of the self-test copied the unmended copy to make the copy
without eco/rtl5.patch, whose design.json still named the unmended files, so
the outside case passed there; each copy is now made on its own.

Layout
------

The third layout was built from the synthesis on, in one run, with the stage
scripts of commit deffb19 (the fix stage ran again from the routed database
once its slew pass was added). Four flow changes answer the second layout's
misses and one answers a stop in this run:

* The port stage gives every output whose driver is not a buffer a BUFx2 at
  the row point nearest its pin. 48 outputs, each behind an INVx1 from an
  output register's QN, were buffered. The output driver size pass then made
  no step (20 on the second layout, where the INVx1 drove the pin).
* After balancing, a register gate still over the leaf bound at ICGx5 steps
  into the DC gates. Two did: a clone of ``u_lane1.u_gate_pipe`` at tap 7_5
  to ICGx6p67DC (65.8 ps at SS on global route wires) and a clone of
  ``u_regs.g_template[7]``'s gate to ICGx5p33DC (62.8 ps). On the second
  layout's leaf database the gate behind the seven slow pins read 82.7 ps
  at ICGx5 and 67.1 ps at ICGx8DC.
* The fix and spare stages judge every routed net against the wide clock
  wires after each incremental route (flow/r2/wide_wire_scan.tcl, about 5 s
  on the whole block). On the second layout's spare database it found the
  short that sign-off found (net20191 into clkbuf_h1_0_net on M5) and nothing
  on its fix database. In this run the fix stage had no conflict, and the
  spare stage's route made two (net2734 and the tie net spares_c012_tie_lo
  against clkbuf_h2_0_net and clkbuf_h2_1_net), which one more round routed
  clean.
* The routed extraction left u_regs.g_template[0]'s gate enable net 0.4 to
  0.7 ps over the 320 ps slew limit at SS, and the fix stage stopped. The fix
  stage now steps the driver of such a net up (_103350_, OAI21xp5 to OAI21x1).

Global route read -4.73 ps of setup at SS with no overflow. The routed
extraction read +40.93 ps, and the fix stage put hold buffers on 3 endpoints.
The spare stage took four attempts, each stopped by DRT-1231 on one more
scan-enable pin beside new spares, as on the second layout.

``make signoff`` judged the layout (the sign-off part on commit deffb19):

=========================== ================= ================== ====================
Figure                      Second layout     Third layout       Limit or goal
=========================== ================= ================== ====================
Power in the workload       49.282 mW         49.347 mW          at most 55.0 mW
Setup, SS                   +31.76 ps         +40.86 ps          at least +20 ps
Hold, FF                    +13.23 ps         +15.25 ps          at least +10 ps
Placed cells                71,070            71,040             at most 71,119
Cell area                   8,804.4 um2       8,801.7 um2        at most 8,807 um2
Register clock pins, TT     64.9 ps (7 over)  48.2 ps            at most 60 ps
Frame memory A's pin, TT    57.2 ps           57.3 ps            at most 60 ps
pix_clk skew, SS            49.9 ps           56.1 ps            at most 80 ps
Routing and LVS             1 short           0                  0
Static IR drop              1.59%             1.59%              at most 2%
=========================== ================= ================== ====================

In that run the routing, lvs and clocks items failed only on the pending
rows of the second layout's misses, under which nothing failed any more, and
the record item on the excepted endpoints (1,410 against 1,414). With those
rows removed, ``signoff run signoff/mce_r2.toml --record`` on the same build
wrote runs/signoff.csv (commit f6eb394), and a plain run on commit f6eb394
gave ``SIGNOFF OPEN mce-r2 (not signed off): 29 passed; open: goals``. The die area goal stays open, as on every release,
so no run can give SIGNOFF PASS on this outline, and the release run
(``--release``) was not made.

The project's own checks in ``make signoff`` passed: the port check (233 of
233 signal ports), the clock report at SS, TT and FF in func and shift, scan
shift, four-state on the RTL and the final netlist, clock activity, Vt,
floorplan, the spare check (2,145 cells in 143 clusters, 0 misses), the power
table and every self-test. The utilization check failed (43.5%, listed).
``make views`` passed the LEF, SDC (6 of 6) and Vt checks and every model
comparison, and failed the models' midpoint check (3.94 to 4.45 ps), as
before.
