Placement at two classes
========================

The netlist of the trial synthesis at two classes went through floorplan,
scan swap and placement (``make place``, 4 threads, about 8 minutes for the
three stages). Timing is with ideal clocks and placement parasitics, the
functional SDC with ``scan_en`` freed so that the shift paths get hold
repair.

Two things had to change on the way. Repair first ran with the platform's
list of excluded cells, which bars every ``*xp*`` size, so it could neither
resize nor swap the Vt of the xp25 and xp5 cells that synthesis uses, and an
earlier netlist stayed 218 ps short. Repair now uses the synthesis list. One
tie cell also drove nine loads across the die with 580 ps of slew, so tie
cells are split to one per load before placement.

The worst setup path at SS::

    Startpoint: u_lane1.s6_b[1]_reg
    Endpoint:   u_lane1.s7_bv_low[20]_reg
    slack (VIOLATED)  -1.80

=============================== ================
Figure                          Value
=============================== ================
Setup WNS at SS, pix_clk        -1.80 ps
Setup WNS at SS, hclk           +640.74 ps
Setup WNS, bounded crossings    +971.51 ps
Hold WNS at SS, pix_clk / hclk  +13.88 / +22.08 ps
Hold WNS at FF, pix_clk / hclk  +5.09 / +6.80 ps
Slew, capacitance, fanout       no violators
Utilization                     52.8% after scan, 54.7% placed
Placed cells (signoff)          65,346
Vt mix                          0 SLVT, 98.3% RVT
Scan chains                     105 (hclk), 1,058 to 1,059 (pix_clk)
=============================== ================

The worst setup slack lies within the plan's 5% bar (59 ps), so layout work
goes on. The early sign-off run on this database passed lock, taps, sdc,
constrained and exceptions in both modes, and signoff's placement, macros
and grid checks passed.
