Cocoara-DSI interface
=====================

Cocoara-DSI (top module ``cocoara_dsi``) writes changed pixel rows into the
frame memory of a 2176 x 1812 command-mode panel over two MIPI DSI links.
Link 0 drives panel columns 0 to 1087 and link 1 drives columns 1088 to 2175.
Each link addresses its half with local columns 0 to 1087, and each half has
its own TE pin, line time and frame length. This page gives everything that
can be seen at the ports and registers. Panel behaviour follows the reference
document "DSI Video Mode vs Command Mode: From GRAM and TE to Panel Bring-up",
section 3 (command mode, GRAM and TE) and section 4 (partial update).

Ports
-----

Every port other than the clocks, resets, TE pins and test pins is
synchronous to the clock given in the table and is sampled or launched on its
rising edge.

============================  =====  ===========  ==================================================
Port                          Dir    Clock        Function
============================  =====  ===========  ==================================================
``core_clk``                  in                  core clock, 900 MHz (1 GHz in release 2.0)
``core_rst_n``                in     async        core reset, active low
``pt_rst_n``                  in     async        pass-through reset, active low
``ppi_clk``                   in                  PPI byte clock from the PHY, 281.25 MHz
``ppi_rst_n``                 in     async        link reset, active low
``reg_clk``                   in                  register port clock, 100 MHz
``reg_rst_n``                 in     async        register port reset, active low
``cmp_data[127:0]``           in     core_clk     composer word, byte k of the word in bits 8k+7:8k
``cmp_link``                  in     core_clk     link of the word
``cmp_last``                  in     core_clk     last word of a row (checked only)
``cmp_valid``                 in     core_clk     word valid
``cmp_ready[1:0]``            out    core_clk     bit L: a word of link L is accepted
``isp_data[255:0]``           in     core_clk     pass-through data in
``isp_be[31:0]``              in     core_clk     pass-through byte enables in
``isp_valid``                 in     core_clk     pass-through valid in
``isp_ready``                 out    core_clk     pass-through ready out
``fab_data[255:0]``           out    core_clk     pass-through data out
``fab_be[31:0]``              out    core_clk     pass-through byte enables out
``fab_valid``                 out    core_clk     pass-through valid out
``fab_ready``                 in     core_clk     pass-through ready in
``ppiN_data[63:0]``           out    ppi_clk      link N high-speed data, four lanes of 16 bits
``ppiN_byte_valid[7:0]``      out    ppi_clk      link N byte valid, one bit for each byte of ``ppiN_data``
``ppiN_hs_req``               out    ppi_clk      link N high-speed transmit request
``ppiN_hs_ready``             in     ppi_clk      link N PHY takes the word
``ppiN_clk_req``              out    ppi_clk      link N high-speed clock lane request
``te0``, ``te1``              in     async        tearing effect from the panel's two driver ICs
``csr_req``                   in     reg_clk      register request
``csr_write``                 in     reg_clk      1 for a write
``csr_addr[11:0]``            in     reg_clk      byte address, bits 1:0 are ignored
``csr_wdata[31:0]``           in     reg_clk      write data
``csr_ack``                   out    reg_clk      one-cycle acknowledge
``csr_rdata[31:0]``           out    reg_clk      read data, valid while ``csr_ack`` is high
``csr_irq``                   out    reg_clk      interrupt, level, active high
``scan_en``                   in     test         scan shift enable
``test_mode``                 in     test         1 in every test mode
``scan_in[7:0]``              in     test         scan chain inputs
``scan_out[7:0]``             out    test         scan chain outputs
============================  =====  ===========  ==================================================

In functional operation ``scan_en`` and ``test_mode`` must be 0, and
``scan_out`` carries no functional information.

Reset pulses must last at least 8 cycles of every clock that the reset acts
on. Each reset is asserted asynchronously and released synchronously inside
its own domain, so an output that a reset gates goes low as soon as the reset
pin goes low.

Composer stream
---------------

A word of link L is transferred on a rising ``core_clk`` edge at which
``cmp_valid`` is 1 and ``cmp_ready[cmp_link]`` is 1. A word is not committed
until it is transferred, so while ``cmp_ready[cmp_link]`` is 0 the composer may
replace the offered word by a word of the other link. The two ready bits are
independent, so a link that waits on its scan never stalls the other.

