Bench, coverage and mutants on the RTL
======================================

The testbench was written from the specification, and every run checks each
output beat against the reference model. The runs below were made with
``signoff run signoff/mce.toml --only lock,design,bench,coverage,mutants``.
The current class count is 3. The first two sections were run at 2 classes
and are kept as they were.

First draw (commit d6b57c1, ten runs)
-------------------------------------

Bench, design and coverage passed, with ``bench_pixels_per_kcycle`` = 2000.
Mutants failed::

    FAIL  mutants      1 of 2 items passed, 177 s
            fail all: 80 % (at least 85), 24 of 30 caught

The survivors showed four gaps in the bench:

=================================================== ============================================
Survivor                                            Cause and fix
=================================================== ============================================
``mce_ahb.sv:109``, ERROR state code inverted when  The pixel reset never reached the bus side in
the pixel reset is seen in the start cycle          the first cycles of a transfer. The reset
                                                    sweep now starts up to four cycles ahead, and
                                                    a monitor holds every ERROR to two cycles.
``mce_hue.sv:34``, bit 4 of x stuck in the compare  Scenes sat on the centres of the hue bins. A
that picks the smaller magnitude (statistics)       random run with templates, tables and chroma
                                                    drawn at random, half of it nearly grey.
``mce_reset_sync.sv:17``, port input stuck in the   Test mode was never entered. A run now checks
test-mode bypass                                    that each reset acts from its port there.
``mce_upsample.sv:366``, bank bit of the prefetched The next frame's row 1 was fetched again at
row 1 inverted                                      the start of frame, which only costs cycles.
                                                    The workload now fails if ``in_ready`` drops
                                                    between back-to-back good frames.
=================================================== ============================================

After the fixes (commit after d6b57c1, twelve runs)
---------------------------------------------------

::

    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 215 s

With the nearly grey groups added to the random run, a scratch copy of the RTL
carrying the hue mutant fails that run at seeds 1 to 3, and the mutant no
longer survives the CI draw (28 of 30 caught). Three survivors remain, all
listed here rather than hidden:

- ``mce_sram_64x28.sv:14`` and ``mce_sram_2048x39.sv:14``: the chip enable
  stuck at 1 outside test mode. The macro then reads every cycle, and the
  design uses read data only in the cycle after a read that it asked for, so
  no output changes. This is the idle-pin case that signoff sets aside by
  rule when its analysis finishes, which it did not on this design.
- ``mce_upsample.sv:794`` (control draw): a clock gate's enable stuck at 1,
  which costs power and changes no output.

Three classes (``NUM_CLASSES`` = 3)
-----------------------------------

With the class count in the package at 3, the same groups were run again::

    signoff run signoff/mce.toml --only lock,design,bench,coverage,mutants --out build/verif/mutants3 -j 4

Everything passed, with three survivors::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 280 s
            note: survivor 13 (all): rtl/mce_sram_64x28.sv:14: 'ce & ~test_mode' stuck at 1, in the logic of u_lane1.g_table[1].u_table.rdata
            note: survivor 18 (all): rtl/mce_sram_2048x39.sv:14: u_filter.u_frame_b.ce stuck at 1 in 'ce & ~test_mode', in the logic of u_filter.u_frame_b.rdata
            note: survivor 97 (control): rtl/mce_upsample.sv:794: u_upsample.u_gate_record.enable stuck at 1
    figures: bench_pixels_per_kcycle=2000

