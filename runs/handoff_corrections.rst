Hand-off corrections of release 1.2
===================================

Three smaller corrections to what release 1.1 handed on, each with the run
that shows it.

Build folder of the sign-off configuration
------------------------------------------

signoff/mce.toml named ``build/mce/...`` for the synthesized netlist, the
database and the GDS. ``make ci BUILD=elsewhere`` therefore built its own
placed database in the other folder, but its last step (``ci-layout``)
judged the placed database under ``build/``, whatever that held. The
configuration now takes its paths from a variable, ``build``, which defaults
to ``build`` and which make sets from its own ``BUILD`` on every call of the
command (``-D build=$(BUILD)``).

It was shown once with two build folders, in a clean checkout of commit
4d8a56d: ``build/`` held the complete build of the 452e9bf clean run, placed
at 23:15, and ``make ci BUILD=<empty folder> THREADS=4`` ran in a second,
empty folder outside the checkout. It passed (exit 0, every step PASS:
bench 16 of 16, mutants 2 of 2, placement, constrained, exceptions, sdc,
grid and macros), and both sign-off steps that read a layout loaded the
second folder's database, as their own scripts show::

    ci-early/layout/export.tcl:   set ::so::odb "<second folder>/mce/4_place.odb"
    ci-layout/layout/export.tcl:  set ::so::odb "<second folder>/mce/4_place.odb"

The database under ``build/`` kept its date, so nothing wrote to it.

Layout picture
--------------

The README's picture drew only M3 to M7, with M2 left out because it covers
the cell area at that scale. scripts/routed_image.py now draws every routing
layer (M1 and M2 pale, under the rest), and ``make picture`` writes it from
the final DEF, so the clean run makes it. The final layout has no signal
wire on M1, M8 or M9 (sign-off's wire lengths per layer), so the picture
shows M2 to M7.

Size
----

The specification plans about 50,000 placed instances and 19 macros. The
README had no row for the size. ``make cell-report`` now counts the final
layout's placed cells by origin (fill, decap and taps left out), and the
README's table quotes it with the synthesized count. On release 1.2 (clean
run of commit acf15a2)::

    origin           cells  share
    synthesis        58175  84.4%
    clock_tree         654   0.9%
    hold              1967   2.9%
    port                27   0.0%
    repair            8099  11.7%
    repair_clone         7   0.0%
    tie                  9   0.0%
    placed           68938
    macros              19
    fill, decap, taps  127776

The sign-off command counts the same 68,938 placed cells and 58,237
synthesized ones; 62 of the synthesized cells are gone from the layout, 61
of them the clock gates that the tree replaces by clones. Release 1.1 had 69,177 placed cells (585 clock leaf drivers and
2,162 hold buffers, against 527 and 1,967 now). Of the repair buffers, 7,088
are kept by the timing-driven placer from its own design repair, on the
high-fanout nets that synthesis leaves unbuffered. Of the hold buffers'
2,068 cell loads, 1,579 are scan inputs, so they sit mostly on scan shift
steps.

=================================== ============== ==============
Figure                              Release 1.1    Release 1.2
=================================== ============== ==============
Synthesized cells                   58,237         58,237
Placed cells                        69,177         68,938
Hold buffers                        2,162          1,967
Clock tree cells                    678            654
Repair buffers                      8,119          8,099
=================================== ============== ==============