The composer sends the rows of each link's rectangles in that link's queue
order, and the rows of each rectangle from top to bottom. It may interleave
the two links' words in any way. A row is sent as the 16-byte words of the
link's packed half line that cover the rectangle's bytes (see Pixel format).
``cmp_ready[L]`` stays 0 until a rectangle of link L has been loaded into a
slot, and while link L's half of the line banks has no room for its next
whole row.

Each row ends after the word count that the descriptor gives. ``cmp_last`` is
compared with that count. When ``cmp_last`` is 1 on a word other than the last
one of its row, or 0 on the last one, the ``CMP_LAST_ERRn`` interrupt bit of
that link is set. The row still ends at the descriptor's count.

Pixel format
------------

Pixels are RGB101010. Four pixels form a 15-byte pixel group. Byte ``j`` of
group ``g`` of a half line is byte ``15g + j`` of that half line, and byte
``k`` of the half line is byte ``k mod 16`` of word ``k / 16``. A half line has
272 groups (4,080 bytes). Read as one 120-bit little-endian number, a group
holds pixel ``p`` (0 to 3, left to right) in bits ``30p+29:30p``, with red in
the upper ten of those bits, then green, then blue in the lower ten.

A rectangle starts at group ``X`` and is ``W`` groups wide. Its rows start at
half-line byte ``15X``, which is byte ``o = 15X mod 16`` of word ``15X / 16``,
and span ``15W`` bytes, so each row is ``ceil((o + 15W) / 16)`` words (1 to 256).

On the link a row is packed as its descriptor's format says:

- RGB101010: the row's ``15W`` bytes unchanged and in order.
- RGB888: ``12W`` bytes, three for each pixel from left to right, in the order
  red, green, blue, each being the upper eight bits of its ten-bit component.

Rectangle descriptors
---------------------

A descriptor is written as two words, ``RECTn_LO`` and then ``RECTn_HI``. The
write to ``RECTn_HI`` pushes the 64-bit descriptor into link n's rectangle
queue, which holds 64 descriptors.

=====  ==========  ==========  =======================================
Word   Bits        Field       Meaning
=====  ==========  ==========  =======================================
LO     8:0         ``X``       first pixel group, 0 to 271 (pixel 4X)
LO     24:16       ``W``       width in groups, 1 to 272
HI     10:0        ``Y``       first row, 0 to 1811
HI     26:16       ``H``       height in rows, 1 to 1812
HI     31          ``FMT``     0 for RGB101010, 1 for RGB888
=====  ==========  ==========  =======================================

Other bits are ignored and read back as 0. A descriptor with ``W = 0``, ``H = 0``, ``X + W > 272``
or ``Y + H > 1812`` is rejected. A descriptor pushed into a full queue is
dropped. Both set the link's ``RECT_ERRn`` interrupt bit, and neither advances
the push count. ``RECTn_LO`` keeps its value after a push.

Rectangles are loaded one at a time from the heads of the two queues into
``SLOTS`` rectangle slots (9 in this build, read from the ``SLOTS`` register),
numbered from 0. A rectangle takes the lowest-numbered free slot. When both
links have a rectangle waiting, the link that did not load last goes first,
and link 0 goes first after reset. A link never holds more than ``SLOTS - 1``
slots, so the other link can always load one rectangle. A slot is freed when
the line-bank space of its rectangle's last row has been returned.

Row scheduling and the scan
---------------------------

Each link has a line estimate ``s``, kept by a tracker from TE and the
programmed line time.

- On a rising edge of ``teN`` that is accepted, ``s`` is loaded with
  ``TE_LINE``, the line-time counter restarts, and the count of lines since
  TE is cleared.
- Every ``LINE_TIME`` core cycles ``s`` advances by one and wraps from
  ``LINES - 1`` to 0, and the count of lines since TE advances, holding at
  4095.
- An edge is accepted when the estimate is not valid, or when ``s`` lies
  within ``TE_WINDOW`` lines of ``TE_LINE`` either way round the frame. Any
  other edge is ignored and sets ``TE_GLITCHn``.
