Second full pass: clock slew, port buffers and the ECO stage
============================================================

The second pass took the misses of the first (First full pass to GDS) back
to the stages that cause them, and ran again from the placed database of
the frozen netlist (``make final THREADS=8``, flow at commit 980d5cd).

Changes
-------

- Clock tree. The balancing pass now runs on an estimate with pix_clk
  propagated, so the clock nets' wires are in it, and bounds the slew at the
  sinks at 78 ps at SS on both edges. It logged::

      clock_balance: taps 51 drivers, 51 resized, spread of their sink middles 59.8 ps before and 46.0 ps after, target 342.6 ps
      clock_balance: leaves 528 drivers, 441 resized, spread of their sink middles 59.9 ps before and 54.1 ps after, target 341.8 ps

- Port buffers and output drivers (flow/ports.tcl, ahead of the global
  route)::

      ports: 19 input ports buffered
      ports: 20 size steps on output drivers

  The same code inside the global route session made its parasitics
  estimate stop with ``[ERROR EST-0104] inconsistent parasitics state``, so
  it runs in a session of its own.

- ECO stage. Three trials of an ECO with incremental routing on the routed
  database of the first pass failed: the detailed router stopped with a
  segmentation fault (exit 139) once in the session of the repair and once
  in a fresh session on the written database, and a third run reported
  ``Completing 60% with 880085 violations`` in its first pass and was
  stopped. The stage now swaps cells between their RVT and LVT twins, which
  share footprint and pin shapes, so no wire moves. Extraction drops the
  router's patches from the database in memory, and a database written after
  it gave signoff's routing check 23,774 M2 minimum-area markers and
  thousands of corner-spacing markers. The stage therefore writes only its
  list of swaps, and flow/eco_apply.tcl applies the list to the routed
  database in a session without extraction.

Stages
------

================ =============================================================
Stage            Result
================ =============================================================
Clock tree       setup +3.59 ps at SS, hold +15.0 ps at FF (placement
                 estimate); clock report estimate 349.9 ps and 48.8 ps at SS
Global route     no overflow (M2 26%, M3 18%, M4 11%); setup -22.80 ps at SS
                 after repair
Detailed route   13,829, 1,317, 655, 6, then 0 markers; 1,510 s on eight
                 threads
ECO              ``eco: before, setup 43.97 ps, hold -0.33 ps, 0 slew and 0
                 capacitance violations``; 0 Vt swaps
Final            setup +43.97 ps at SS, hold -0.33 ps at FF (extracted)
================ =============================================================

Clock report on the final layout (extracted):

======= ============== ========== ============== ==========
Corner  First pass     First pass Second pass    Second pass
        insertion (ps) skew (ps)  insertion (ps) skew (ps)
======= ============== ========== ============== ==========
SS      294.3          56.7       290.5          52.0
TT      231.5          46.3       227.7          43.8
FF      197.7          42.3       193.4          40.6
======= ============== ========== ============== ==========

What is still open
------------------

The sign-off run on this layout is quoted in the README. Two of its misses
are small and were left for the next pass rather than fixed by hand:

- Clock pin slew at TT is 61.3 ps at 8 of 8,461 flop clock pins (87.1 ps at
  717 pins on the first pass). The 78 ps bound at SS is a little loose for
  the heaviest lane 1 leaves. A bound near 72 ps, or groups of at most 20
  flops, should clear it.
- One hold path misses by 0.33 ps at FF (Worst paths of the final layout,
  in runs/). The global route's hold margin of 10 ps on its estimate was not
  enough for this path on the extraction. A larger margin there, or a hold
  buffer that the incremental router can route, would clear it.
