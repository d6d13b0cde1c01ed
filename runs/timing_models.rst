Timing models of the hand-off
=============================

The Liberty models of release 1.1 were written by OpenSTA's
``write_timing_model``, one per corner, in the functional mode only. The
SoC was to derate them like any cell. Their check loaded each model in a
wrapper at 13 ports and allowed 40 ps of optimism. On the final layout of
commit 452e9bf every one of those ports read optimistic, at setup and hold,
at every corner::

    largest difference 33.08 ps at SS (limits -5.0 and +40.0)
    largest difference 21.37 ps at TT (limits -5.0 and +40.0)
    largest difference 14.92 ps at FF (limits -5.0 and +40.0)

Cause
-----

``write_timing_model`` leaves the block's derates out of every arc.
Liberty cannot derate a setup or hold arc, so the SoC's derate never
reached the 5% that the block puts on late data and early clocks inside
the setup and hold constraints, and one clock-to-output arc served both
the early and the late path, where the kit's capacitance ranges make early
delays about 5% shorter. With 500 to 800 ps of clock insertion and logic
behind a port at SS, that is 25 to 40 ps. The shift mode had no model at
all, and its stand-alone SDC gave 202 of 236 ports no path: the kit's ICG
cells pass no rising edge in OpenSTA while their test enable is high, so
every register behind a clock gate was untimed in the views' own sessions.

Fix
---

The models are now written from the block's own derated STA, a late and
an early model for each mode (func, shift) and corner (SS, TT, FF), which
the SoC reads with ``read_liberty -max`` and ``-min`` and leaves underated
(Getxo-MCE integration notes, Timing models). scripts/views_model.tcl
sweeps the block at its ports in one session per mode and corner, and
scripts/views_liberty.py writes the tables. Each input is then anchored to
the block behind a BUFx2 and a BUFx12f driver, taking the larger shift
(scripts/views_anchor.tcl). Every timing view reads a run-time copy of the
kit's sequential Liberty without the clock gates' test-enable condition,
as the sign-off command mends it (scripts/views_tech.py).

``make check-views-lib`` now loads each pair in a wrapper behind BUFx4
drivers, a driver that the anchoring does not use, and compares every
signal port at setup and hold with the block's own STA. Its bound, 1.5 ps
each way, is the largest error of the tables between their index points,
which the model session measures by timing the block at every midpoint.

Results
-------

Model slack less block slack, in ps, from ``make views`` on the final
layout of the clean run of release 1.2 (flow of commit acf15a2). Positive
is optimistic. ``pix_rst_n`` is left out of the pessimistic column: its
setup reads 40.73, 38.99 and 37.67 ps pessimistic at SS, TT and FF in the
functional mode, of which 35 ps is expected, because its bound in the block
is a maximum delay without the clock uncertainty that the model's arc takes.

============ =============== ======= ============================== ============================== ====================
Mode, corner Ports checked   Checks  Most optimistic                Most pessimistic               Between index points
============ =============== ======= ============================== ============================== ====================
1.1, SS      13 (func only)  26      +33.08 (out_ready setup)       none                           not measured
1.1, TT      13 (func only)  26      +21.37 (out_ready setup)       none                           not measured
1.1, FF      13 (func only)  26      +14.92 (out_ready setup)       none                           not measured
func, SS     all             461     +0.66 (scan_out[7] hold)       -2.76 (scan_in[0] setup)       +1.22 / -1.35
func, TT     all             461     +0.50 (out_data[12] hold)      -2.75 (scan_in[0] setup)       +1.31 / -1.27
func, FF     all             461     +0.45 (out_data[32] hold)      -2.36 (scan_in[0] setup)       +0.77 / -0.81
shift, SS    all             458     +0.66 (scan_out[7] hold)       -2.76 (scan_in[0] setup)       +1.22 / -1.35
shift, TT    all             458     +0.50 (out_data[12] hold)      -2.76 (scan_in[0] setup)       +1.31 / -1.27
shift, FF    all             458     +0.45 (out_data[32] hold)      -2.36 (scan_in[0] setup)       +0.77 / -0.81
============ =============== ======= ============================== ============================== ====================

The self-test scales the clock-to-output of ``out_valid`` in the late
functional model at SS by 1.2 and lowers the hold constraints of
``in_data[0]`` in the early one by 2 ps, and on the release 1.2 build the check rejects
both::

    FAIL in_data[0] hold: model slack 69.38 ps against 67.58 ps in the block, +1.80 ps (limits -1.81 and +1.50)
    FAIL out_valid setup: model slack 214.60 ps against 328.08 ps in the block, -113.47 ps (limits -1.50 and +1.50)
    check-views-lib-selftest: broken models rejected

Not checked
-----------

The models hold for outputs loaded as at sign-off (10 fF): a heavier load on
``in_ready`` slows the block's own setup at ``in_valid`` (20.9 ps worse at
SS with every output at 92 fF). Inputs are covered for drivers from BUFx2 to
BUFx12f. The output transitions differ from the block by up to 3.4 ps and
are not bounded by the check. The models were read only by OpenSTA.