- The estimate becomes valid at an accepted edge. It becomes not valid at
  reset, when ``TE_SYNC_ENn`` changes from 0 to 1, and when no edge has been
  accepted for ``LINES + LINES / 2`` lines, which also sets ``TE_MISSINGn``.

- A line in progress keeps the ``LINE_TIME`` that it started with when the
  register is written. At the end of a line ``s`` wraps to 0 if ``s + 1`` is
  at or above ``LINES``, also when ``LINES`` was written during the line.

``teN`` pulses must be high and low for at least 4 core cycles each. From a
rising edge at the pin the scheduler's decision uses the new estimate within
6 core cycles. A TE level held through ``core_rst_n`` makes no edge, and an
edge in the first 8 core cycles after ``core_rst_n`` ends may be lost.

TE edge select
~~~~~~~~~~~~~~

Release 1.1 adds ``TE_FALL0`` and ``TE_FALL1`` (``CTRL`` bits 2 and 3). In
release 1.0 these bits read 0 and writes to them are ignored, and the tracker
takes the rising edge only.

With ``TE_FALLn`` at 0 the link behaves as in release 1.0. With it at 1 the
tracker takes the falling edge of ``teN`` wherever the text above names the
rising one: acceptance, the window, ``TE_GLITCHn``, ``TE_MISSINGn``, the
reload of ``s`` and the count of lines since TE. From a falling edge at the
pin the decision uses the new estimate within 6 core cycles, and the same
minimum pulse of 4 core cycles high and low applies.

The select acts on the edge detector behind the pin's synchronizer and never
inverts the level, so changing ``TE_FALLn`` with ``teN`` steady makes no edge.
A write to ``CTRL`` that changes ``TE_FALLn`` makes the link's estimate not
valid, as ``TE_SYNC_ENn`` going from 0 to 1 does, and sets no status bit. In
the core cycle in which the write takes effect, an edge of the old kind is
ignored without setting ``TE_GLITCHn``, and ``TE_MISSINGn`` is not set. From
the next cycle on, the first edge of the new kind is accepted at any line, so
with ``TE_SYNC_ENn`` at 1 rows of that link wait at most one frame. A write
that leaves ``TE_FALLn`` unchanged has no effect on the tracker.

=========================================  ===================================================
Case                                       Outcome
=========================================  ===================================================
Rising to falling while ``teN`` is high    No edge at the write. The end of that pulse is
                                           the first falling edge, and it is accepted,
                                           unless the pulse ends in the cycle of the
                                           write. That edge is then lost, and the next
                                           falling edge, a frame later, is accepted.
Falling to rising while ``teN`` is high    No edge at the write. The next rising edge is
                                           accepted, at any line.
Change with ``TE_SYNC_ENn`` at 0           The estimate is made not valid as with 1, and the
                                           rows stay free to issue, since they do not wait
                                           for TE.
Change with ``TE_SYNC_ENn`` at 1           The link issues no rows until the first edge of
                                           the new kind has been accepted.
Change while the estimate is not valid     Nothing more happens. The next edge of the new
                                           kind is accepted.
Pulse wider than ``TE_WINDOW`` lines,      Only the falling edges count. The rising edges
falling edge selected                      are not judged and set no status bit.
Write in the first cycle after             ``core_rst_n`` clears ``CTRL``, so the link starts
``core_rst_n`` ends                        on the rising edge. A write that sets ``TE_FALLn``
                                           reaches the register file a few cycles later
                                           through the register port, and then acts as any
                                           other change.
``ppi_rst_n``, ``reg_rst_n`` or            ``CTRL`` and both trackers are kept, so a link
``pt_rst_n`` with ``TE_FALLn`` at 1        keeps its falling edge and its estimate.
=========================================  ===================================================

A row ``y`` of a rectangle on link L is safe when either ``TE_SYNC_ENL`` is 0,
or the estimate is valid and

    ``guard < d < LINES - MARGIN_BASE - 2D``,   with ``d = (y - s - D) mod LINES``

