Getxo-MCE interface
===================

This is what is seen at the ports and registers of ``mce``, with enough
detail to verify the block from outside. The function behind it is in the
Getxo-MCE block specification.

Ports
-----

================ ===== ====== ======================================================
Port             Dir   Width  Function
================ ===== ====== ======================================================
pix_clk          in    1      pixel clock, 1.176 ns
pix_rst_n        in    1      pixel reset, active low, asynchronous at the port
in_valid         in    1      input beat valid
in_ready         out   1      input beat accepted when valid and ready are high
in_data          in    60     two pixels ``{Cr, Cb, Y}``, left pixel in bits 29:0
in_sof           in    1      first beat of a frame
in_eol           in    1      last beat of a line
out_valid        out   1      output beat valid
out_ready        in    1      output beat taken when valid and ready are high
out_data         out   60     two pixels, same format
out_sof          out   1      first beat of a frame
out_eol          out   1      last beat of a line
hclk             in    1      AHB-Lite clock, 2.5 ns, asynchronous to ``pix_clk``
hresetn          in    1      bus reset, active low, deasserted synchronously to ``hclk``
hsel             in    1      slave select
haddr            in    12     byte address
htrans           in    2      transfer type (IDLE, BUSY, NONSEQ, SEQ)
hwrite           in    1      write transfer
hsize            in    3      transfer size, only word (2) is accepted
hwdata           in    32     write data
hready           in    1      previous transfer complete on the bus
hreadyout        out   1      this slave's transfer complete
hrdata           out   32     read data
hresp            out   1      ERROR when high
scan_en          in    1      scan shift enable
test_mode        in    1      test mode (bypasses reset synchronizers, macros off)
scan_in          in    8      scan chain inputs
scan_out         out   8      scan chain outputs
================ ===== ====== ======================================================

Every stream input goes straight into a flop and every stream output comes
straight from one. A reset holds ``in_ready`` and ``out_valid`` low, and the
AHB-Lite side keeps ``hreadyout`` high and ``hresp`` low during ``hresetn``.

Bus transfers
-------------

The slave accepts 32-bit word transfers (``hsize`` 2, ``haddr[1:0]`` 0).
IDLE and BUSY transfers complete with OKAY in zero wait states. Every other
transfer is answered with the two-cycle AHB-Lite ERROR response and changes
nothing when any of these holds:

* the size is not a word, or the address is not aligned, at any offset,
  mapped or not;
* the address is in the pixel domain (any mapped offset but ID) and the
  pixel domain is in reset, as seen in ``hclk``;
* the address is a table entry and a frame is active in the lanes (the
  decision is made in the pixel domain, see Tables below).

An aligned word transfer to the ID register or to an unmapped offset
completes with OKAY and one wait state: ``hreadyout`` is low in the cycle
after the address phase and high in the next, with the read data. Such a
transfer never crosses into the pixel domain, so it is answered the same way
while the pixel domain is in reset. A read of an unmapped offset returns 0
and a write to one changes nothing; neither sets STATUS.TABLE_REJECT. So
software can read or write the whole 4 KB window, for a register dump or a
sweep, without a bus fault. A transfer to any other mapped address crosses
into the pixel domain. At the rated clocks (``pix_clk`` 1.176 ns, ``hclk``
2.5 ns) it has 6 to 9 wait states, with ``hreadyout`` low, or up to 10 when
it is issued while the handshake of the previous one is still returning,
because it waits for that return first.

Release 1.5 made this change. Up to release 1.4, a word transfer to an
unmapped offset got the two-cycle ERROR response, as a bad size does.

Register map
------------

Registers are in the pixel domain unless marked. "Prog" registers are part of
the update group (see Update group below). Reset values apply at the bus
reset. Unused bits read 0 and are ignored on write.

