Pin access on the rotated frame memories
========================================

Detailed routing of the full block stopped in pin access on both frame
memories (``DRT-0073 No access point for u_filter.u_frame_a.u_ram/rd_out[0]``).
A small test block was built to find out why and whether any legal escape
exists: one fakeram7_2048x39 turned R90, as the floorplan places it, with 91
flops on its 92 signal pins, the project's tracks and the same technology
set-up. Escapes were drawn with odb on every pin and checked with the
router's own checker and with the kit's KLayout deck on a window along the
pin edge, counting markers as signoff does.

Cause
-----

The memory's abstract blocks M1 to M4 over its whole outline, and the
technology LEF has ``USEMINSPACING OBS OFF``, so the router treats that
obstruction as a 20 um wide shape. Signal M4 outside a pin (24 x 24 nm at the
memory's edge) must keep 72 nm from it (the M4 spacing table, ``WIDTH 0.025
0.072``), and the 96 nm VDD and VSS rails 24 nm behind the pins fall under the
same rule (35 of the 92 pins have a rail right in front). Upright, a wire
arrives along M4's own direction, 24 nm tall, and merges with the pin. Turned
90 degrees, anything that joins a pin must leave across M4's direction. The
router then wants the M4 at the memory's edge no wider than the pin, while
the KLayout deck wants M4 at least 44 nm wide across (M4.W.5) and without a
bend (M4.AUX.3). Any M4 shape that holds the pin and is 44 nm wide overlaps
the obstruction beside it, whatever the pin, the offset or the rotation.

Experiments
-----------

============================================================ ================= =====================
Candidate                                                    Router markers    KLayout markers
============================================================ ================= =====================
Router's own pin access, R90                                 DRT-0073          not reached
``-via_in_pin`` M4 and M5, or M4 with via access on M5       DRT-0073          not reached
R90 moved 24 nm in x or y; MXR90, R270, MYR90                DRT-0073          not reached
VIA45 centred on the pin                                     372               0
VIA45 just under the pin                                     679               184
24 nm M4 stub from the pin, VIA45 36 nm below                435               552
Own via (cut 24 x 24, M4 and M5 24 x 46, flush with the pin) 0                 184 (M4.W.5)
============================================================ ================= =====================

No candidate passes both checkers, so no script change was made. The last
row only shows what the router alone would accept. It needs a via that the
kit does not define, and the deck still rejects its M4 at every pin.

Consequence
-----------

The frame memories can only be routed upright, and upright they need a core
taller than 166.6 um. At 53% utilization and 3:2 the core is 223.6 x 149.0 um,
so the plan's floorplan cannot be closed with these memories. Standing them
upright makes the core about 258 x 172 um and the starting utilization about
40%, which the specification does not allow, and another memory shape changes
the architecture. The choice is left open, and the block stays unrouted until
it is made. The test block's scripts and logs are not part of the repository.
