Design review findings
======================

The plan was reviewed against the requirements before design work started,
by reviewers with no part in it, and again later from the plan and the
requirements alone. Each finding below gives the failing case that was shown,
its severity, what was done about it, and the bench run or flow run that
covers it. Bench runs are named by their plusargs (``+test=NAME``) and run by
``signoff run signoff/mce.toml --only bench``.

First review
------------

===== ======== ============================================ ============================================= =====================================
ID    Severity Failing case                                 Fix or reason                                 Covered by
===== ======== ============================================ ============================================= =====================================
DR-1  serious  A gated bank with a synchronous reset keeps  Every clock gate's enable includes its        ``test=resets`` (each reset alone in
               its old values when the reset comes while    bank's reset.                                 mid-traffic, ``out_ready`` low across
               its enable is low (programming after a bus                                                 it); the four-state simulation of
               reset, stale beats after a pixel reset).                                                   ``make signoff``
DR-2  serious  A pixel reset right after the acknowledge of  The pixel reset is synchronized into hclk,   ``test=resets``, ``test=minreset``
               a read can hang the bus side or return half-  where it ends the access with ERROR. The     (pixel reset in each cycle of a bridge
               cleared data with OKAY.                       pixel side acts only on a request seen low   read and write)
                                                             since its reset. Read data hold flops have
                                                             no reset.
DR-3  serious  A write in the first hclk cycle after          The hclk flops take ``hresetn`` directly.     ``test=resets`` (write and read back
               ``hresetn`` rises is lost behind a reset                                                   in the first cycle after the reset)
               synchronizer.