where ``D = ceil(n / 2^DRIFT_SHIFT)`` for ``n`` lines since TE, rounded up so
that it covers the whole error of a part line. The drift term ``D`` widens the
unsafe band on both sides of the estimate, because an error in ``LINE_TIME``
adds up from each TE. With ``DRIFT_SHIFT`` at its reset value 7, ``D`` reaches
15 lines at the end of a 1,812-line frame. A ``LINES`` write also applies to
rectangles that are already loaded. Each loaded rectangle of that link issues
no row until its next row has been placed in the frame again with the new
``LINES``. This takes 14 core cycles a rectangle, one rectangle after another
and after any load under way, and descriptors wait meanwhile. The guard is
fixed when the rectangle is loaded:

    ``guard = floor((ceil(P / 2) + LATENCY) / LINE_TIME) + 1``,   ``P = B + 5184``

where ``B`` is the packed bytes of one row (``12W`` or ``15W``) and 5,184 bytes
allow for one full-width row, a full DCS queue and the packet overhead ahead of
it. Half a core cycle a byte is more than the 0.4 that the link needs. A
guard above 4095 is held at 4095.

A row is issued when it is buffered, safe, its rectangle's earlier rows have
been issued, no rectangle of the same link that was loaded before it still has
a row to issue that lies in the new rectangle's rows and overlaps its columns
(this is judged when the rectangle is loaded, and then holds the whole
rectangle back until that older rectangle has issued its last row), and the
link's packetizer has room. Every pixel that two rectangles of a link both
write therefore lands from the one loaded later. Rows that are not safe stay
buffered, and appear in a later frame. A link whose estimate is not valid while
``TE_SYNC_ENn`` is 1 issues no rows.

Each link issues at most one row a cycle, picked round-robin by slot among
its rectangles that have an issuable row. The pick is the rectangle in the
lowest-numbered slot above the slot of the link's last issued row, or the one
in the lowest-numbered slot when there is none above it. The first pick after
``core_rst_n`` takes the lowest-numbered slot. For example, when link 0 holds
slots 0, 2, 3 and 5 and all their rows are issuable, its rows leave from slots
0, 2, 3, 5, 0, 2 and so on, and a rectangle that has issued its last row drops
out of the turn.

The packetizer sends rows in the order issued on each link. A row counts as
sent once its pixel packet has left on the PPI. Its space in the line banks
is then returned in the order in which that link's rows arrived.

Packets on each link
--------------------

The block's own packets use virtual channel 0. A long packet is a 4-byte header
(data identifier, word count low byte, word count high byte, ECC), the payload
and a 2-byte checksum, low byte first. A short packet is a 4-byte header whose
second and third bytes are its two data bytes.

The ECC is the DSI header ECC over the first 24 bits of the header (bit 0 is
bit 0 of the data identifier). Parity bit ``P0`` to ``P5`` is the XOR of the
header bits below. ECC bits 7 and 6 are 0.

====  ==========================================================================
ECC   Header bits
====  ==========================================================================
P0    0 1 2 4 5 7 10 11 13 16 20 21 22 23
P1    0 1 3 4 6 8 10 12 14 17 20 21 22 23
P2    0 2 3 5 6 9 11 12 15 18 20 21 22
P3    1 2 3 7 8 9 13 14 15 19 20 21 23
P4    4 5 6 7 8 9 16 17 18 19 20 22 23
P5    10 11 12 13 14 15 16 17 18 19 21 22 23
====  ==========================================================================

The checksum is the CRC-16 with polynomial ``x^16 + x^12 + x^5 + 1``, seed
0xFFFF, bits taken least significant first from each payload byte in order,
and no final inversion (0x8408 in the reflected form). An empty payload gives
0xFFFF.

Each row of a rectangle (``X``, ``W``, ``Y``, ``H``, ``FMT``) at row ``y`` is sent as
follows.

1. When the format differs from the last row sent on the link, or no row has
   been sent since reset or a link reset, a short write ``set_pixel_format``:
   data identifier 0x15, data bytes 0x3A and ``FMT888`` (RGB888) or
   ``FMT101010`` (RGB101010).
2. When the row continues the window (see below), a DCS long write
   (identifier 0x39) with payload ``WMC`` followed by the row's packed bytes.
