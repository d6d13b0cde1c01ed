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
  which costs power and changes no output. A later scenario shows that it
  can move ``in_ready`` (see Test mode frames and gated clocks).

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
unused. The claim that no register sees it is corrected in Test mode frames
and gated clocks: data registers do take the other value, but never use it.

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
caught, at least 70 % needed). The conclusion that ``in_ready`` may never
move is superseded by Test mode frames and gated clocks, which shows a
scenario where it moves and catches the mutant at its gated clock.

Not checked
~~~~~~~~~~~

Gate-level simulation was not run, so the longer test-mode run has not yet
been seen to pass on the synthesized and final netlists at 3 classes.

Test mode frames and gated clocks
---------------------------------

This round took up the two survivors of the three-class draw again. The
frame memories now get a check across test mode in the bench, and the clock
gates get a project check of their own, because a gate's enable shows only
at its gated clock, which the sign-off bench may not reach.

Frame memories across test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` holds every macro's chip enable low (the specification,
section Clocks, scan and clock gating), so a frame memory must come out of
test mode with the words it had. The ``test=testmode`` run now ends with a
grid of 48 beats by 24 lines in 6 x 4 blocks of 2 groups by 5 lines. After
two frames, a frame starts in test mode and the source pauses after line 15,
the first line of the last block row. That line is odd, so it carries no
samples. Block row 2 was complete at the end of line 14, and the classifier
and filter need at most ``8 COLS + 64`` = 112 cycles for it (section Block
size limit), so we stay in test mode for line 15 and 248 more cycles, then
leave it and stream the rest of the frame. The filter writes of block rows 0
to 2 are lost, and row 3 is filtered as usual from samples taken after test
mode. The next frame takes its weights and history from that memory, so
rows 0 to 2 come from states written before test mode, and two such frames
are checked beat by beat. The same follows once more on the other memory.

The model learns of such a frame through a new action, drops its filter
writes for the rows that were filtered in test mode, and marks its chroma as
unknown, because its tables and line buffers were off. For that frame the
bench compares luma and flags only. The run now simulates 28 us instead of
16 us (0.30 s).

Scratch copies of the RTL, built with the bench as signoff builds it
(Verilator with ``--x-assign unique --x-initial unique``), gave:

=============================================== ==========================================
Copy                                            ``test=testmode``
=============================================== ==========================================
Unchanged RTL, seeds 1 to 6                     BENCH PASS
Chip enable not gated by ``test_mode`` in       fails at output beat 6912, the first beat
``mce_sram_2048x39`` (both frame memories)      after the first test-mode frame
Memory A only (``u_frame_a.test_mode`` tied 0)  fails at output beat 6912
Memory B only (``u_frame_b.test_mode`` tied 0)  fails at output beat 10368, the first beat
                                                after the second test-mode frame
Mutant 18 (``u_frame_b.ce`` tied 1)             BENCH PASS
Unchanged RTL, model without the lost rows      fails at output beat 6912
=============================================== ==========================================

The copy with both memories ungated reports::

    [21061.572 ns] MISMATCH in frame memories across test mode: output beat 6912 (frame 6 line 0 beat 0): expected 8f624b563a89dfe sof 1 eol 0, got 8fe24b563c89dfe sof 1 eol 0
    BENCH FAIL

The last row shows that the frames after test mode really depend on the
words from before it. Mutant 18 is not caught, and cannot be by any test in
test mode. Its macro pin is ``ce & ~test_mode`` with ``ce`` at 1, which is
``~test_mode``, so test mode still holds it low, exactly as in the RTL.

Survivor 18 outside test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Outside test mode the mutant drives memory B's chip enable high in every
cycle, and it differs from the RTL only in cycles where ``frame_ce[1]`` is
low, that is with no filter write, no filter read and no upsampler request
on B. The write enable is ``write_here[1]``, low in those cycles, so the
macro reads the word at ``frame_addr[1]`` and no word changes. The only pin
that differs is the read data, undefined in the RTL (the macro model
returns X) and the addressed word in the mutant. It reaches two places:

- ``stage2_word`` loads ``frame_rdata[stage1_bank]`` in every cycle, and
  from it ``stage3_state``, ``stage3_diff`` and ``write_word`` follow. The
  word enters a new state only when ``stage2_history`` is set, and a state
  reaches memory only through ``write_valid``. A valid item with history on
  bank B set ``read_here[1]`` in its first cycle, so in its next cycle the
  read data is the word it asked for in both designs. When a filter write
  takes that cycle instead, the write enable is high in both designs too.
  Items without history use their target, and invalid items write nothing.
- ``fill_word_q`` loads the quantized ``up_read_data`` on ``up_read_valid``
  and during reset. It reaches a line buffer only with ``fill_valid_q``,
  which loads from ``up_read_valid`` on the same edge, one cycle after a
  grant, and a grant on B sets ``frame_ce[1]``. Words loaded in reset are
  overwritten before ``fill_valid_q`` rises.

So the mutant changes data registers only in cycles where their contents
are not used, and it cannot change a port, a memory word, a control register
or a clock. No test can catch it, and it stays listed as a survivor. Port
traces of the twelve sign-off runs, the idle run below and 40 more seeded
runs (stalls, random, minreset, workload, resets, malformed, grid and
testmode) match the unchanged RTL cycle by cycle.

Gated clocks in quiet windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register bank with an enable is clocked through a clock gate (section
Clocks, scan and clock gating), so a bank's clock should stop while its unit
has no work. The project check ``make clock-activity`` builds the bench with
Verilator, binds a monitor to every ``mce_clock_gate`` and one to the ports
of ``mce`` (``tests/clock_activity/clock_activity.sv``), and runs the new
``test=idle`` sequence of the bench, which is not among the sign-off runs. A
quiet window opens once the ports have been quiet for 1000 ``pix_clk``
cycles: both resets high, no input beat offered, no output beat, no bus
transfer, ``hreadyout`` high and test mode off. The 1000 cycles cover the
longest work that the specification leaves after the last beat or reset:
the last block row's classification (at most ``8 COLS + 64`` = 576 cycles
at 64 columns, section Block size limit) and the sweep after a pixel reset
(about 260 cycles, section Resets). The idle sequence gives seven windows:
after reset, after three frames with gaps and stalls, after bus transfers
(registers, a table word and ID), after a cut frame, after a pixel reset,
after a bus reset and after frames on new settings. The check fails when
any gated clock outside the pixel pipeline has an edge in a window, and
also when a tool is missing, the build or the bench fails, no gate is
bound, no window opens or a monitor line cannot be read.

On the unchanged RTL::

    running u_lane0.u_gate_pipe: 7376 edges in quiet windows, the pipeline clock follows pipe_advance
    running u_lane1.u_gate_pipe: 7376 edges in quiet windows, the pipeline clock follows pipe_advance
    running u_upsample.u_gate_pipe: 7376 edges in quiet windows, the pipeline clock follows pipe_advance
    clock-activity: PASS, 65 gates bound, 7 windows of 7376 cycles, 3 pipeline gates running, 0 never toggled

On a copy with ``u_upsample.u_gate_record``'s enable tied high (mutant 97,
``make clock-activity-selftest``)::

    MISS u_upsample.u_gate_record: 7376 edges in quiet windows, first at 1191.876 ns
    clock-activity: FAIL, gated clocks outside the pipeline run in quiet windows: 1; 65 gates bound, 7 windows of 7376 cycles, 3 pipeline gates running, 0 never toggled

The 65 bound gates are the 64 clock gates of the synthesized netlist and
``u_lane1.u_gate_answer``, which synthesis removes because lane 1's table
read data is never used (a table read returns lane 0's word).

Three gates run in every quiet window, and this is a finding, not a miss of
the check. The pipeline gates of the upsampler and both lanes are enabled by
``pipe_advance``, the output buffer's registered ready, which is high
whenever that buffer has room, beat or not. The specification asks for
exactly this (section Implementation), so the pixel pipeline's clock runs
through every idle period, and the check cannot test these three enables.

Survivor 97 at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

The earlier reasoning left open whether ``in_ready`` can move. A scratch
monitor that keeps a shadow of the record with its gate on found a legal
grid where it does: 4 beats a line, 80 lines, one block column of one group
and four block rows of 18 lines (72 cycles a row, exactly ``8 COLS + 64``),
20 % gaps in the input, and frames cut by pixel resets. In a frame with
valid states a line start waits for its start window. In the cycle that the
window finishes, a fetch starts into buffer 1, which holds the previous
window. The RTL compares the victim against the record, which still names
the previous window, so it clears ``start_valid_q`` and loads the same
window again. The mutant's record already names the new window, so it keeps
it. The RTL takes that line start five cycles later (``in_ready`` differs from
the 5538th ``pix_clk`` cycle of the run on), and the output data stay the
same.

No bench check was added for this. The specification states the throughput
only for a source that offers a beat every cycle, and with such a source
these two clear terms never differed in any run. Here the mutant is also
the faster of the two, so no bound on the wait could fail it while the RTL
passes. The mutant stays listed as a sign-off survivor, and the clock
activity check catches it. The RTL's reload costs five cycles of
``in_ready`` at that line start, which the specification allows.

Results
~~~~~~~

Both runs used ``signoff run signoff/mce.toml --only
lock,design,bench,coverage,mutants -j 4``, before the change with ``--out
build/verif/tb13_before`` and after it with ``--out build/verif/tb13``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  mutants      2 of 2 items passed, 344 s
            note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 18 (all): rtl/mce_sram_2048x39.sv:14: u_filter.u_frame_b.ce stuck at 1 in 'ce & ~test_mode', in the logic of u_filter.u_frame_b.rdata
            note: survivor 97 (control): rtl/mce_upsample.sv:794: u_upsample.u_gate_record.enable stuck at 1
    figures: bench_pixels_per_kcycle=2000

================================ ==================== ====================
Figure                           Before               After
================================ ==================== ====================
Bench runs passed                12 of 12             12 of 12
Twelve runs, simulation time     8.6 s                8.5 s
Lines covered                    99.52 % (1235/1241)  99.68 % (1237/1241)
Branches covered                 98.55 % (409/415)    98.80 % (410/415)
Mutants caught, all draw         29 of 30 (97 %)      29 of 30 (97 %)
Mutants caught, control draw     19 of 20 (95 %)      19 of 20 (95 %)
``test=testmode`` simulated      16 us                28 us
``make clock-activity``          none                 PASS, mutant 97 FAIL
================================ ==================== ====================

The run before the change printed the same two survivors. The branch that
left the uncovered list is ``mce_classify.sv:223``
(``if (mass[i])``). The sign-off draw is unchanged, and both survivors stay
in it. Mutant 97 is now caught by the project check, and mutant 18 is left
with the reasoning above.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Gate-level simulation was not run, so the longer ``test=testmode`` run has
  not been seen on the synthesized or final netlist.
- ``make clock-activity`` is not yet part of ``make ci`` or of the own
  checks of ``make signoff``, and it uses the project's ICG model rather than
  the one signoff builds from Liberty. It runs one seed.
- The three pipeline gates run in every quiet window as specified, so a
  stuck enable there is not caught by the check.
- The test-mode frames exercise scan-free test mode only, with ``scan_en``
  low.

ECO 1 bench
-----------

eco/tb.patch adds the checks of STATUS.TABLE_REJECT and of the new ID to the
existing runs, so the bench still has twelve. The reference model keeps its
own copy of the bit and its own ID value (0x4D43_0200 + NUM_CLASSES), where
it had read the RTL's constant, so the ID check can now fail. Bus reads drive
all ones on ``hwdata``, which the slave must ignore, so that a bit that a
read clears would show.

- ``+test=bus``: STATUS after the 192 accepted table accesses and after the
  unmapped and bad-size errors (bit clear). During a frame: other errors
  leave it clear, a rejected write sets it, writing 0x8 clears it and keeps
  BAD_FRAME, a rejected read sets it, writes of 0x0, 0x1 and 0xFFFF_FFF7 to
  STATUS and writes to CTRL and FILTER leave it, a clear right after a
  rejection gives 0 and a rejection right after a clear gives 1. After the
  frame the rejected words are unchanged, and an accepted access leaves the
  bit clear. A table read during a pixel reset leaves it clear.
- ``+test=resets`` (both ``hclk`` phases): a pixel reset in mid-frame keeps
  it; table accesses during a pixel reset, and one in the first ``hclk``
  cycle after ``pix_rst_n`` rises, end with ERROR and leave it clear; a bus
  reset at each of cycles 0 to 11 of a rejected table read or write clears
  it, and no table word changes; the first STATUS read after a bus reset in
  mid-frame reads 0, and a rejection after it reads 1.

On the patched RTL (``signoff run signoff/mce.toml --only
lock,design,bench,coverage`` and ``--only mutants`` in a worktree with the
patch applied): bench 16 of 16, lines 99.679% (1,244 of 1,248), branches
98.807% (414 of 419), mutants 29 of 30 and 19 of 20, with the same two
survivors, 18 and 97. All twelve runs took 7.5 s together. No drawn mutant
fell in the new logic, so seven hand-made changes of the new flop were run
in scratch copies (reset by the pixel reset, set without ``table_error``,
clear at any address, clear on a read, clear from bit 0, no reset,
``write`` inverted), and the bench failed on each. On release 1.2's RTL the
patched bench fails at the ID (``read of ffc: expected 4d430203, got
4d430103``), and with only the ID patched, at the new bit (``read of 004:
expected 0000000d, got 00000007``).

Not checked from the ports: whether a table access cut off by a pixel reset
had been answered by the lanes, and the meeting of a rejection and its
clear in one cycle, which the bus cannot produce.