====== ============= ====== ============ ============================================
Offset Name          Access Reset        Fields
====== ============= ====== ============ ============================================
0x000  CTRL          RW     0x0000_0001  [0] UPDATE: write 1 to commit the group at the next start of frame; reads 1 while pending
0x004  STATUS        RW1C   0x0000_0000  [0] BAD_FRAME sticky, write 1 to clear; [1] FRAME_ACTIVE (RO); [2] STATES_VALID (RO); [3] TABLE_REJECT sticky, write 1 to clear
0x008  LINE_BEATS    Prog   960          [11:0] beats per line
0x00C  FRAME_LINES   Prog   1080         [12:0] lines per frame
0x010  GRID          Prog   0x0000_1D3B  [5:0] COLS - 1; [12:8] ROWS - 1
0x014  BLOCK         Prog   0x0024_0004  [7:0] BLOCK_W in 8-pixel groups; [23:16] BLOCK_H in lines
0x018  STEP          Prog   0x071C_0800  [15:0] H_STEP; [31:16] V_STEP
0x01C  FILTER        Prog   3            [2:0] FILTER_SHIFT
0x020  MIN_MASS      Prog   0x0000_1000  [31:0] MIN_MASS
0x040  TEMPLATE      Prog   0            word ``4 c + j`` at ``0x040 + 4 (4 c + j)``, byte i = bin ``4 j + i`` of class c
0x400  TABLE         RW     none         class c, entry e at ``0x400 + 0x100 c + 4 e``; [27:14] a, [13:0] b, signed
0xFFC  ID            RO     see text     ``0x4D43_0300 + NUM_CLASSES``, in the ``hclk`` domain
====== ============= ====== ============ ============================================

Templates and tables exist for classes 0 to NUM_CLASSES - 1 only, 16 bytes a
class for the templates and 256 bytes a class for the tables. The block is
built with three classes, so the templates span 0x040 to 0x06F, the tables
0x400 to 0x6FF, and ID reads 0x4D43_0303. Byte 1 of ID is the revision:
3 from release 1.5 on, 2 in releases 1.3 and 1.4 (which read 0x4D43_0203),
1 in release 1.2 (which read 0x4D43_0103). Every other offset is unmapped:
at three classes, 0x024 to 0x03C, 0x070 to 0x3FC (template words of classes
not built and the gap after them), 0x700 to 0x7FC (tables of class 3) and
0x800 to 0xFF8. An aligned word transfer there reads 0 and changes nothing
(see Bus transfers).
The reset values describe a 1920 x 1080 frame on a 60 x 30 grid of 32 x 36
pixel blocks, with all templates zero, so that every pixel leaves unchanged
until software programs the block. The tables are memories
with no reset, so software must write them before templates are made nonzero.
The reset value of CTRL.UPDATE is 1, so the defaults are committed at the
first start of frame after a bus reset, unless a programming register is
written first. The committed copy itself has no reset, so after power-up
software that writes a programming register must write CTRL.UPDATE before the
first start of frame. Writing 0 to CTRL.UPDATE has no effect, and writes to
ID and to the read-only STATUS bits complete with OKAY and are ignored.
BAD_FRAME is cleared by a bus reset but not by a pixel reset.

STATUS.TABLE_REJECT records that a table access was dropped. It is set when a
table read or write completes with ERROR because a frame is active in the
lanes (see Tables), so software that ignores bus errors can still find out.
Writing 1 to bit 3 clears it, and bits 0 and 3 clear independently. Like
BAD_FRAME, it is cleared by a bus reset and kept through a pixel reset alone.
An access to an unmapped offset completes with OKAY and never sets it. No
other ERROR sets it: not a bad size or an unaligned address, or the ERROR that
a pixel access gets while the bus side sees the pixel reset (see Resets),
even when that access is a table access. A table access that is cut off by a
pixel reset before the lanes answer does not set it either. The bit is set in
the pixel domain before the rejected transfer completes on the bus, so a
STATUS read issued after that transfer sees it.

STATUS.STATES_VALID is 1 when the frame that is streaming at the input has
valid states, so its pixels are weighted and its filter uses history.

Update group
------------

