Getxo-MCE integration notes
===========================

The SoC instantiates ``mce`` twice, one per ISP pipe, between chroma denoise
and the tone mapper. Each copy is one hardened block with its own outline,
pins and power grid. This page lists what the SoC must provide and what it
gets. Ports and registers are in the Getxo-MCE interface description.

Clocks and resets
-----------------

============ ========= ===================================================================
Signal       Period    Notes
============ ========= ===================================================================
pix_clk      1.176 ns  enters at the southwest corner, where the ISP clock spine ends; the
                       block's tree is balanced to at most 350 ps insertion and 80 ps skew
hclk         2.5 ns    AHB-Lite fabric clock, asynchronous to pix_clk
============ ========= ===================================================================

Both clocks run at 10 ns in scan shift. ``pix_rst_n`` may be asserted and
released asynchronously. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite requires. Each must be held low for at least 4 ``hclk``
cycles.

Port timing
-----------

The block's budgets assume the pipe's convention for a stage boundary, with
every port timed from the mean clock arrival at its registers:

============================ ============= ==============
Ports                        Input delay   Output delay
============================ ============= ==============
in_*, out_ready              470 ps
out_*, in_ready                            530 ps
AHB-Lite, hresetn included   1.375 ns      1.375 ns
scan_in, scan_out (func)     235 ps        235 ps
every port (shift)           2.5 ns        2.5 ns
============================ ============= ==============

Inputs are assumed driven by a BUFx4_ASAP7_75t_R and outputs loaded with
10 fF. Every stream input goes straight into a flop and every stream output
comes straight from one, so the neighbouring stages can use the rest of the
cycle.

Pins and power
--------------

The input stream sits on the west edge, the output stream on the east edge,
the AHB-Lite ports on the north edge over the west end, and the test ports on
the south edge. Signals use M1 to M7, and the block's VDD and VSS pins are
M9 straps, so the SoC grid joins the block from M9. The static IR drop limit
of 2% per rail is shared between the SoC and the block, since the drops add.

Test
----

``test_mode`` high bypasses the reset synchronizers and holds every memory's
chip enable low. ``scan_en`` high with ``test_mode`` high shifts eight
chains: chain 0 holds the ``hclk`` domain, chains 1 to 7 the pixel domain.
The chains invert at every flop, because the scan flops have only an
inverted output.

Hand-off views
--------------

The hand-off is the GDS, the routed netlist, extracted parasitics, a LEF
abstract, Liberty timing models for each corner and the Vt report, built by
``make``. None of them exists yet, because the block is not routed (see the
README). Timing views must be written in a session of their own for each
corner, so that the fast view keeps the fast clock-to-output.