3. Otherwise three DCS long writes (identifier 0x39):

   - ``set_column_address``: payload 0x2A, ``SC`` high, ``SC`` low, ``EC`` high,
     ``EC`` low with ``SC = 4X`` and ``EC = 4(X + W) - 1``;
   - ``set_page_address``: payload 0x2B, ``SP`` high, ``SP`` low, ``EP`` high,
     ``EP`` low with ``SP = y`` and ``EP = Y + H - 1``;
   - the pixels: payload ``WMS`` followed by the row's packed bytes.

A row continues the window when the last packet sent on the link was the
pixel packet of row ``y - 1`` of the same rectangle. Any other packet in
between (a queued DCS packet, ``set_pixel_format``) and any link reset clears
that state. ``WMS`` and ``WMC`` are register fields that reset to 0x2C and
0x2D, the values of the reference document's section 3. MIPI DCS assigns
write_memory_continue to 0x3C and 0x2D to write_LUT, so software sets ``WMC``
to 0x3C for a panel that follows DCS. Each packet takes ``OPCODES`` as it is
built, so packets already built into the link's FIFO when ``OPCODES`` is
written go out with the old codes.

Queued DCS packets
------------------

Software writes DCS packets to ``DCSn_DATA`` a word at a time into link n's
DCS queue of 256 words. The first word of a packet is its header word, and a
long packet's payload follows in ``ceil(WC / 4)`` words, bytes in order from
bit 7:0 up. The block adds the ECC and, for a long packet, the checksum.

=====  ==========  =====================================================
Bits   Field       Meaning
=====  ==========  =====================================================
7:0    ``DI``      data identifier
23:8   ``DATA``    word count of a long packet, or the two data bytes of
                   a short packet (first data byte in 15:8)
30:24              ignored
31     ``LONG``    1 for a long packet
=====  ==========  =====================================================

``DI`` is sent as written, so its virtual channel bits 7:6 must be 0.

A long packet's word count is at most 1,020. A queued packet starts only when
all its words are in the queue. Queued packets go out in order as soon as the
link is sending no row. Otherwise every packet that is complete in the queue
when the packetizer starts building the next row goes out before that row. The
packetizer builds up to one FIFO (16 words) ahead of the link, so a packet
completed near the end of a row can still follow the next row. A row starts on
the link when the first word of its first packet is taken, and a register write
has taken effect by its acknowledge. Every row already built into the FIFO when
the write of a packet's last word takes effect, and the row then being built,
can still go out ahead of that packet. A packet's words stay counted in the
queue level until the packet has been read out in full, so a packet of 1,020
bytes fills the queue while it is sent. A word written to a full queue is
dropped and sets ``DCS_ERRn``.

PPI transmitter
---------------

Each packet is one high-speed burst. The packet's bytes fill the burst's
words in order, eight bytes a word. Byte ``b`` of the packet is in word
``b / 8``, on lane ``b mod 4``, in half ``(b mod 8) / 4`` of that lane, so it
stands in ``ppiN_data[16l + 8h + 7 : 16l + 8h]`` with ``l = b mod 4`` and
``h = (b mod 8) / 4``, and ``ppiN_byte_valid[2l + h]`` is 1. All bytes of a
word but the last word's are valid. In the last word exactly the bytes of the
packet are valid. In every cycle, inside a burst or not, a byte of
``ppiN_data`` whose ``ppiN_byte_valid`` bit is 0 is 0.

- ``ppiN_clk_req`` rises at least one cycle before ``ppiN_hs_req``, and falls
  after 16 ``ppi_clk`` cycles with no burst and no word waiting to be sent.
- ``ppiN_hs_req`` rises with the first word on ``ppiN_data``. A word is taken
  at each rising ``ppi_clk`` edge at which ``ppiN_hs_req`` and
  ``ppiN_hs_ready`` are both 1, and the next word is then presented.
- ``ppiN_hs_req`` falls in the cycle after the last word is taken and stays
  low for at least one cycle.
- Once the PHY has taken the first word of a burst, the block presents a new
  word in every cycle until the burst ends, so inside a packet one word
  leaves on every byte clock while the PHY keeps ``ppiN_hs_ready`` at 1.
- A burst starts only when the data for the whole packet will arrive in time,
  so the link never waits on the core.

Resets
------