Writes to LINE_BEATS through TEMPLATE change only the programming registers.
Writing 1 to CTRL.UPDATE sets the pending bit. The next start of frame copies
every programming register into the committed copy and clears the bit when it
leaves the block's two-entry input buffer for the units, and the units use the
committed copy from that frame on. That can be long after the port accepted
the start of frame, because the beat can wait at the head of the input
buffer, for example during the hold after a bad frame (Getxo-MCE block
specification, Starts of frame and the hold) or while ``out_ready`` holds the
pipeline. The previous frame is judged when the start of frame reaches the
head of the input buffer, and a frame with too few lines therefore sets
BAD_FRAME before the commit. A start of frame that a pixel reset drops before
it leaves the buffer commits nothing and leaves CTRL.UPDATE set. A write to
any programming register clears a pending bit, so only a later write of
CTRL.UPDATE commits the group, and until then the settings in use stay as
they were. A read of a programming register returns the written value, not
the committed one.

Tables
------

A write to a table entry writes the same word into both lanes' tables. A read
returns lane 0's word. A frame is active in the lanes from the table read of
its start of frame beat to the table read of its last beat, the ``in_eol`` beat
that ends line FRAME_LINES - 1 by the lanes' own count. The window stays open
after a frame that is cut short, until the next frame ends. A pixel reset
closes it. STATUS.FRAME_ACTIVE shows it. An access outside the window holds
the pixel pipeline for one cycle to use the table port, or two when it meets
the table read of a start of frame beat.

Where requests meet
-------------------

================================== ===================================================================
Requests                           Outcome
================================== ===================================================================
Programming write and a start of   The commit copies the values from before the write and clears the
frame leaving the input buffer in  pending bit. The write then lands in the programming registers.
one cycle                          The cycle of the start of frame's port handshake plays no part.
CTRL.UPDATE write and a start of   The commit happens only if the bit was already set before that
frame leaving the input buffer in  cycle. The write sets the bit again, for the next frame.
one cycle
Table access and a start of frame  The access is performed first, in a cycle in which the pipeline
beat at the table stage            holds, so it lands before that frame and completes with OKAY.
Table access during a frame        ERROR, and STATUS.TABLE_REJECT is set. The table does not change
                                   and the pipeline does not hold.
BAD_FRAME write-1-to-clear and a   The bit stays set.
new bad frame in one cycle
TABLE_REJECT write-1-to-clear and  The bit stays set. The bus carries one access at a time, so this
a rejected table access in one     cannot happen from the ports: a clear in the access after a
cycle                              rejection clears the bit, and a rejection after a clear sets it.
Sample update and bin clear        Never on one set: a set is either accumulating or being read and
                                   cleared by the classifier. The sweep runs only while ``in_ready``
                                   is low and no sample is in flight.
Frame memory requests              Fixed priority per memory: filter write, filter read, upsampler
                                   read. The loser waits. No read and write meet on one word.
Pixel reset during a transfer      ERROR from the cycle that the bus side sees the reset. A write in
                                   flight may or may not have landed.
Unmapped access during a pixel     OKAY after one wait state, read data 0, as without the reset: the
reset                              access never crosses into the pixel domain. A pixel-domain access
                                   in the same reset gets ERROR, and ID reads as usual.
Unmapped access in the first       Served: OKAY after one wait state, read data 0. The same holds for
``hclk`` cycle after ``hresetn``   ID, and a pixel-domain access there is handed to the bridge as
rises                              usual.
Unmapped access back to back with  Each transfer is answered in order and on its own: an unmapped
ID or pixel-domain accesses        access reads 0 even right after an ID read or a pixel read, and
                                   ID reads its value right after an unmapped access. An address
                                   phase issued while the previous transfer waits is taken when
                                   ``hreadyout`` returns high, as for any transfer.
Bus reset during a transfer        The transfer is lost on the bus. A write already handed to the
                                   pixel domain lands as issued or not at all, never with changed
                                   address or data. On an unmapped or ID offset nothing is handed
                                   over: ``hreadyout`` is high while ``hresetn`` is low, and ``hrdata``
                                   is 0 from its first ``hclk`` edge.
================================== ===================================================================

Resets
------

Both resets must be held low for at least 4 ``hclk`` cycles. A pixel reset
takes effect at the third rising edge of ``pix_clk``, counting the edge that
first samples ``pix_rst_n`` low (two edges after that one). From then until
the histogram sweep after the reset ends (256 cycles plus a few), ``in_ready``
is low. Beats accepted before that edge are dropped, and ``out_valid`` is low
from the same edge. The first transfer in the first ``hclk`` cycle after
``hresetn`` rises is served.
