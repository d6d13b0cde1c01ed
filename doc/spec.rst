Getxo-MCE block specification
=============================

Getxo-MCE is the memory-color enhancer of one ISP pipe. It sits between chroma
denoise and the tone mapper, and the SoC carries two copies, one per pipe. The
block takes a stream of 10-bit YCbCr 4:4:4 pixels, two per beat, gathers hue
histograms over a grid of blocks, scores each block against programmable sky,
foliage and skin templates, filters the scores over frames, and uses the
filtered weights of the previous frame to scale and rotate the chroma of every
pixel. Luma passes unchanged. Statistics of frame N give the weights used on
frame N+1.

The block is hardened as one flat level on ASAP7 with RVT and LVT cells only,
at an 850 MHz pixel clock (1.176 ns at SS, 0.63 V, 100 C). Ports and registers
are listed in the Getxo-MCE interface description. This document gives the
function, the arithmetic that the reference model and the RTL share bit for
bit, the behaviour at frame boundaries, errors and resets, and the floorplan
and clocking.

This is version 2.0 of the block (release 2.0): a new layout, all layers, of
release 1.5's function with every memory's clock gated by its chip enable
(Release 2.0: memory clock gates, below), a drop-in replacement for release
1.5 with the same ports, pins, outline and macro places, in which ID still
reads 0x4D43_0303. Release 1.5 is release 1.4's layout with ECO 2 made in
metal alone (ECO 2: unmapped offsets, below), which answers an aligned word
transfer to an unmapped offset with OKAY and 0 in place of ERROR and moves
the ID revision to 3. Release 1.4 is release 1.3's layout with spare cells
(Spare cells, below), which change no function, so its ID read 0x4D43_0203.
Release 1.3 is release 1.2's layout (RTL of commit db148af, flow of commit
acf15a2) with ECO 1, which adds STATUS.TABLE_REJECT and moves the ID revision
to 2, so that ID reads 0x4D43_0203 where release 1.2 read 0x4D43_0103, and
gives every signal port its own buffer at the pin. The block is not signed
off: it misses the die area goal (see Floorplan). Versions 1.5, 1.4, 1.3,
1.2, 1.1 (flow of commit 452e9bf) and 1.0 (flow of commit 980d5cd) are
superseded. The README lists the open items.
The RTL is frozen at commit db148af (three classes), and ECO 1, ECO 2 and
the memory clock gates are patches on it (eco/rtl.patch, eco/rtl2.patch,
then eco/rtl3.patch) that make applies to a copy. The 53% outline that
the floorplan script derives from the frozen netlist has a die area of
38,323.2 um2. The block is built on the larger outline that one upright frame
memory needs (46,200.4 um2, see Floorplan). After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, stated in
its commit and run record.

Pixel stream
------------

A beat carries two pixels on 60 bits. Each pixel is ``{Cr, Cb, Y}`` with Y in
bits 9:0, Cb in 19:10 and Cr in 29:20, and bits 29:0 of the beat carry the left
(earlier) pixel. ``in_sof`` marks the first beat of a frame and ``in_eol`` the
last beat of every line. The output stream has the same format, the same
flags and the same beats in the same order. Only Cb and Cr of a pixel change.

Both streams use valid/ready. A beat moves when valid and ready are both high
at a rising edge of ``pix_clk``. ``in_ready``, ``out_valid`` and ``out_data``
come straight from flops, and ``in_valid``, ``in_data`` and ``out_ready`` go
straight into flops, through a two-entry skid buffer at each edge. With the
source offering a beat every cycle and the sink always ready, the block passes
one beat per cycle (two pixels per cycle, 1.7 Gpixel/s) within a frame, with
the steps that the block size gives (see Weight upsampler for the cases in
which it holds the stream).

Frame geometry
--------------

Software programs the frame size and the block grid:

============== ===================================================== ==========
Setting        Meaning                                               Range
============== ===================================================== ==========
LINE_BEATS     beats per line (half the line width in pixels)        4 to 4095
FRAME_LINES    lines per frame                                       8 to 8191
COLS           block columns                                         1 to 64
ROWS           block rows                                            4 to 32
BLOCK_W        block width in groups of 8 pixels (4 beats)           1 to 255
BLOCK_H        block height in lines                                 2 to 255
H_STEP         horizontal interpolation step, 65536 / (8 BLOCK_W)    1 to 65535
V_STEP         vertical interpolation step, 65536 / BLOCK_H          1 to 65535
============== ===================================================== ==========

A grid is legal when ``COLS x BLOCK_W x 4 <= LINE_BEATS``,
``ROWS x BLOCK_H <= FRAME_LINES`` and the classifier can finish a block row
within the next one (see Block size limit below). The last block column takes
every group that remains in the line, and the last block row takes every line
that remains in the frame. For example a 3840 x 2160 frame (LINE_BEATS 1920)
on a 64 x 32 grid can use BLOCK_W 7 (56 pixels) and BLOCK_H 67, so that the
last column is 312 pixels wide and the last row 83 lines high. With a grid
outside these rules every pixel still passes in order and the block never
hangs, but the weights are not specified.

A frame is good when it has exactly FRAME_LINES lines of exactly LINE_BEATS
beats, with ``in_eol`` on the last beat of each line and nowhere else, and the
next beat after its last one is a start of frame. Any other frame is bad. A bad
frame still passes every pixel, in order, through the lanes, but its statistics
are discarded, the frame memories do not change roles, and the sticky status
bit BAD_FRAME is set. Whether a frame is good is known when the next start of
frame arrives.

Statistics front end
--------------------

Statistics are taken on the even lines of the frame (line 0, 2, 4 and so on).
Each line is cut into groups of 8 pixels (4 beats), starting at the line's
first beat. A group that the line does not complete is ignored. For each group
the front end sums the 8 Cb and the 8 Cr values and takes the means
``cb = sum_cb >> 3`` and ``cr = sum_cr >> 3``. It then forms the signed chroma
``u = cb - 512`` and ``v = cr - 512``, the hue bin ``bin = hue6(u, v) >> 2``
(16 bins) and the saturation weight::

    sat = max(|u|, |v|) + (min(|u|, |v|) >> 1)        (0 to 768)

Group ``g`` of line ``y`` belongs to block column ``min(g / BLOCK_W, COLS - 1)``
and block row ``min(y / BLOCK_H, ROWS - 1)`` (integer division). A sample is
produced every fourth cycle at most.

Hue index
~~~~~~~~~

The lanes and the statistics share one hue function of the signed chroma
``(u, v)``, which cuts the plane into 64 sectors of 5.625 degrees, counted
counterclockwise from the positive u axis. It uses no division or table:

1. Quadrant ``q``: 0 for u >= 0 and v >= 0, 1 for u < 0 and v >= 0, 2 for
   u < 0 and v < 0, 3 for u >= 0 and v < 0.
2. In quadrants 0 and 2, ``x = |u|`` and ``y = |v|``. In quadrants 1 and 3,
   ``x = |v|`` and ``y = |u|``.