DR-4  serious  New templates and grid between two frames     Each unit keeps its own copy, loaded at its   ``test=grid`` (templates, filter shift
               reach the classifier while it still scores    own frame boundary.                           and grid changed between back-to-back
               the previous frame's last row.                                                             frames)
DR-5  serious  A start of frame inside a 12-word update      The update bit: the group is committed at a   ``test=race`` (update group straddling
               runs half old and half new.                   start of frame only while the bit is set.    a start of frame in each cycle)
DR-6  serious  An early start of frame adds onto uncleared   ``in_ready`` is held until the classifier is  ``test=malformed`` (early start of
               counts or collides with the classifier's      done, both sets are swept and rows 0 and 1    frame, short and long lines, each
               clear.                                        are fetched again.                            followed by a checked good frame)
DR-7  serious  With 8 x 2 blocks a 64-block row is read and  Two cycles a word are counted, and the        ``test=grid`` (smallest legal block at
               cleared in 512 cycles and the classifier      specification derives the smallest block      full width)
               overruns.                                     from 8 COLS + 64 cycles.
DR-8  serious  A trunk from the corner plus a tree balanced  One balanced tree over every ``pix_clk``      Insertion and skew script after the
               from the middle breaks the 80 ps skew and     sink with clock wires on M5 and above.        clock tree and on the final layout
               350 ps insertion limits.                                                                   (not yet run, see the README)
DR-9  minor    With 1 to 3 block rows the prefetch reads     At least 4 block rows.                        ``test=grid`` (4 block rows,
               rows the filter has not written.                                                           back-to-back frames)
DR-10 minor    Three states that sum to 1.0 round to 513/512 The weight sum saturates at one and the       ``test=grid`` (every class at full
               and wrap the neutral remainder.               neutral remainder is clamped at zero.         weight)
DR-11 minor    4K and 8K frames do not divide into a full    Statistics on even lines, and the last block  ``test=grid`` (partial last block row
               grid of even-height, 8-pixel-wide blocks.     row and column take what remains.             and column)
DR-12 minor    A table access during back-to-back frames     Table accesses while a frame is active end    ``test=bus`` (table access during a
               waits forever or steals a pixel's read.       with ERROR.                                   frame and after its last beat)
DR-13 minor    A 3:2 core with equal margins is not a 3:2    The die is 3:2 and the margins keep the       Floorplan check in CI
               die.                                          ratio.                                        (``scripts/check_floorplan.tcl``)
DR-14 minor    Eight chains cannot all be within one flop    Chain 0 is the short hclk chain, chains 1 to  Scan check in CI; scan shift
               when the hclk domain has under 100 flops.     7 are balanced.                               simulation (not yet run)
DR-15 minor    ``in_ready`` stays high until the reset has   The reset window is defined in clock edges,   ``test=resets`` (``in_ready`` at each
               passed the synchronizer.                      with ``in_ready`` low for all of it.          edge around ``pix_rst_n``)
===== ======== ============================================ ============================================= =====================================

Two points of the first review were not taken. Choosing the class count by
the nearest cell count was read as logic added to reach a size, but the
requirements accept 2 to 4 classes once trial synthesis gives the area, so
the rule stands. The missing scan twin of the reset synchronizers assumed
flops with an asynchronous reset, which the design does not use.

Second review
-------------

===== ======== ============================================ ============================================= =====================================
ID    Severity Failing case                                 Fix or reason                                 Covered by
===== ======== ============================================ ============================================= =====================================
R2-1  serious  After a pixel reset alone, the units' reset   The committed copy has no reset and the       ``test=resets`` (pixel reset after a
               copies run on defaults while the registers    units reload from it at each frame            committed update)
               read back the committed values.               boundary.
R2-2  serious  A bus reset during a table write clears the   Hold flops for address, data and direction    ``test=resets``, ``test=minreset``
               hold flops while the pixel side still uses    have no reset and load only while the         (bus reset in each cycle of a table
               them, so a wrong entry is written.            handshake is idle.                            write, every entry read back)
R2-3  serious  A pending update bit commits a half-written   A write to any programming register clears    ``test=bus``, ``test=race``
               second group at the next start of frame.      the pending bit.
R2-4  serious  After a bad frame that ends on time or late,  Any bad frame holds the next start of frame   ``test=malformed`` (bad frames of
               the prefetched rows of the discarded memory   and the rows are fetched again from the       every kind, each followed by a checked
               weight the next frame.                        memory in use.                                good frame)
R2-5  minor    Class weights that add up to more than one    The block scores are limited in class order   ``test=grid`` (every class at full
               amplify chroma where classes overlap.         so that their sum is at most 255, and the     weight); the reference model
                                                             filter and interpolation keep the limit.
===== ======== ============================================ ============================================= =====================================

Findings from implementation
----------------------------

These came from runs rather than from reading the plan. The first two change
the plan, and stay open until the plan is reviewed again.

===== ======== ============================================ ============================================= =====================================
ID    Severity Failing case                                 Fix or reason                                 Covered by
===== ======== ============================================ ============================================= =====================================
I-1   serious  The rotated 2048 x 39 frame memories cannot  None yet. Upright memories need a core taller  Pin access on the rotated frame
               be routed: every way into a pin breaks the   than 166.6 um, which at 3:2 gives about 40%   memories (runs/); detailed routing
               router's spacing to the memory's             utilization instead of 53%. The plan must     (not reached)
               obstruction or the kit deck's M4 width rule. choose.
I-2   serious  pix_clk insertion is 468 ps at SS after the  The large gates are cloned beside their flop  Clock report at SS, TT and FF after
               tree (limit 350), because each pipeline gate groups, which brings it to about 388 ps.     the tree (runs/)
               drives about a thousand flops.               Still open.
I-3   serious  The raw ``hresetn`` port fed the pixel       ``hresetn`` is registered in hclk before its  signoff early run and crossings check
               domain's reset synchronizer, so its 1.375 ns synchronizer.
               input delay exceeded the 1.176 ns crossing
               bound.
I-4   minor    ``out_sof`` and ``out_eol`` were unknown      The output buffer's head entry is cleared     ``make fourstate``
               after reset, because the output buffer's     during reset.
               head entry had no reset.
===== ======== ============================================ ============================================= =====================================
