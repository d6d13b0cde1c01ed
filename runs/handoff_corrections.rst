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
README's table quotes it with the synthesized count.