A fourth mutant (a clock gate's test pin stuck at 0) was set aside by rule
and redrawn. Survivor 13 is not the idle-pin case of the earlier draws: the
whole chip enable of lane 1's class 1 table is stuck high, so the macro stays
on in test mode too.

Table writes in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification states that ``test_mode`` holds every memory's chip enable
low (Getxo-MCE interface, Test), so a table write made in test mode must not
land. The test-mode run now checks this. It programs a small grid (48 beats
by 24 lines, 6 x 4 blocks) and its tables, enters test mode, and writes every
entry of every class with other words, which the model never sees. After test
mode it streams three frames against the model. The second and third frames
have valid states, so the table words of both lanes reach ``out_data``.

A scratch copy of the RTL with the mutant on lane 1's class 1 table alone
fails the run at the first beat of the second frame::

    [13245.876 ns] MISMATCH in frames after test mode: output beat 1152 (frame 1 line 0 beat 0): expected aaa1d75eaf89890 sof 1 eol 0, got a8de675eaf89890 sof 1 eol 0
    BENCH FAIL

The unchanged RTL passes. The run takes 16 us of simulated time (0.16 s). The
bench already has the twelve runs that signoff allows, so the check went into
the existing ``test=testmode`` run and the list of runs in design.json is
unchanged. In the run repeated with ``--out build/verif/mutants3_test``, the
mutant is caught by ``test=testmode``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 268 s
            note: survivor 18 (all): rtl/mce_sram_2048x39.sv:14: u_filter.u_frame_b.ce stuck at 1 in 'ce & ~test_mode', in the logic of u_filter.u_frame_b.rdata
            note: survivor 97 (control): rtl/mce_upsample.sv:794: u_upsample.u_gate_record.enable stuck at 1
    figures: bench_pixels_per_kcycle=2000

================================ ================= =========================
Figure                           First run         With test-mode writes
================================ ================= =========================
Bench runs passed                12 of 12          12 of 12
Lines covered                    99.52 %           99.52 %
Branches covered                 98.55 %           98.55 %
Mutants caught, all draw         28 of 30 (93 %)   29 of 30 (97 %)
Mutants caught, control draw     19 of 20 (95 %)   19 of 20 (95 %)
``bench_pixels_per_kcycle``      2000              2000
``test=testmode`` simulated      1 us              16 us
================================ ================= =========================

Frame memory B chip enable (survivor 18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here only the ``ce`` input is stuck, so the macro pin becomes ``~test_mode``.
Test mode still holds it low, and in normal operation frame memory B reads in
every cycle without an access. No port or register can see this, for two
reasons. First, the memory's write enable is the filter write, which is also
part of its chip enable, so every extra cycle is a read and no word changes.
Second, the read data is taken only in the cycle after a read that was asked
for. The filter's history stage uses its word in a new state only for a valid
item with history, and that item issued the read. The upsampler's fill
register loads only on ``up_read_valid``, one cycle after a grant of that
memory. In any other cycle the macro's read data is undefined and is already
unused.

The specification says nothing about chip enables outside test mode, so no
test was added. This is the unused-read case that signoff sets aside by rule
when its analysis finishes, which it did not on this design. With a scratch
copy carrying the mutant, the ports of the twelve runs and of 112 more seeded
runs (seven tests, seeds 1 to 16) match the unchanged RTL cycle by cycle.

Start record clock gate (survivor 97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_gate_record`` clocks the upsampler's start record, the rows and line
buffers of the start window that the loader has just finished
(``start_bank_q``, ``start_top_q``, ``start_bottom_q`` and the two buffer
numbers). With its enable stuck high, the record copies the loader's own
registers one cycle late in every cycle, instead of once at ``load_finish``.
The loader's registers change only at ``load_start``, which clears
``start_valid_q``, and only ``load_finish`` sets it again. Whenever
``start_valid_q`` is high the two records therefore hold the same rows, and
every use that checks it (``start_match``, ``line_ok_q``, ``sof_ok``) sees no
change.

Two places read the record without that check:

- The terms that clear ``start_valid_q`` in the cycle of ``load_finish`` (a
  fetch into a recorded buffer, or a start of frame that needs other rows)
  compare against the previous record in the RTL, and against the finishing
  one in the mutant.
- A line start taken while ``start_valid_q`` is low copies the record into
  ``current_top_q``, ``current_bottom_q`` and ``current_alone_q``. The
  upsampler takes such a line only while it holds no valid states, so the
  weights are zero and the window data is discarded. The current buffers
  then steer only refill reads, buffer protection and the prefetch of rows 0
  and 1.

In the mutant both clear terms check the record of the load that finishes,
so a start window is kept only while its buffers still hold its rows, and
neither place can change the weights or ``out_data``. That ``in_ready`` never moves is not
shown, though, because a different fetch order could in
principle change the cycle in which the next start of frame finds rows 0 and
1. The specification gives no cycle count for that wait, so a test would
invent a requirement, and none was added.

A monitor in a scratch copy of the bench counted these reads over the twelve
runs. Of 1972 finished loads, none met a clear term that the mutant changes.
Of 6406 line starts, two took a record that differs (one in each resets run,
in the first frame after a pixel reset), and no port changed. The ports of
the twelve runs and of the same 112 seeded runs match the unchanged RTL cycle
by cycle. This survivor stays open, within the control draw's bar (19 of 20
caught, at least 70 % needed).

Not checked
~~~~~~~~~~~

Gate-level simulation was not run, so the longer test-mode run has not yet
been seen to pass on the synthesized and final netlists at 3 classes.
