Bench, coverage and mutants on the RTL
======================================

The testbench was written from the specification, and every run checks each
output beat against the reference model. The runs below were made with
``signoff run signoff/mce.toml --only lock,design,bench,coverage,mutants``.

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
