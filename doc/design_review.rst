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

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-1
     - serious
     - A gated bank with a synchronous reset keeps its old values when the reset comes while its enable is low (programming after a bus reset, stale beats after a pixel reset).
     - Every clock gate's enable includes its bank's reset.
     - ``test=resets`` (each reset alone in mid-traffic, ``out_ready`` low across it); ``make fourstate`` in CI
   * - DR-2
     - serious
     - A pixel reset right after the acknowledge of a read can hang the bus side or return half-cleared data with OKAY.
     - The pixel reset is synchronized into hclk, where it ends the access with ERROR. The pixel side acts only on a request seen low since its reset. Read data hold flops have no reset.
     - ``test=resets``, ``test=minreset`` (pixel reset in each cycle of a bridge read and write)
   * - DR-3
     - serious
     - A write in the first hclk cycle after ``hresetn`` rises is lost behind a reset synchronizer.
     - The hclk flops take ``hresetn`` directly.
     - ``test=resets`` (write and read back in the first cycle after the reset)
   * - DR-4
     - serious
     - New templates and grid between two frames reach the classifier while it still scores the previous frame's last row.
     - Each unit keeps its own copy, loaded at its own frame boundary.
     - ``test=grid`` (templates, filter shift and grid changed between back-to-back frames)
   * - DR-5
     - serious
     - A start of frame inside a 12-word update runs half old and half new.
     - The update bit: the group is committed at a start of frame only while the bit is set.
     - ``test=race`` (update group straddling a start of frame in each cycle)
   * - DR-6
     - serious
     - An early start of frame adds onto uncleared counts or collides with the classifier's clear.
     - ``in_ready`` is held until the classifier is done, both sets are swept and rows 0 and 1 are fetched again.
     - ``test=malformed`` (early start of frame, short and long lines, each followed by a checked good frame)
   * - DR-7
     - serious
     - With 8 x 2 blocks a 64-block row is read and cleared in 512 cycles and the classifier overruns.
     - Two cycles a word are counted, and the specification derives the smallest block from 8 COLS + 64 cycles.
     - ``test=grid`` (smallest legal block at full width)
   * - DR-8
     - serious
     - A trunk from the corner plus a tree balanced from the middle breaks the 80 ps skew and 350 ps insertion limits.
     - One balanced tree over every ``pix_clk`` sink with clock wires on M5 and above.
     - Insertion and skew script after the clock tree and on the final layout (``make clock-report``: skew met, insertion 396 ps at SS, open)
   * - DR-9
     - minor
     - With 1 to 3 block rows the prefetch reads rows the filter has not written.
     - At least 4 block rows.
     - ``test=grid`` (4 block rows, back-to-back frames)
   * - DR-10
     - minor
     - Three states that sum to 1.0 round to 513/512 and wrap the neutral remainder.
     - The weight sum saturates at one and the neutral remainder is clamped at zero.
     - ``test=grid`` (every class at full weight)
   * - DR-11
     - minor
     - 4K and 8K frames do not divide into a full grid of even-height, 8-pixel-wide blocks.
     - Statistics on even lines, and the last block row and column take what remains.
     - ``test=grid`` (partial last block row and column)
   * - DR-12
     - minor
     - A table access during back-to-back frames waits forever or steals a pixel's read.
     - Table accesses while a frame is active end with ERROR.
     - ``test=bus`` (table access during a frame and after its last beat)
   * - DR-13
     - minor
     - A 3:2 core with equal margins is not a 3:2 die.
     - The die is 3:2 and the margins keep the ratio.
     - Floorplan check in CI (``scripts/check_floorplan.tcl``)
   * - DR-14
     - minor
     - Eight chains cannot all be within one flop when the hclk domain has under 100 flops.
     - Chain 0 is the short hclk chain, chains 1 to 7 are balanced.
     - Scan check in CI; ``make scan-sim`` on the placed netlist (105 hclk flops, then 1,058 or 1,059)
   * - DR-15
     - minor
     - ``in_ready`` stays high until the reset has passed the synchronizer.
     - The reset window is defined in clock edges, with ``in_ready`` low for all of it.
     - ``test=resets`` (``in_ready`` at each edge around ``pix_rst_n``)

Two points of the first review were not taken. Choosing the class count by
the nearest cell count was read as logic added to reach a size, but the
requirements accept 2 to 4 classes once trial synthesis gives the area, so
the rule stands. The missing scan twin of the reset synchronizers assumed
flops with an asynchronous reset, which the design does not use.

Second review
-------------

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R2-1
     - serious
     - After a pixel reset alone, the units' reset copies run on defaults while the registers read back the committed values.
     - The committed copy has no reset and the units reload from it at each frame boundary.
     - ``test=resets`` (pixel reset after a committed update)
   * - R2-2
     - serious
     - A bus reset during a table write clears the hold flops while the pixel side still uses them, so a wrong entry is written.
     - Hold flops for address, data and direction have no reset and load only while the handshake is idle.
     - ``test=resets``, ``test=minreset`` (bus reset in each cycle of a table write, every entry read back)
   * - R2-3
     - serious
     - A pending update bit commits a half-written second group at the next start of frame.
     - A write to any programming register clears the pending bit.
     - ``test=bus``, ``test=race``
   * - R2-4
     - serious
     - After a bad frame that ends on time or late, the prefetched rows of the discarded memory weight the next frame.
     - Any bad frame holds the next start of frame and the rows are fetched again from the memory in use.
     - ``test=malformed`` (bad frames of every kind, each followed by a checked good frame)
   * - R2-5
     - minor
     - Class weights that add up to more than one amplify chroma where classes overlap.
     - The block scores are limited in class order so that their sum is at most 255, and the filter and interpolation keep the limit.
     - ``test=grid`` (every class at full weight); the reference model

Findings from implementation
----------------------------

These came from runs rather than from reading the plan. The first two change
the plan, and stay open until the plan is reviewed again.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - I-1
     - serious
     - The rotated 2048 x 39 frame memories cannot be routed: every way into a pin breaks the router's spacing to the memory's obstruction or the kit deck's M4 width rule.
     - None yet. Upright memories need a core taller than 166.6 um, which at 3:2 gives about 40% utilization instead of 53%. The plan must choose.
     - Pin access on the rotated frame memories (runs/); detailed routing (not reached)
   * - I-2
     - serious
     - pix_clk insertion is 468 ps at SS after the tree (limit 350), because each pipeline gate drives about a thousand flops.
     - The large gates are cloned beside their flop groups, which brings it to about 388 ps.     t Still open.
     - Clock report at SS, TT and FF after he tree (runs/)
   * - I-3
     - serious
     - The raw ``hresetn`` port fed the pixel domain's reset synchronizer, so its 1.375 ns input delay exceeded the 1.176 ns crossing bound.
     - ``hresetn`` is registered in hclk before its synchronizer.
     - signoff early run and crossings check
   * - I-4
     - minor
     - ``out_sof`` and ``out_eol`` were unknown after reset, because the output buffer's head entry had no reset.
     - The output buffer's head entry is cleared during reset.
     - ``make fourstate``