================  ==================================================================
Reset             What it does alone
================  ==================================================================
``core_rst_n``    Clears the slots, the line-bank pointers, both rectangle and DCS
                  queues, both trackers, every register and the core side of both
                  links. Both FIFOs are reset on both sides, and a burst in
                  progress ends at once (``ppiN_hs_req`` and ``ppiN_clk_req`` fall).
                  ``cmp_ready`` is 0 from the assertion. A register access waiting
                  in the core is carried out after the reset ends, and
                  acknowledged once.
``ppi_rst_n``     Resets both links: both FIFOs, both transmitters and the
                  packetizers' packet state. Every issued row that has not been
                  reported sent is kept, and is sent again after the reset in
                  full, starting with ``set_pixel_format`` and its address
                  commands. A row whose report was crossing at the reset can
                  be sent twice. A queued DCS packet that has been read out
                  of its queue completely is lost. One that was still being
                  read is sent again whole. Registers, queues and buffered
                  rows are kept.
``reg_rst_n``     Clears the ``reg_clk`` side of the register port. ``csr_ack`` and
                  ``csr_irq`` are 0 from the assertion. An access that has reached
                  the core completes there, and its acknowledge is dropped. The
                  next access is taken only after that one has completed.
``pt_rst_n``      Empties the pass-through. ``isp_ready`` and ``fab_valid`` are 0
                  from the assertion, and ``isp_ready`` rises at the second rising
                  ``core_clk`` edge after the release. No other reset touches the
                  pass-through.
================  ==================================================================

Software can read ``RECTn_STATUS`` and ``DCSn_STATUS`` after ``reg_rst_n`` to
tell whether a push that was in flight took effect. An access that was
carried out just before a core reset is carried out again after it, because
the request is still held. Its effect then stands once, on the state after
the reset.

Register port
-------------

The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
and holds them until ``csr_ack``, which is high for one ``reg_clk`` cycle. It
may raise the next request in the cycle after ``csr_ack``. For a read,
``csr_rdata`` holds the data while ``csr_ack`` is high. Registers that are not
in the map read 0 and ignore writes. Reserved bits read 0.

``csr_rdata`` changes only at the ``reg_clk`` edge that raises ``csr_ack``, and
then holds until the next acknowledge. After a read it therefore shows the
read's data until the next access is acknowledged. After a write its value is
not defined. ``reg_rst_n`` clears it to 0.

Each phase of the handshake crosses between ``reg_clk`` and ``core_clk``
through a synchronizer, so the register port works at any ratio of the two
clock frequencies. You can read and write registers while ``core_clk`` runs
below its rated 900 MHz, or 1 GHz in release 2.0.

Register map
------------

Addresses are byte addresses. Per-link registers of link n are at
``0x100 + 0x80 n``.

=========  ==================  ======  ==========  =============================================
Address    Name                Access  Reset       Fields
=========  ==================  ======  ==========  =============================================
0x000      ``ID``              RO      0x44534901  block identifier
0x004      ``CTRL``            RW      0           0 ``TE_SYNC_EN0``, 1 ``TE_SYNC_EN1``,
                                                   2 ``TE_FALL0``, 3 ``TE_FALL1`` (release 1.1)
0x008      ``STATUS``          RO      0           0 ``TE_VALID0``, 1 ``TE_VALID1``,
                                                   8 slots in use for link 0 (bits 12:8),
                                                   16 slots in use for link 1 (bits 20:16)
0x00C      ``IRQ_STATUS``      W1C     0           see below
0x010      ``IRQ_ENABLE``      RW      0           one enable for each ``IRQ_STATUS`` bit
0x014      ``SLOTS``           RO      9           number of rectangle slots
0x100+     ``LINES``           RW      1812        11:0 lines in a frame, at least 2
0x104+     ``LINE_TIME``       RW      4000        15:0 core cycles a line, at least 1
0x108+     ``TE_LINE``         RW      0           11:0 line loaded at an accepted TE
0x10C+     ``TE_WINDOW``       RW      16          11:0 lines either side of ``TE_LINE``,
                                                   at least 1
0x110+     ``MARGIN``          RW      0x00070008  11:0 ``MARGIN_BASE``, 19:16 ``DRIFT_SHIFT``
0x114+     ``LATENCY``         RW      256         15:0 core cycles added to the guard
0x118+     ``OPCODES``         RW      0x7F772D2C  7:0 ``WMS``, 15:8 ``WMC``, 23:16 ``FMT888``,
                                                   31:24 ``FMT101010``