3. Half ``h`` is 1 when ``y > x`` and 0 otherwise.
4. With the thresholds ``T = {25, 51, 78, 106, 137, 171, 210}`` (256 times the
   tangents of 5.625 to 39.375 degrees), the sector ``s`` is the number of
   thresholds with ``256 y >= T[k] x`` when h is 0, and 7 minus the number of
   thresholds with ``256 x >= T[k] y`` when h is 1.
5. ``hue6 = 16 q + 8 h + s``.

For example (u, v) = (100, 30) gives q 0 and h 0, and 256 x 30 = 7680 is at
least 25 x 100 and 51 x 100 but less than 78 x 100, so s is 2 and hue6 is 2
(the sector from 11.25 to 16.875 degrees, which holds the true angle of 16.7
degrees). The origin (0, 0) gives hue6 7.

Histogram accumulator
---------------------

Each block has 16 bins of 32 bits. Two sets of four single-port 256 x 32
memories hold them: one set accumulates the current block row while the
classifier reads and clears the other. Bin ``k`` of block column ``c`` is word
``4 c + (k >> 2)`` of bank ``k & 3``. A sample adds its saturation weight to
its bin, saturating at 2^32 - 1. The update is a read, an add and a write on
one bank in three cycles of the sample's four-cycle slot, and the path from
the memory's read data through the saturating add and the write-data select
(sum, or zero while clearing) is one cycle. Samples are at least four cycles
apart, so the next sample always reads the written value and no forwarding is
needed.

A block row is complete at the ``in_eol`` beat of its last line (for the last
row, the frame's last beat). The sets then swap: the classifier takes the
complete row, and the next row accumulates in the other set. If the classifier
has not yet released that set, the front end stalls and ``in_ready`` drops
until it has. With a legal grid this never happens.

Both sets start clear. After a pixel reset, and before a start of frame that
follows a bad frame, a sweep writes zero to every word of both sets (256
cycles, all eight banks together) while ``in_ready`` is low.

Block classifier
----------------

For each block of a complete row, in column order, the classifier reads and
clears the 16 bins (two cycles a word on each bank, so eight cycles a block and
``8 COLS`` cycles a row) and computes, for each class ``c``::

    N_c  = sum over k of TEMPLATE[c][k] x h[k]        (TEMPLATE 8 bits, 0 to 255)
    D    = max(sum over k of h[k], MIN_MASS)
    q_c  = min(255, floor(Nn_c / Dn))   with   s = max(0, bitlength(D) - 16),
           Dn = D >> s, Nn_c = N_c >> s, and q_c = 0 when D = 0

``q_c`` is the block's membership of class ``c`` in 1/255 steps. MIN_MASS
keeps nearly grey blocks, whose histograms hold little weight, from scoring
high. The scores of a block are then limited so that their sum is at most
255, in class order::

    r = 255
    for c = 0 .. NUM_CLASSES - 1:  p_c = min(q_c, r);  r = r - p_c

Software therefore puts the class that should win an overlap first. The
classifier and the filter load their own copy of the programming (templates,
MIN_MASS, COLS, FILTER_SHIFT and the grid) when they start the first block row
of a frame.

Temporal filter
---------------

The filter state of a block is ``WF = floor(39 / NUM_CLASSES)`` bits a class
(``STATE_BITS`` in the RTL, 13 with the built three classes), with 1.0 at
2^WF, kept in two 2048 x 39 frame memories (word ``64 row + column``, class
``c`` in bits ``[c WF +: WF]``, unused bits zero). The target of a class is
``t_c = p_c << (WF - 8)``, and with history the new state is::

    f'_c = f_c + ((t_c - f_c) >>> FILTER_SHIFT)        (arithmetic shift, floor)

Without history ``f'_c = t_c``. Each new state lies between the old state and
the target, so the sum over the classes stays at most ``255 x 2^(WF - 8)``,
below 1.0.

Each frame has a state memory, the one that holds the states its weights come
from. It is the same as the previous frame's when that frame was bad, and the
other memory when it was good. During frame N the upsampler reads the frame's
state memory, and the filter reads the history of each block from it and
writes the new state to the other memory. The classifier finishes the last
block row of frame N while frame N+1 already streams, so for a while the
filter still writes the memory that the upsampler of frame N+1 reads, but
only that last row, which the upsampler does not fetch until the filter has
written it (see Weight upsampler).

The filter uses history for frame N exactly when the states of frame N are
valid, as defined under Weight upsampler: the states in the frame's state
memory then belong to the same grid. After a pixel reset and after any change
of the grid (LINE_BEATS, FRAME_LINES, COLS, ROWS, BLOCK_W or BLOCK_H) they are
not valid.

Each frame memory has a fixed-priority arbiter: filter write first, then
filter read, then upsampler read. A request that loses waits. The filter reads
and writes different memories, and the upsampler reads a memory that the
filter writes only for rows that the filter finished earlier, so no read and
write ever meet on one word.

Weight upsampler
----------------

The upsampler turns the block states of the previous good frame into weights
for every pixel. A line-buffer word holds ``WL = floor(28 / NUM_CLASSES)`` bits
a class (``WEIGHT_BITS`` in the RTL, 9 with three classes),
``w = f >> (WF - WL)``, with 1.0 at 2^WL. Three 64 x 28 line buffers hold
two block rows in use and a third being fetched.

The position of line ``y`` and pixel ``x`` relative to the centre of block row
0 and column 0, in 1/65536 of a block, is::

    pv = y V_STEP + (V_STEP >> 1) - 32768
    ph = x H_STEP + (H_STEP >> 1) - 32768

From ``pv`` the upsampler takes the row ``r = pv >> 16`` and the fraction
``fv = (pv >> 8) & 255``. When ``pv < 0`` it uses row 0 alone (r 0, fv 0), and
when ``r >= ROWS - 1`` row ROWS-1 alone (fv 0). The column ``c`` and fraction
``fh`` follow from ``ph`` and COLS in the same way. Then, per class::

    wv[c] = w[r][c] + (((w[r+1][c] - w[r][c]) x fv) >>> 8)
    wp    = wv[c] + (((wv[c+1] - wv[c]) x fh) >>> 8)

where an index past the last row or column is clamped to it. The weights of a
pixel therefore never add up to more than 1.0. Positions count from the start
of frame beat and from each line's first beat, so a bad frame is weighted by
where its pixels fall. A line ends at its ``in_eol`` beat, and in a bad frame
the position counts on past beat LINE_BEATS - 1 until that beat.

The weights are zero (every pixel unchanged) while the upsampler holds no
valid states: after a pixel reset, and for the first frame after a change of
the grid. The states of frame N are valid when frame N-1 was good and had the
same grid, or when frame N-1 was bad, had the same grid and its states were
valid. The upsampler loads its own copy of the programming at each start of
frame that reaches it.

The upsampler fetches rows ahead. While it uses rows r and r+1 it fetches r+2
into the third buffer, and once it is on the last row alone it fetches rows 0
and 1 of the next frame from the memory that the filter is writing. It fetches
a row only once the filter has written it for the frame that the row serves.
The filter reports each block row that it finishes, and the upsampler counts
them for the memory that the filter writes during the frame, from row 0 at
each start of frame. The memory that a frame reads may still take the previous
frame's last row, and counts as complete once that row is written or the
statistics path is idle. A start of frame waits (``in_ready`` low) until rows
0 and 1 are in place. While it waits, every beat of the frame before it has
been taken, so once the statistics path is idle both memories count as
complete. This matters only for a grid outside the rules, where a frame can
hand over fewer rows than the next start of frame wants. With ROWS 16,
BLOCK_H 39 and FRAME_LINES 32, for example, block row 0 takes the whole frame
and row 1 is never written, and the start of frame goes on with whatever row
1 of the memory holds. The upsampler matches the rows and the start window of a
start of frame by that frame's own ROWS and COLS, and each line buffer
remembers the column count that it was fetched with, so no setting of an
earlier frame or of the reset state decides a fetch or a buffer's use.

In normal operation (V_STEP at most 65536 / BLOCK_H, lines of LINE_BEATS
beats and at least 4 block rows) the rows are written long before they are
needed, so these waits never hold the stream within a frame. A larger V_STEP,
or a bad frame with short lines right after a good frame, can bring a line to a
row before the filter has written it. The line's first beat then waits
(``upsample_ready`` low, and ``in_ready`` low once the input buffer is full)
until the row is written, which takes at most the classifier's time for the
previous frame's last block row (8 COLS cycles and about 70 more).

A beat takes up to three block columns from a window that normally moves by
one column at a beat. With H_STEP above 10922 the window's refill (three
cycles a column) cannot follow every beat, and with H_STEP above 32768 a beat
can land two block columns past the one before it. The window then moves an
extra column before that beat, and the beat waits a few cycles. Both happen
only on the first COLS - 1 block columns of a line, because positions stop at
the last column.

