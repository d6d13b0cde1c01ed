Upsampler mend and the second layout of release 2.0
===================================================

Three faults of the weight upsampler gave pixels Cb/Cr from other weights
than the block specification's formula, on legal grids and steps. All three
sat in ``mce_upsample``, and all three were seen at the ports on the RTL of
release 2.0's first layout.

* After a pixel reset the upsampler's own settings (``rows_q``, ``cols_q``)
  were zero, so its start window before the first start of frame covered row
  0 alone, and frame A began as if on its last block row. It fetched rows 0
  and 1 of frame B's memory on line 0 of frame A, before the filter had
  written them, and with the right timing kept the stale row 0 for frame B.
* The row fetch had no interlock with the filter. A V_STEP above
  65536 / BLOCK_H brought the upsampler to its last row before the filter had
  written rows 0 and 1 of the next frame, and a bad frame of short lines
  right after a good one reached the previous frame's last row before the
  filter had finished it.
* The column window moved by at most one block column a beat, while a beat
  moves ``2 H_STEP / 65536`` columns, more than one above 32768.

eco/rtl4.patch, applied after the memory clock gates, mends the causes, not
the cases. The filter reports each block row it writes (``row_written``,
from the classifier's last-block flag) and the statistics front end its idle
path (``path_idle``), and the upsampler fetches a row only once it is written
for the frame it serves. A start of frame is matched by its own ROWS and
COLS, and each line buffer tag and the start window carry the column count
they were loaded with, so no setting of an earlier frame or of the reset
decides a fetch or a tag. The window makes an extra move without a beat when
a beat lands two columns on, and the second beat of a line takes its own
column.

Tests
-----

tb/mce_upsample_cases_tb.sv is a second extra bench of mce-r2, checked pixel
by pixel against the reference model, with one case a run. `make
r2-upsample-bench-selftest` runs each case on the copy without the patch and
on the delivered copy (seed 1):

=========== ============================================================= ====================
Case        Without the mend                                              With the mend
=========== ============================================================= ====================
reset       frame B after D = 0, line 0 beat 0: Cb 233 for 221            54 frames pass
vstep       V_STEP 32767, frame 1, line 1 beat 52: Cr 538 for 539         16 frames pass
shortlines  the short-line frame, line 8 beat 0: Cb 586 for 603           11 frames pass
hstep       H_STEP 38000, frame 1, line 0 beat 2: Cb 132 for 116          20 frames pass
=========== ============================================================= ====================

Without the mend the reset case fails only with a left-over beat of the cut
frame and then 4 to 6 idle cycles before frame A; 1 to 3 and 7 to 8 idle
cycles hide it, because frame A's own fetches evict the stale row. The bench
sends 4 + D % 3 idle cycles for each D of 0 to 12, and 14 of its 54 frames
fail without the mend on seeds 1 to 5. With the mend all four cases pass on
seeds 1 to 11, also with the output held a quarter of the time.

On the patched copy the locked bench passes 16 of 16, coverage reads 99.5%
of lines and 98.9% of branches, and the mutants 100% and 95% (the start
record's gate enable survivor, as before).

Layout
------

The patch adds 812 cells and 85 um2 to the upsampler in synthesis (57 flops),
and the netlist as a whole grows by 718 cells. The second layout was built
from an empty build folder with the stage scripts of commit 7d41e13, in the
same flow as the first, with these changes:

* the port stage buffers an input that meets an inverter too (21 inputs
  buffered, where the first layout buffered none before ECO 1's pass);
* the leaf stage gives frame memory A's gate, 30 um from its pin, a BUFx12f
  beside it (the pin read 94.5 ps at SS on global route wires behind the
  ICGx8DC alone, 84.9 ps behind the buffer);
* the fix stage steps cells up on paths under 25 ps of setup (none were,
  so nothing was sized), buffers hold under 15 ps (3 endpoints) and routes
  the nets of the route stage's one marker again, after moving the east cell
  two sites (an M1 spacing marker between the output pins of a MAJIxp5 and a
  NAND5xp2 at 96.0, 53.1 um, which 40 router iterations and a reroute had
  left).

Global route read -42.47 ps at SS, on the classifier's ``sum_pair`` adder,
against -9.82 ps on the first layout's netlist; the routed extraction read
+31.72 ps.

``make signoff`` on commit 96f891e judged the layout:

=========================== ================ ================= ====================
Figure                      First layout     Second layout     Limit or goal
=========================== ================ ================= ====================
Power in the workload       49.262 mW        49.282 mW         at most 55.0 mW
Setup, SS                   +27.42 ps        +31.76 ps         at least +20 ps
Hold, FF                    +14.94 ps        +13.23 ps         at least +10 ps
Placed cells                70,437           71,070            at most 71,119
Cell area                   8,737.9 um2      8,804.4 um2       at most 8,807 um2
Port buffer item            5 inputs miss    pass              every port
Frame memory A's pin, TT    60.8 ps          57.2 ps           at most 60 ps
Register clock pins, TT     47.3 ps          64.9 ps (7 over)  at most 60 ps
Routing and LVS             pass             1 short           0
Port check (buffer rule)    not judged       44 outputs miss   every port
=========================== ================ ================= ====================

The verdict was ``SIGNOFF FAIL mce-r2 (not signed off): 25 passed; failed:
routing, lvs, clocks, record; open: goals``. The record item failed on its
excepted endpoints alone (1,414 against 1,412), and runs/signoff.csv was
recorded again from this layout. Three misses are new:

* The short is an M5 wire of net20191 28 nm into the 0.12 um M5 wire of
  clkbuf_h1_0_net at x 81.90 um, y 44.42 to 44.91 um. Neither the routed nor
  the fixed database has that wire, so the spare stage's incremental route
  made it, on a net it had not listed, and the stage's wide-wire check looks
  only at the nets it lists.
* Seven register clock pins read over 60 ps at TT, worst 64.9 ps. The worst
  hangs on an ICGx5 clone of ``u_lane1.u_gate_pipe`` at tap 5_4 with 20
  flops, at the top of the register gates' ladder. The leaf slew pass ended
  with its worst leaf at 83.0 ps at SS on global route wires, as it began.
* The port check now requires a buffer, and 44 outputs are driven by an INVx2
  of their own. The port stage buffers only inputs.

``make views`` passed the LEF, SDC and Vt checks and every model comparison,
and failed the models' midpoint check (3.76 to 4.35 ps), as before. None of
the three new misses was mended in this run; each needs a stage changed and a
new run (listed in signoff/pending with its mend).