0x11C+     ``RECT_LO``         RW      0           descriptor word 0
0x120+     ``RECT_HI``         WO      (0)         descriptor word 1, a write pushes
0x124+     ``RECT_STATUS``     RO      0           6:0 queue level (0 to 64),
                                                   31:16 push count
0x128+     ``DCS_DATA``        WO      (0)         a write pushes a word
0x12C+     ``DCS_STATUS``      RO      0           8:0 queue level (0 to 256),
                                                   31:16 push count
0x130+     ``ROWS_SENT``       RO      0           15:0 rows reported sent, wrapping
0x134+     ``TRACK``           RO      0           11:0 line estimate ``s``,
                                                   27:16 lines since TE
=========  ==================  ======  ==========  =============================================

``FMT101010`` has no DCS code, so its reset value 0x7F is only a placeholder
for the panel's own value. ``LINES`` below 2 or ``LINE_TIME`` of 0 leaves the
tracker's behaviour undefined.

``IRQ_STATUS`` bits are set by events and cleared by writing 1. ``csr_irq`` is
high while any bit is set with its enable.

===  ===================  =====================================================
Bit  Name                 Set when
===  ===================  =====================================================
0    ``CMP_LAST_ERR0``    ``cmp_last`` disagreed with a link 0 row's word count
1    ``CMP_LAST_ERR1``    the same on link 1
2    ``TE_MISSING0``      the link 0 estimate became not valid for lack of TE
3    ``TE_MISSING1``      the same on link 1
4    ``TE_GLITCH0``       a ``te0`` edge was ignored
5    ``TE_GLITCH1``       a ``te1`` edge was ignored
6    ``RECT_ERR0``        a link 0 descriptor was rejected or dropped
7    ``RECT_ERR1``        the same on link 1
8    ``DCS_ERR0``         a word written to a full link 0 DCS queue was dropped
9    ``DCS_ERR1``         the same on link 1
10   ``UPDATE_DONE0``     link 0 went from busy to idle (release 2.1)
11   ``UPDATE_DONE1``     the same on link 1 (release 2.1)
===  ===================  =====================================================

When an event and a write of 1 to its bit meet in one cycle, the bit stays
set.

Update done
~~~~~~~~~~~

Release 2.1 adds ``UPDATE_DONE0`` and ``UPDATE_DONE1``, so that a driver learns
when every rectangle that it has queued on a link has left for the panel, and
can reuse the composer's buffers. Link n is busy in a core cycle when any of
these holds at the start of the cycle:

- a ``RECT_HI`` write of link n that was taken in the previous cycle is on its
  way into the queue,
- the link's rectangle queue is not empty (``RECTn_STATUS`` level above 0),
- a descriptor of link n has been popped from the queue and has not yet
  reached the slot loader,
- the slot loader holds a descriptor of link n,
- a slot of link n is in use (``STATUS`` bits 12:8 or 20:16 above 0).

A slot is freed only when the line-bank space of its last row has been
returned, which happens after that row's pixel packet has left on the PPI.
Bit ``10+n`` is set at the end of the first idle cycle after a busy one, and
reads 1 from the next core cycle. A register access is taken in the core cycle
in which the register file decodes it. A read taken in a cycle returns the
state at the start of that cycle, and a write takes effect at its end. Idle therefore means that every descriptor
the link has taken has been sent in full. Queued DCS packets take no part.
The bit is cleared by writing 1, like the other bits, and drives ``csr_irq``
through ``IRQ_ENABLE`` bit ``10+n``.

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
Last slot of a link freed, nothing else queued     The bit is set one core cycle after the
                                                   link's first idle cycle.
Both links become idle                             Each bit is set for its own link, in the
                                                   same cycle if both become idle together.
``RECT_HI`` write taken in the last busy cycle     The link stays busy without a gap, and the bit
or earlier                                         is set once, after the new rectangle is sent.
``RECT_HI`` write taken in the first idle cycle    The bit is set, because every earlier
                                                   rectangle has been sent. The new rectangle
                                                   makes the link busy again and sets the bit a
                                                   second time once it is sent.