Pixel lanes
-----------

Lane 0 processes the left pixel of each beat and lane 1 the right one. Each
lane has one 64 x 28 table per class, indexed by ``hue6`` of the pixel's own
``(u, v) = (Cb - 512, Cr - 512)``. A table word holds two signed 14-bit
coefficients ``a`` (bits 27:14) and ``b`` (bits 13:0), ``(a, b) = gain x
(cos, sin)`` with 1.0 at 4096, so the neutral entry is ``(4096, 0)``. With the
pixel's weights ``w_c``::

    wn = max(0, 2^WL - sum of w_c)
    A  = sum of w_c a_c + wn x 4096          B = sum of w_c b_c
    A' = (A + 2^(WL-1)) >>> WL                B' = (B + 2^(WL-1)) >>> WL
    Cb' = clamp(512 + ((A' u - B' v + 2048) >>> 12), 0, 1023)
    Cr' = clamp(512 + ((B' u + A' v + 2048) >>> 12), 0, 1023)

The sum of the weights never exceeds 1.0, as shown above, so ``wn`` is never
clamped in practice and A' and B' stay within 14 bits. With every weight zero
a pixel leaves unchanged.

Both lanes hold identical tables, and one bus write updates both copies. A
frame is active in the lanes from the table read of its start of frame beat to
the table read of its last beat (the ``in_eol`` beat that ends line
FRAME_LINES - 1 of the lanes' own count). A table access while a frame is
active ends with ERROR, leaves the table as it was and sets the sticky
STATUS.TABLE_REJECT, so that software that ignores bus errors can still see
that an access was dropped. Software clears the bit by writing 1 to it, a bus
reset clears it, and a pixel reset alone keeps it, as for BAD_FRAME. Outside that window an access
takes the table port for one cycle, during which the pixel pipeline holds. An
access that meets the table read of a start of frame beat goes first, and the
beat's word is then read again, so the pipeline holds for two cycles.

Programming and the update bit
------------------------------

The programming registers (controls and templates) are clocked by ``pix_clk``
and reset by the bus reset. Software writes a group of them and then writes 1
to CTRL.UPDATE. The next start of frame copies the whole programming into a
committed copy and clears the bit when it leaves the input buffer for the units
(``sof_take``), so the settings apply from that frame on. That can be long
after the port took the beat, because a start of frame can wait at the head of
the input buffer, for example during the hold after a bad frame (Starts of
frame and the hold, below) or while ``out_ready`` holds the pipeline. A start
of frame that a pixel reset drops before it leaves the buffer commits nothing
and leaves CTRL.UPDATE set. A write to any programming register while the bit
is set clears it, so that a group is never committed half written: the settings
in use stay until the next write of CTRL.UPDATE. Writing 0 to CTRL.UPDATE has
no effect. The committed copy has no reset and changes only at a commit. A bus
reset sets the pending bit, so the defaults are committed at the next start of
frame, unless software writes a programming register first. After power-up,
software that writes any programming register must therefore write CTRL.UPDATE
before the first start of frame. A pixel reset alone leaves the committed copy
as it was, so the block resumes with the settings that software last committed.

The front end and the upsampler take their own copy of the settings when
they accept a start of frame, and the lanes when that beat reaches their
table stage. The classifier and filter take theirs when they start the
frame's first block row, and the column count comes with each row from the
front end. The committed copy changes only at a start of frame, so a unit
never mixes the settings of two frames, even while the classifier finishes
the previous frame's last row under the new frame.

A frame is checked against the settings committed at its own start of frame.
It is bad from the first beat that breaks a rule (an ``in_eol`` at the wrong
beat, a missing ``in_eol`` at beat LINE_BEATS - 1, or any beat after the last
line), or, when it has too few lines, once the next start of frame reaches
the head of the input buffer. BAD_FRAME is set once for each bad frame, at its
first break. A frame with a wrong ``in_eol`` that also ends short, for
example, is not flagged again at the next start of frame. Beats that
arrive after a pixel reset and before the first start of frame belong to no
frame: they pass unchanged and give no statistics. A frame cut off by a pixel
reset is never judged. BAD_FRAME is cleared by a bus reset, not by a pixel
reset.

Starts of frame and the hold
----------------------------

A start of frame is accepted only when the block is ready for it. After a
good frame it waits only for the upsampler's rows 0 and 1, which are normally
in place. After a bad frame (including one cut short by an early start of
frame, and the first frame after a pixel reset), ``in_ready`` stays low until
the classifier has finished, both histogram sets are cleared, and the
upsampler has fetched rows 0 and 1 again from the memory that it keeps using.
The new frame then starts clean.

Resets
------

``pix_rst_n`` is asynchronous at the port and enters the pixel domain through a
two-flop synchronizer. ``hresetn`` is deasserted synchronously to ``hclk`` as
AHB-Lite requires, resets the bus side directly, and reaches the pixel domain
through its own two-flop synchronizer. ``test_mode`` bypasses both
synchronizers. Every flop has a synchronous reset or none, and every clock
gate is enabled during its bank's reset.

Pixel reset alone
    It takes effect at the third rising edge of ``pix_clk``, counting the
    edge that first samples ``pix_rst_n`` low (two edges after that one).
    From that edge ``in_ready`` and ``out_valid`` are low. Beats accepted
    before it are dropped. The pipeline, the skid buffers, the frame
    position, the history and the upsampler's valid states are cleared, and
    a sweep clears both histogram sets after the reset ends, with
    ``in_ready`` low (about 260 cycles). The programming, CTRL.UPDATE, the
    committed copy, the tables and the frame memories keep their contents.
    The bus side sees the pixel reset through a synchronizer in ``hclk``:
    while it sees it, an access in flight to the pixel domain and every new
    one to it ends with ERROR, while ID and the unmapped offsets are answered
    as usual. A write in flight when the pixel reset asserts may or may not
    have landed.
Bus reset alone
    The bus side is reset at the first ``hclk`` edge with ``hresetn`` low, and
    the first transfer after ``hresetn`` rises is served. Held address, data
    and direction flops have no reset and load only while the handshake with
    the pixel domain is idle, so a table write in flight lands as issued or
    not at all. In the pixel domain the programming returns to its defaults
    and CTRL.UPDATE is set, so the defaults take effect from the next start
    of frame. The stream carries on without a break.
Minimum lengths
    Each reset must be held low for at least 4 ``hclk`` cycles (10 ns, 9
    ``pix_clk`` cycles). That covers both synchronizers and the bus side's view
    of the pixel reset.

Block size limit
----------------

The classifier needs ``8 COLS`` cycles a block row to read and clear the
bins, plus at most 64 cycles of scoring and filter latency. A block row lasts
at least ``BLOCK_H x LINE_BEATS`` cycles, so a legal grid has::

    BLOCK_H x LINE_BEATS >= 8 COLS + 64

At full width (64 columns of 8 pixels, LINE_BEATS 256) the smallest block is
therefore 8 x 3 pixels. With fewer rows than 4 the prefetch of rows 0 and 1
for the next frame would read rows that the filter has not written, so ROWS
is at least 4.

Clocks, scan and clock gating
-----------------------------

``pix_clk`` (1.176 ns) and ``hclk`` (2.5 ns, the AHB-Lite fabric) are
asynchronous, and both run at 10 ns in scan shift. The bridge is the only data
crossing: a bus access to a pixel-domain address is held in ``hclk`` flops, a
request level crosses through a two-flop synchronizer, the pixel side performs
the access and returns an acknowledge level, and the read data is held in
pixel-domain flops until the acknowledge is seen. The pixel side acts only on a
request level that it has seen low since its own reset.

Only the rated periods are supported: ``pix_clk`` at 1.176 ns and ``hclk``
at 2.5 ns in function, and both at 10 ns in scan shift. The crossing timing
and the minimum reset lengths are derived for these periods, and with
``pix_clk`` slower than ``hclk`` a new request could already be high when the
pixel side leaves its reset, which would then never take it. A pipe whose
pixel clock is slower needs those derivations redone.

Every register bank with an enable is clocked through a clock gate (the
kit's ICG, with its test enable on ``scan_en``), and from release 2.0 so is
every memory, enabled by its chip enable. The flow swaps every flop for
an SDFH scan flop after the floorplan and stitches eight chains by placement:
chain 0 holds the ``hclk`` domain, chains 1 to 7 the pixel domain, balanced
within one flop. No chain ends on a synchronizer's first stage. ``test_mode``
bypasses the reset synchronizers and holds every macro's chip enable low.

Class count
-----------

The number of classes is a parameter (``NUM_CLASSES``, 2 to 4) that sets the
memory and multiplier sizes but not the throughput. The block is built with
three classes, for the sky, foliage and skin templates, and holds 19 macros:
two 2048 x 39 frame memories, eight 256 x 32 histogram banks, three 64 x 28
line buffers and three 64 x 28 tables in each lane. The synthesized netlist
has 58,256 cells. Trial synthesis of the whole RTL at each value (Trial
synthesis and the class count, in runs/) gave 57,961, 60,849 and 68,176
cells for 2, 3 and 4 classes. The class count no longer trades against
area, because the frame memory length sets the outline (see Floorplan) and
the logic does not.

Floorplan
---------

The frame memories set the outline. The kit's fakeram7_2048x39 is 20.33 x
166.6 um, and its 92 pins are 24 nm squares of M4, a horizontal layer, along
its long west edge. Upright, every pin is reached along M4 from the west.
Turned 90 degrees, as in the first layout, a pin can only be left across
M4's direction, and every such escape breaks either the router's 72 nm
spacing to the memory's obstruction and rails or the kit deck's M4 width and
bend rules (Design review findings, I-1). Both frame memories therefore stand
upright, and the core must be at least one memory length high.

The die is a 3:2 rectangle, long side east-west, and the core margins keep
the same ratio, so the core is 3:2 too. The core grows in steps of 0.81 x
0.54 um (0.54 um is the least common multiple of the 0.27 um row and two
sites), and the margins are 4.32 um (16 rows) north and south and 6.48 um
east and west. The floorplan script reports the area of the synthesized
netlist, counting flops at their scan size because the flow swaps every
DFFHQNx1 (0.292 um2) for an SDFHx1 (0.365 um2), a factor of 1.25. For the
built netlist at three classes:

================================== ====================
Item                               Area
================================== ====================
Logic cells                        4,490.3 um2
Flops (8,461, at netlist size)     2,467.2 um2
Cells after the scan swap          7,574.3 um2
Macros (19)                        10,372.9 um2
Taps and endcaps (estimate)        234.3 um2
================================== ====================

The script then takes the smallest core on the step grid that holds one
memory length after rounding, and reports beside it the outline that a
starting utilization of 53% would give:

================================== ====================== ======================
Item                               Built outline          53% outline
================================== ====================== ======================
Core                               250.290 x 166.860 um   226.800 x 151.200 um
Margins, east-west and north-south 6.48 and 4.32 um       6.48 and 4.32 um
Die                                263.250 x 175.500 um   239.760 x 159.840 um
Die area                           46,200.4 um2           38,323.2 um2
Starting utilization               43.5%                  53%
================================== ====================== ======================

The 53% outline is lower than one frame memory (151.200 against 166.6 um),
so it cannot hold the memories that this specification fixes, and the block
is built on the larger outline. This leaves two listed misses: the 53%
starting utilization, which the project's utilization check
(``make utilization``) keeps as its bar and fails, and the die-area goal of
38,700 um2. Nothing is added to fill the spare area.

Both frame memories stand in R0 against the east core edge, side by side,
with their pins facing west. Along that edge the read data lies at the south
end, the write data in the middle, and the address, controls and clock at
the north end. Memory A is the outer one, flush with the east core edge.
Between A and B a 5.4 um channel carries A's pin escapes (an M4 stub from
each pin, a via stack, and M6 westward over B). The channel is a placement
blockage, so no cell lies east of B. B's pins face the core directly.

Macro origins are placed on a 2.16 um step in y from the die origin, the
least common multiple of the 0.27 um row and the 48 nm M4 pitch, so that in
R0 every frame memory pin lies on an M4 track. Mirroring the frame memories
about the x axis (MX) would bring their clock pins south, nearer the clock
port, but it is not used. Mirrored, every pin lands 28 nm past a multiple of
the M4 pitch while the tracks lie 12 nm past one, so all 92 pins are 16 nm
off the tracks for any origin on that step. The floorplan rule is therefore
that every macro pin lies on its layer's tracks, not only that each origin
is on a grid. The project's floorplan check (``make check-floorplan``) tests
every pin of every macro against the tracks of its layer. Its self-test
mirrors memory A about the x axis and must report pins off the M4 tracks.

The nine 64 x 28 memories stand in one column in R0, pins west, about 30 um
west of memory B's halo. From the south they are the upsampler's three line
buffers, lane 1's three tables and lane 0's three tables, on a 15.12 um
pitch that starts 12.96 um above the core's south edge. The strip between
this column and memory B holds the filter, the upsampler's frame memory side
and the output registers. The line buffers thus sit near B's read data at
the south end.

The eight histogram banks stand upright on the south edge in the west half,
as four face-to-face pairs. The west bank of each pair is mirrored about the
y axis (MY), which moves no pin off its track, so that both pin edges face
the channel the pair shares. The statistics front end lies near the input
pins, the classifier between the histograms and the filter, and the bus
side in the northwest under the AHB-Lite pins.

Every macro has a halo of 2.16 um. Each memory input pin should find about
five hold buffers in front of its pin edge, which at 70% density needs 1.91
um along the 64 x 28's crowded 6 um edge (36 inputs), rounded up to whole
rows. Rows run to within one row of each macro, so the halo keeps placed
logic out but leaves room for repair buffers, and every row end gets a tap.

Pins are placed by interface: the input stream on the west edge and the
output stream on the east edge, both in the middle third, ``pix_clk`` and
``pix_rst_n`` at the southwest corner, the AHB-Lite ports on the north edge
over the west half, and the scan ports on the south edge, where each chain
has its own slice from west to east. Signal pins use M4 on the east and west
edges and M5 on the north and south edges. The output stream reaches its
pins over the frame memories on M5 to M7, which the memories leave free
because they block only M1 to M4.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps
at 10.8 um, and M8 and M9 straps (1.6 um wide, 21.6 um pitch) that carry
power only. M6 and M8 are both horizontal, so the M7 straps are what join
them. The M9 straps are the block's VDD and VSS pins. Every macro stands
upright with horizontal M4 rails, so one macro grid joins those rails to
the M5 straps that cross them. The static drop limit is 2% per rail at the
workload's power, with 0.5 mW per 64 x 28, 1.2 mW per 256 x 32 and 3 mW per
2048 x 39 memory.

Clock tree
----------

``pix_clk`` enters at the southwest corner and feeds a tree that is designed
above the clock gates rather than left to the tool's clustering. Its taps
are balanced by construction, and every flop is the same number of stages
from the port. ``hclk`` serves only the bus side in the northwest and gets
the tool's own tree. The insertion limit is 350 ps, and the skew limit is
80 ps between any two sinks, macros included, at SS, TT and FF. Every flop
clock pin must see a slew of at most 60 ps at TT.

The ``pix_clk`` tree uses LVT cells throughout:

* A BUFx24 at the port drives a trunk of about 186 um on M6 and M7 to the
  root, a second BUFx24 at the centre of the flops west of the memory wall.
* Three buffered H levels follow, with 4 BUFx16f, 16 BUFx12f and 64 BUFx12
  tap buffers. The taps form an 8 x 8 grid over the flop area, one for each
  region of about 25 x 21 um.
* At every tap, each clock gate gets a clone of its own (ICGx4) for at most
  20 of its flops in that region. Ungated flops hang on BUFx4 leaf buffers
  at the tap. With 24 flops a clone, several clones were too slow at their
  flops' clock pins even at the strongest gate, ICGx5. A gate with fewer
  than six flops in a region joins its flops to its clone at a neighbouring
  tap, because a clone that light runs 8 to 12 ps ahead of its neighbours.
* A tap buffer drives at most eight clones and leaf buffers. A tap with
  more gets further buffers at the same level, fed from the same H arm, and
  each buffer is placed with its drivers, halfway between the tap and their
  flops. With one buffer for up to 34 drivers, the extracted tap net spread
  the clones' clock inputs by up to 20 ps at FF, and shift steps between
  gated words lost that much hold (Gate clones at one tap, in runs/).
* Every macro clock pin has its own BUFx4 leaf buffer in front of the pin,
  fed from its nearest tap. The frame memories take the northeast tap, and
  their clock pins lie up to about 40 um east of it.
* After placement of the tree, a balancing pass (flow/clock_balance.tcl)
  resizes the tap buffers, the buffers of one tap together and alike, then
  the clones and leaf buffers, to bring the
  middle of each group's sink arrivals toward the median at SS, and rejects
  any size that would put a sink's clock slew over 68 ps at SS on either
  edge, on the placement estimate.
* The placement estimate misjudges the leaf nets: on the second full pass,
  the extracted slew at TT ran 0.48 to 1.03 times that estimate at SS, pin
  by pin, and 8 pins ended at 61.3 ps. On global route wires the estimate at
  SS tracks extraction: the same pins read 0.46 to 0.82 times it at TT. So
  the clock leaf stage (flow/clock_leaves.tcl) routes the block globally
  once, and steps up in drive every clone or leaf buffer whose flop clock
  pins read over 68 ps at SS there, which keeps them under 56 ps at TT.

Every net above the taps (the trunk, the root's net and the nets of the
first two H levels, 22 nets) uses 0.12 um wires on M5 and 0.16 um wires on
M6 and M7, which cuts their resistance about fivefold. The width table of those layers
allows 0.032 um, then 0.16 um, then 0.288 um and up, so a double width of
0.064 um is not legal. The tap and leaf nets keep the minimum width with
double spacing on M5 to M7.

The insertion budget at SS below is derived from the figures that the first
tree measured: 32 ps for the port buffer, 95 ps for a minimum-width trunk
of this length, 34 ps for each buffered level, 36 ps for the ICGx4 and 0.8
ps per um of leaf wire. The trunk is budgeted at 40 ps. A fifth of the
resistance alone would bring it to about 19 ps, and the rest covers the
higher capacitance of the wider wire. Even the full 95 ps would leave 33 ps
of margin for a flop. The BUFx4 leaf buffers are budgeted at the gate's 36
ps, and the wire from a tap to a frame memory's leaf buffer at the leaf-wire
rate.

=============================== ==================================== ======== ===============
Stage                           Basis                                Flop     Frame memory
=============================== ==================================== ======== ===============
Port buffer (BUFx24)            measured                             32 ps    32 ps
Trunk, 186 um at 0.16 um        95 ps at minimum width, a fifth of R 40 ps    40 ps
Root buffer (BUFx24)            one buffered level                   34 ps    34 ps
First H level (BUFx16f)         one buffered level                   34 ps    34 ps
Second H level (BUFx12f)        one buffered level                   34 ps    34 ps
Third H level, taps (BUFx12)    one buffered level                   34 ps    34 ps
Tap to leaf buffer              0.8 ps/um, 40 um for a frame memory  0 ps     32 ps
Gate clone or leaf buffer       ICGx4 measured                       36 ps    36 ps
Leaf wire                       0.8 ps/um, at most 23 um             18 ps    0 ps
Total                                                                262 ps   276 ps
Margin to 350 ps                                                     88 ps    74 ps
=============================== ==================================== ======== ===============

Above the taps the paths match, so the skew comes from below them. From the
wires alone the budget spreads 32 ps, from a flop beside its gate (244 ps)
to a frame memory clock pin (276 ps). The rest of the skew comes from the
difference between an ICGx4 and a BUFx4 and between their loads, which the
budget does not split.

A trial tree on the placed database confirms or refutes this budget before
layout work goes on, and its run record in runs/ gives the measured figures
stage by stage. If a designed tree still misses at SS, the run record shows
where the time goes, sink by sink, and the next attempt changes the
structure, not a tool setting. The project's clock report
(``make clock-report``) reads insertion and skew at every sink, macros
included, at SS, TT and FF, after the tree and on the final layout.

Timing budget
-------------

The pixel period is 1176 ps, less 35 ps of setup uncertainty and a 5% derate
on every cell and net (10% on the memories, which have only a typical view).
A memory's read data arrives about 240 ps after the clock and is captured
after at most one stage of logic, except on the bin update path. Multipliers
are split over two stages. At placement, with scan flops, clock gates,
derates and uncertainty in, the worst setup slack at SS must be within 5% of
the period (59 ps) before layout work goes on.

Spare cells
-----------

A fix found after tape-out should cost metal masks alone, so from release 1.4
the layout carries spare cells in every part of the standard-cell area. They
sit unused, with their inputs tied and their outputs open, until a change
wires them in.

The mix follows from the fixes that this block is likely to need late:

* a few gates on a register's next state or on a read multiplexer, as in
  ECO 1, which took one NOR3, four NAND and NOR gates of three or four
  inputs, an OR4, four NOR2 and an AO21. With spare NAND2, NOR2, AOI21,
  OAI21 and inverters, any such function is built in two or three levels,
  and a wider gate comes from two clusters;
* a new register with scan, which needs a scan flop (SDFHx1, the only flop of
  the design) joined to a clock leaf and stitched into a chain;
* a buffer or an inverter pair for a slew or timing fix on a long net, for
  which the cluster has a BUFx2, a BUFx4f and two inverters;
* a comparison or parity term, for which the cluster has an XNOR2;
* a changed constant, such as the ID revision, which needs a spare TIEHI or
  TIELO whose output is open.

One cluster therefore holds 14 spares and the tie that holds their inputs:

=============== ===== ===========================================
Cell            Count Use
=============== ===== ===========================================
INVx1           2     polarity, inverter pair
NAND2xp5        2     next-state and read logic
NOR2xp33        2     next-state and read logic
AOI21xp5        1     hold or load term of a register
OAI21xp5        1     hold or load term of a register
XNOR2xp5        1     comparison, parity
BUFx2           1     short net repair
BUFx4f          1     long net or high fanout repair
SDFHx1          1     new register with scan
TIEHIx1         1     new constant 1
TIELOx1         1     new constant 0
TIELOx1 (tie)   1     holds every spare input of the cluster
=============== ===== ===========================================

The cells are RVT like the rest of the logic, and a cluster takes 4.75 um of
row and 1.28 um2.

How far a spare may be from the register that it serves follows from a wire
that must still meet the pixel period at SS. A fix in a register's next state
adds about twice the distance ``d`` in wire, from the logic to the spare and
back. The placement estimate is 0.173 fF/um, and a NAND2xp5 at SS slows by
9.6 ps/fF (rise, 8.7 fall), so each micrometre of ``d`` costs about 3.3 ps
when gates of that size drive both legs. Holding the wire's share to 5% of
the 1176 ps period (59 ps), as the placement budget does for the worst path,
gives ``d`` of 17.7 um. The rule is therefore 18 um of Manhattan distance
from every register, in the ``pix_clk`` and the ``hclk`` regions alike, to
the nearest spare of each kind. The gate's own delay (20 to 60 ps at SS) comes
on top, so a next-state fix needs a path with about 100 ps of slack. On
release 1.4, 94.7% of the registers' next-state inputs have that much at SS
(``make spares-register-slack``). A path with less needs a timing fix first,
for which the buffers and inverters are meant.

The clusters are placed by a rule over the placed rows. The core is cut into
tiles of 52 rows (14.04 um) square. A tile that holds a register, or at least
100 logic cells, gets one cluster at the centroid of its registers (of its
cells where it has no register), so clusters are as dense as the registers
and the lanes' arithmetic. Any other tile on a grid of twice that pitch gets
one at its centre, where the centre lies outside the memories and their
halos, for buffers on nets that cross empty areas. The cells are legalized
into the white space around the anchor with every other cell locked. On
release 1.3 the rule gives 140 clusters, 1,960 spares and 140 ties, 2.95% of
the placed cells and 2.04% of the standard-cell area (180 of 8,807 um2).
Tiles of 60 rows gave 119 clusters, whose farthest register was 18.7 um from
the nearest spare of a kind after legalization. With 52 rows the farthest is
15.1 um.

Every spare is dont_touch in the database, as are the tie nets, so no later
repair, hold fix or timing ECO sizes, buffers, removes or uses them. No spare
is a clock sink or on a scan chain. The project's spare check
(``make check-spares``) finds every listed spare placed, tied to its own
cluster's tie at every input, open at its output, off every clock net and
chain, and dont_touch, and reports the farthest register from the nearest
spare of each kind.

A metal-only change connects spares as follows:

* a spare gate: its inputs are cut from the cluster's tie net and wired to
  the new signals, and its output to the pin it must drive, after that pin is
  cut from its old net;
* a spare flop: CLK goes to the leaf net of a register beside it (a leaf of
  the same clock and gating), SE to the chain's scan enable, SI to the scan
  input of a chain register and that register's SI to the spare's QN, so the
  chain grows by one flop (QN only, as for every chain flop); D is the new
  next state;
* a new constant: the spare TIEHI or TIELO drives the pin, which is cut from
  its old net; a 0 can also come from the cluster's tie net.

The database's cells, fill included, stay where they are, so only the
touched nets are routed again. The metal-only trial on a copy of release 1.4
is recorded in the run records.

A stage that uses spares writes them to ``reports/5_spares_used.rpt`` in its
build folder, one line per used spare with its name, master, function (one
word) and every pin with the net that it must be on, for example::

    # spare master function pin=net ...
    spares_c136_inv_0 INVx1_ASAP7_75t_R constant_one A=spares_c136_tie_lo Y=eco2_constant_one

The spare check reads that list from ``SPARES_USED`` (``make
check-spares-used``). A used spare must then have exactly the listed pins
connected, on the listed nets, and be placed with its master as the spares
stage listed it. It need not be dont_touch, and it may be on a clock or a
chain where the list puts it there. An input left on the cluster's tie net
where the list gives a logic net is a miss. Every free spare is judged as in
release 1.4, and every tie net must still be dont_touch. The reach rule is
judged on the free spares alone, and a used spare flop counts as a register.
A list with no spare, an unparsed line, or a name or master that the spares
stage did not list stops the check with an error.

ECO 2: unmapped offsets
-----------------------

Up to release 1.4 an aligned word transfer to an unmapped offset got the
two-cycle ERROR. Software that dumps the block's 4 KB window, or sweeps it,
then takes a bus fault on every gap. From release 1.5 such a transfer is
answered like ID: OKAY after one wait state, read data 0, no change, and no
crossing into the pixel domain, so it is answered the same way during a pixel
reset and never sets STATUS.TABLE_REJECT. A transfer that is not an aligned
word still gets ERROR at any offset. The ID revision goes to 3, so ID reads
0x4D43_0303. The Getxo-MCE interface description gives the bus behaviour and
the offsets.

The change is the second RTL patch (eco/rtl2.patch), applied after ECO 1's.
In the bus slave, the address decode sends every aligned word that is not a
pixel-domain offset to ID_WAIT, and ID_WAIT loads the ID word only when bits
11:2 of the kept address are all ones, and 0 otherwise. ID_WAIT is entered
only for an aligned word, so bits 1:0 need no compare. The patch changes the
next state of the state register, ``hresp_q`` and ``hrdata_q`` only, and no
clock gate enable. That is what lets it go into release 1.4 in metal alone.

The stage (flow/eco2.tcl) works on release 1.4's routed database. It finds
the logic by query (the ID_WAIT flop from the read data gates, the error,
accept and START terms from ID_WAIT's next state) and stops where a cell is
not of the expected kind. The logic difference on that netlist is:

* error: the OAI211 loses its ``mapped`` input (``pixel | is_id``), which
  takes a constant 1 from a spare inverter left on its tie net;
* ID_WAIT's next state takes ``not_pixel`` in place of ``is_id``, and
  START's takes ``pixel`` (a spare inverter on ``not_pixel``) in place of
  ``~is_id``. Both are existing pins moved to other nets;
* ``id_hit``, the AND of the kept address bits 11:2, from five NAND2, two
  NOR2, a NAND2 and a NOR2 on the address inverters;
* a read mask ``~hresetn | (ID_WAIT & ~id_hit)`` from a spare OAI21, which
  replaces ``~hresetn`` at the AOI21 of each of the 10 read data bits that
  are 1 in the old ID word;
* read data bit 8, which is 1 in the new ID word, gets the same AOI21
  function from a spare, and its old NOR2 is left without a load.

That is 13 spares (6 NAND2, 3 NOR2, 2 INVx1, an OAI21 and an AOI21). Each
is the free spare of its kind nearest to what it connects, but a cluster
gives up its last spare of a kind only where no cluster has two left. The
first mapping took both NAND2 of the three clusters nearest the bus slave,
and left ``bridge_addr[0]`` 31.9 um from a free NAND2, over the 18 um reach.
The stage lifts dont_touch only on the
spares that it uses and, around each cut, on the tie net that it cuts. It
connects no spare tie, and every tie of the logic keeps its loads. Only the
nets whose pins changed lose their wires and are routed again, by an
incremental global route and a detailed route, followed by the wide clock
wire pass of ECO 1. The fill stays, and fill, extraction and the GDS follow
as for the earlier layouts. The stage writes the mapping and the list of used
spares (reports/5_eco2_mapping.rpt, reports/5_spares_used.rpt), which the
spare check and the hand-off list of spares read.

The equivalence reference is release 1.4's reference with the next-state
cones of the changed registers taken from a synthesis of the patched RTL,
built as for ECO 1. A whole new synthesis as reference left five registers
of ``u_lane1.s6_a`` undecided in ECO 1.

Release 2.0: memory clock gates
-------------------------------

Release 2.0 is a new layout, all layers, of release 1.5's function. It is a
drop-in replacement for release 1.5: the same ports, pin positions and pin
order, the same outline and the same 19 macros in the same places, and ID
still reads 0x4D43_0303. What changes is that every memory's clock runs only
in the cycles in which the memory is accessed.

Each fakeram7 view charges 1.345 pJ at every edge of its clock pin, with or
without an access. With 19 memories at 850 MHz that is 19 x 2 x 1.345 pJ x
850 MHz = 43.4 mW, over half of release 1.5's 79.2 mW in the workload. The
stated memory power (20.1 mW, added per instance) and the memories' leakage
(2.45 mW) do not depend on the clock, and the clock tree, registers and logic
share about 13 mW. Most memories are idle most of the time: a histogram bank
is enabled in about 9% of the cycles of the workload, a line buffer about 8%
and a frame memory about 3%, while the lane tables are read on every beat. The
clock pin power of the memories then falls from 43.4 mW to about 16 mW, and
the block to about 52 mW, against the release's goal of 55.0 mW. On the
third layout of release 2.0 the memory clock pins took 13.7 mW and the
block 49.3 mW; the measured duties and the power before and after are in the
run record (Power recovery, in runs/).

Each memory wrapper (``mce_sram_256x32``, ``mce_sram_2048x39``,
``mce_sram_64x28``) clocks its macro through its own ``mce_clock_gate``, on
the kit's ICG, enabled by the macro's chip enable ``ce & ~test_mode`` and with
its test enable on ``scan_en``, as every other gate. The macro's clock pin is
the gate's only load, except that frame memory A's gate drives its pin
through one buffer (below). The change is the third RTL patch (eco/rtl3.patch),
applied after ECO 2's to a copy of ``rtl/``. It also takes ``scan_en`` into
``mce_filter``, which had none.

The function does not change, because every read of every memory is used only
in the cycle after its own read, and a cycle without an access has no use for
the read data. Note that the memory model makes the read data unknown after an
idle edge, while a gated memory keeps it, so "an idle memory keeps its read
data" holds only with the gate and nothing relies on it. The lanes keep their
own copy of the table words for a stall (``kept_word``), because a table
access between frames can change the read data while the frame's last beats
are held at ``out_ready`` low. The extra testbench of release 2.0 lands such
an access during a held beat.

In scan shift ``scan_en`` opens every memory gate while ``test_mode`` holds
every chip enable low, so the memories take no access, as before. In capture
(``test_mode`` high, ``scan_en`` low) the gates stay closed. The enable of each
gate comes from flops through a few gates and must meet the ICG's setup at SS,
like the enables of the register banks.

A memory clock pin is 25 fF, where an ICGx4 or ICGx5 gives 67 to 80 ps of slew
at SS. The clock tree therefore gives each memory gate a clone of its own at
the leaf level of its tap, the same depth as every other gated group, and
places it in front of the memory's clock pin, as it placed the memory buffers
before. Frame memory A has no row beside its pin, so its gate stands west of
frame memory B, where the first row is, about 30 um of wire from the pin.
Behind the kit's strongest gate that wire is too slow for the 60 ps limit at
TT, so a memory gate whose pin is more than 20 um away drives a BUFx12f beside
it, which drives the wire on the wide rule. The buffer adds
about 19 ps to that memory's clock at SS. The gate ladder reaches the kit's
strongest gates (ICGx6p67DC and ICGx8DC). The leaf slew pass includes the
memory clock pins, the balancing pass runs after it, and no clock cell is
downsized after the balancing, because the balancing is what keeps the clone
spread at the fast corner small. The register gates' ladder ends at ICGx5,
whose clock pin loads the tap nets least. A register gate that is still over
the leaf bound there after the balancing steps on into the DC gates
(ICGx5p33DC to ICGx8DC).

The rest of release 2.0's flow is release 1.5's, with these changes, each in
a stage script of its own under flow/r2/ (release 1.2's scripts stay as they
are, and make signoff-r15 rebuilds releases 1.2 to 1.5 against committed DEF
checksums):

* every signal port gets a buffer of its own at its pin in the flow, as ECO 1
  did on release 1.2's layout, and its port net is set dont_touch. An output
  whose driver is not a buffer gets a BUFx2 at the pin, because every output
  register ends in an inverter (SDFHx1 has only QN);
* the chains are stitched at placement, as before, and after the clock tree a
  reorder pass changes the order of the flops inside each chain by clock leaf
  and placement, so that a shift step's two flops hang on the same leaf or
  gate clone wherever the chain allows. Each chain keeps its flops, its ports,
  its ends and its length;
* an input that meets anything but a buffer at its pin, an inverter included,
  gets a buffer there first;
* no step swaps Vt or downsizes a cell. The routed database is judged on its
  extraction. On every path under 25 ps of setup there, each logic cell in
  turn takes the next drive of its own function and Vt where that helps its
  endpoint and not the worst slack, endpoints under 15 ps of hold get a hold
  buffer, the nets on any marker that the route left are routed again (the
  east cell at an M1 marker first moves two sites east), and any miss left
  stops the flow;
* the spare clusters (same mix, tiles of 52 rows, 18 um reach) are a stage of
  the base flow on the routed database;
* after each incremental route (the fix stage and the spare stage) every routed
  net is judged against the wide clock wires, because the router can move
  wires of nets that the stage never named, and the nets of a conflict are
  routed again together.

Release 2.0 also carries two RTL patches for the weight upsampler
(eco/rtl4.patch and then eco/rtl5.patch), applied after the memory clock
gates, that make it follow the Weight upsampler section over the whole range
of the steps, for bad frames and for grids outside the rules. They change
four things, all inside the pixel domain:

* the filter reports each block row that it finishes (``row_written`` with the
  memory and the row, from the classifier's last-block flag), the statistics
  front end reports when its whole path is idle (``path_idle``), and the
  upsampler fetches a row only once it is written;
* a start of frame is matched by its own ROWS and COLS, and each line buffer's
  tag and the start window carry the column count they were loaded with, so a
  start of frame keeps only rows 0 and 1 of its own memory with its own column
  count;
* the column window makes an extra move without a beat when a beat lands two
  block columns past the one before it (H_STEP above 32768), and the second
  beat of a line takes the column that its position gives;
* while a start of frame waits, an idle statistics path marks both memories
  complete (eco/rtl5.patch), so no wait of the upsampler depends on a row that
  the filter will never write for that frame.

The patches add no port, programming register or setting. The extra testbench
of release 2.0 for the upsampler drives the cases that they cover (the second
frame after a pixel reset, a large V_STEP, a short-line bad frame after a good
one, H_STEP above 32768, and grids outside the rules followed by a legal one),
checked against the reference model.

Implementation
--------------

The RTL has one module per unit. Every unit in the pixel domain takes
``pix_clk``, the synchronized pixel reset ``rst_n`` (active low, synchronous),
``scan_en`` for its clock gates, and ``test_mode`` where it holds memories.

============== ================= ==========================================================
Instance       Module            Work
============== ================= ==========================================================
u_skid_in      mce_skid          two-entry input buffer, ``in_ready`` from a flop
u_stats        mce_stats         frame position and checks, groups, hue bin and saturation,
                                 the start-of-frame hold, each frame's state memory and
                                 validity
u_hist         mce_hist          two sets of four 256 x 32 banks, bin update, read-and-clear
                                 sequencer, sweep
u_classify     mce_classify      template products, division, score limit
u_filter       mce_filter        recursive filter, two 2048 x 39 frame memories and their
                                 arbiters
u_upsample     mce_upsample      row fetch, three 64 x 28 line buffers, interpolation
u_lane0/1      mce_lane          hue index, class tables, blend, chroma rotation
u_skid_out     mce_skid          two-entry output buffer
u_ahb          mce_ahb           AHB-Lite slave in ``hclk``, ID register, unmapped
                                 offsets, error responses
u_bridge       mce_bridge        four-phase request/acknowledge crossing
u_regs         mce_regs          programming registers, update bit, committed copy, status,
                                 table access
============== ================= ==========================================================

The pixel path (upsampler and lanes) is one pipeline that stalls as a whole.
Its stages load on ``pipe_advance``, which is the output buffer's registered
ready, low for the one cycle of a table access. A beat leaves the input buffer
(``beat_take``) when the statistics front end and the upsampler are both ready
for it and ``pipe_advance`` is high. Each unit's ready may depend on whether
the waiting beat is a start of frame, which is how the start-of-frame hold
works. The statistics path after the front end runs at its own pace, and its
only way to slow the stream is the front end's ready.

Unit boundaries (pixel domain):

================== ================= ==================================================================
Signal             From, to          Meaning
================== ================= ==================================================================
in_beat[61:0]      skid to units     ``{eol, sof, data[59:0]}`` of the waiting beat, with its valid
beat_take          top               the waiting beat moves this cycle
stats_ready        u_stats           the front end can take the waiting beat
upsample_ready     u_upsample        the upsampler can take the waiting beat (rows 0 and 1 in place
                                     for a start of frame)
pipe_advance       top               output buffer ready and no table access this cycle
sof_take           top               ``beat_take`` of a start of frame beat; commits the update group
cfg_next           u_regs            the settings that a start of frame taken now will use
cfg                u_regs            the committed copy
next_bank          u_stats           state memory (0 A, 1 B) of a frame that starts now
next_valid         u_stats           its states are valid
frame_valid        u_stats           the streaming frame's states are valid (STATUS.STATES_VALID)
bad_frame          u_stats           one-cycle pulse when a frame is found bad (sets BAD_FRAME)
up_read_*          u_upsample to     read request (``req``, ``bank``, ``addr[10:0]``), combinational
                   u_filter          ``grant``, and ``valid`` with ``data[38:0]`` one cycle after it
row_written_*      u_filter to       a block row is written: pulse, ``bank``, ``row[4:0]`` (release 2.0)
                   u_upsample
path_idle          u_stats to        statistics path idle: no handover, classification or filter write
                   u_upsample        in flight (release 2.0)
up_valid, up_beat  u_upsample to     the beat and, for its two pixels, the weights
up_weights0/1      lanes             ``[NUM_CLASSES x WEIGHT_BITS]`` (class c in bits ``[c WL +: WL]``)
table_*            u_regs to lanes   table request pulse with ``write``, ``class``, ``entry``,
                                     ``wdata``; lanes answer with ``ack``, ``error``, ``rdata``
table_hold         lanes             the lanes use the table port this cycle (from a flop)
frame_active       u_lane0           STATUS.FRAME_ACTIVE
reg_*              u_bridge to       one register access (``req`` pulse, ``write``, ``addr``, ``wdata``)
                   u_regs            and its answer (``ack`` pulse, ``error``, ``rdata``)
================== ================= ==================================================================

The weights that the upsampler gives a beat belong to that beat, so the lanes
apply them without lookup by position. The lanes count lines themselves only
for their active window.