Descriptor of link n in the loader while link n's  The link stays busy, and the bit is set once,
last slot frees                                    after the loaded rectangle is sent.
Descriptor of the other link in the loader         It has no effect on link n.
Rejected or dropped descriptor                     No effect on the link's busy state. Only
                                                   ``RECT_ERRn`` is set.
Event and a write of 1 in one cycle                The bit stays set.
First rectangle after a reset, and rectangles      Each link is judged from its own pop and
that alternate between the links                   loader, so no bit is set before the rectangle
                                                   is sent.
=================================================  ==============================================

An event that lands before your write of 1 is cleared with it, and an idle
link raises no further event. Clear ``UPDATE_DONEn`` while the link is idle
and before the first ``RECT_HI`` write of a batch, never after you have
queued it. A bit that is set while you are still queuing a batch can stand for
the rectangles that went before it.

No reset sets either bit. The resets act on them as follows.

================  ==================================================================
Reset             Effect on ``UPDATE_DONE0`` and ``UPDATE_DONE1``
================  ==================================================================
``core_rst_n``    Clears both bits, both enables and the busy state. The slots and
                  queues are cleared with them, so the rectangles that were
                  queued are dropped without an event. After the release both
                  links are idle and no bit is set. A register access that was
                  waiting in the core is carried out after the release, so a
                  ``RECT_HI`` write makes its link busy again and an
                  ``IRQ_ENABLE`` write sets the enables again.
``ppi_rst_n``     Keeps the bits, the enables and the busy state. The slots are
                  kept and their rows are sent again, so the bit is set once
                  the rows that were kept have been sent. A row whose report was
                  crossing at the reset can be sent twice, and when it is the
                  last row of a link, the bit can be set before its second copy
                  has left.
``reg_rst_n``     Keeps the bits, the enables and the busy state. ``csr_irq`` is 0
                  from the assertion, and follows the bits again once the reset
                  has ended.
``pt_rst_n``      No effect.
================  ==================================================================

Releases 1.0 to 2.0 read 0 from ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 10 and 11,
and ignore writes to them. ``ID`` is the same in every release, so to tell
release 2.1 apart, read ``IRQ_ENABLE``, write it back with bit 10 set and read
it again: bit 10 reads 1 only in release 2.1. Write the first value back
afterwards. If ``UPDATE_DONE0`` is already set, ``csr_irq`` can rise while bit
10 is enabled.

Requests that meet
------------------

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
Composer word and a packetizer read on one bank   The write is done first. The read waits one
                                                  cycle, which is invisible at the ports.
Both packetizers read one bank                    Round-robin; the loser waits one cycle.
Push to a full rectangle or DCS queue             Dropped, error bit set, count not advanced.
Register access during ``core_rst_n``             Acknowledged after the core reset ends.
Register access during ``reg_rst_n``              Not taken until the reset ends.
Queued DCS packet and a row on one link           The DCS packet goes first if the row has
                                                  not started building; otherwise after
                                                  that row's pixel packet.
Two rectangles of one link safe in one cycle      Round-robin by slot, unless the one loaded
                                                  first still has a row to issue in the other's
                                                  rows and columns, in which case it goes first
                                                  and the other waits until that older
                                                  rectangle has issued its last row.
Rows of the two links                             Independent.
Event and W1C write on one ``IRQ_STATUS`` bit     The bit stays set.
Update done and a ``RECT_HI`` write               See the update-done table above.
Writes to ``RECT_HI`` of both links               Each is its own register access, so they are
                                                  ordered by the register port.
================================================  ==============================================

Pass-through
------------

A beat is taken from ``isp_*`` when ``isp_valid`` and ``isp_ready`` are both 1,
and offered on ``fab_*`` with ``fab_valid`` one or more cycles later. Beats
leave in order, unchanged, with their byte enables. ``isp_ready`` and
``fab_valid`` come straight from registers (a two-entry buffer), so no path
runs from ``fab_ready`` to ``isp_ready`` or from ``isp_valid`` to ``fab_valid``
within one cycle. With ``fab_ready`` held at 1 the slice passes one beat every
cycle.
