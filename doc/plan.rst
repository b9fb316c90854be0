Cocoara-DSI plan
================

Cocoara-DSI (top module ``cocoara_dsi``) is the main-panel display pipe of a
phone application processor. It takes dirty rectangles of pixels from the
composer, holds up to four panel lines of them in eight line banks, and writes
each row into the frame memory of a 2176 x 1812 command-mode OLED over two
MIPI DSI links, one for each half of the panel. A row is sent only when the
panel's scan cannot reach it before the write lands, so no row is shown half
written. The block is one flat level in ASAP7 with 11 SRAM macros, sized for
about 50,000 placed cells, and its core clock runs at 900 MHz.

This page is the specification of the design with its floorplan and clocking.
What you can see at the ports and registers, including what each reset does
alone, is given in the `interface specification`_ and is not repeated here.
Panel behaviour follows the reference document "DSI Video Mode vs Command
Mode: From GRAM and TE to Panel Bring-up".

.. _interface specification: interface.rst
.. _design review: design_review.rst

Data flow
---------

1. Software writes rectangle descriptors through the register port. Each
   push goes into its link's circular queue of 64 descriptors in the
   rectangle queue memory.
2. The write scheduler loads descriptors from the head of each link's queue
   into free rectangle slots. Any slot can hold a rectangle of either link,
   but a link never holds more than ``SLOTS - 1`` slots, so the other link can
   always load one rectangle.
3. The composer streams rows over ``cmp_*``, with ``cmp_link`` naming the
   link. The line fill unit ends each row at the descriptor's word count,
   writes it into that link's half of the line-bank ring and counts it as
   buffered in its slot. ``cmp_last`` is only checked.
4. In every cycle the scheduler compares the next buffered row of each slot
   with its link's scanline estimate and, for each link whose packetizer can
   take a row, issues one safe row.
5. The link's packetizer reads the row from the ring, realigns and packs it,
   wraps it in DCS packets and hands 64-bit PPI words to the byte clock
   through an asynchronous FIFO.
6. When the PPI side reports the row's pixel packet sent, the row's ring
   space is returned, in the order in which that link's rows arrived.

Rows that are not safe stay buffered, and their content appears in a later
frame. Each link has its own ring half, rectangle queue and ready bit, so a
link that waits on its scan never holds back the other. The composer ready is
one bit per link (``cmp_ready[1:0]``) rather than a single bit, because with
one bit a word of the waiting link blocks the stream for both (see the
`design review`_).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 50 16

   * - Unit
     - Clock
     - Function
     - Cells (estimate)
   * - ``pass_through``
     - core_clk
     - ISP-to-fabric register slice, a two-entry buffer with the forward and
       ready paths each registered once
     - 1,400
   * - ``line_fill``
     - core_clk
     - composer input register, ready bit of each link, row to slot
       assignment, ring write address, ``cmp_last`` check
     - 800
   * - ``line_banks``
     - core_clk
     - eight 256x128 banks, bank arbitration, two read ports with 8:1 read
       muxes
     - 3,000
   * - ``rect_queue``
     - core_clk
     - 128x64 descriptor memory with two circular queues, push from the
       register file, pop to the scheduler
     - 400
   * - ``scanline_tracker`` (x2)
     - core_clk
     - TE synchronizer, edge detect, acceptance window, line and line-time
       counters, drift term
     - 2 x 250
   * - ``write_scheduler``
     - core_clk
     - ``SLOTS`` rectangle slots, guard divider, overlap-blocker masks,
       compare and pick for each link
     - 9,000 at 16 slots
   * - ``packetizer`` (x2)
     - core_clk, ppi_clk
     - ``row_reader``, ``byte_realigner``, ``pixel_packer``,
       ``packet_builder`` (ECC, CRC-16), ``dcs_queue`` (256x32),
       ``lane_distributor``, ``async_fifo``, ``ppi_transmitter``
     - 2 x 11,000
   * - ``csr_bridge``
     - reg_clk, core_clk
     - four-phase handshake from the register port into the core domain
     - 300
   * - ``csr_regs``
     - core_clk
     - register file, status, interrupt, push counts
     - 3,000
   * - wrappers
     - all
     - ``sram_256x128``, ``sram_128x64``, ``sram_256x32``, ``clock_gate``,
       ``sync_bits``, ``reset_sync``
     - 500

The cell counts in the table are the estimates made before the RTL. The
requirements' size of about 50,000 counts placed cells on the routed layout
(without fill, tap or decap), which adds the clock tree and the hold and
repair buffers. The first synthesis and the first placement counted the
cells, and ``SLOTS`` (8 to 24) was set so that the placed count, with the
tree and hold buffers still to come, lands nearest 50,000.

=====================  ===========  ==========
Count                  16 slots     8 slots
=====================  ===========  ==========
Synthesized cells      49,802       40,249
Placed cells           56,474       43,352
=====================  ===========  ==========

Each slot costs about 1,200 synthesized and 1,650 placed cells, more than the
estimate of the table above, because each slot keeps its own safety compare
and hold multiplexers behind a single clock gate. At 16 slots the placed count
would end far above 50,000 once the buffers are added. The trial runs are
recorded in ``runs/trial_slots16.rst`` and ``runs/trial_slots8.rst``.

``SLOTS`` is 9. A slot moves the routed count by about 1,650 cells, and 9
slots bring it nearest the requirements' 50,000 within the outline fixed at
RTL freeze (see `Sizes and margins`_). The routed count of each release is
given in the Results of the `integration guide <integration.rst>`_. Every
unit is built at its full size.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 14 36

   * - Instance
     - Macro
     - Size (um)
     - Power (estimate)
     - Contents
   * - 8 line banks
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 6 mW each
     - the line-bank ring of 2,048 words of 16 bytes
   * - rectangle queue
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2 mW
     - link L's 64 descriptors in rows 64L to 64L + 63
   * - 2 DCS queues
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2 mW each
     - 256 words of queued DCS packets for one link

The ring is addressed by an 11-bit word address ``a``. Bit ``a[10]`` is the
link, ``a[2:0]`` the bank and ``a[10:3]`` the row within the bank. Consecutive
words of a row therefore go to consecutive banks, so a row of 256 words takes
32 words from each bank, and a reader and the fill unit that both step through
addresses rarely meet on one bank. In each cycle a bank serves the fill
unit's write if there is one, and otherwise one read, with round-robin
between the two packetizers. Each half holds 1,024 words, which is four half
lines (see `Ring capacity`_).

All macros are on core_clk, behind one wrapper for each macro type. Read
data are valid only in the cycle after the access, so they are registered in
that cycle. The Liberty views are typical only, so paths through the macros
carry a 10% derate, and every figure that rests on them is an estimate. The
power figures are the specification's estimates at one access a cycle, because
the models carry no power. ``fakeram7_128x64`` ships no simulation model, so
the project keeps its own in ``sim/``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 30 18

   * - Clock
     - Frequency (period)
     - Setup / hold uncertainty
     - Source
     - Reset pins
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - 33 / 8 ps
     - pin
     - ``core_rst_n``, ``pt_rst_n``
   * - ``ppi_clk``
     - 281.25 MHz (3.555 ns)
     - 107 / 8 ps
     - PHY byte clock, shared by both links
     - ``ppi_rst_n``
   * - ``reg_clk``
     - 100 MHz (10 ns)
     - 300 / 8 ps
     - register port
     - ``reg_rst_n``

The three clocks are asynchronous to each other. Each reset pin is asserted
asynchronously and released through a ``reset_sync`` in the domain that it
acts on. Functional registers use the synchronized reset synchronously,
because ASAP7 has no scan flop with an asynchronous reset. Every ready and
acknowledge output is gated by its domain's synchronized reset, which asserts
asynchronously, so no port accepts a transfer from the moment its reset is
asserted. The link reset is registered once more in core_clk before it
reaches the packetizers, because registers that it does not clear (the count
of rows reported sent, the committed DCS read pointer) read it in their next
state, and they must all take its assertion on the same core_clk edge. The
section Resets of the `interface specification`_ gives what each reset does
alone. The synchronizers are wired as follows.

=====================  ============================  =========  ===========================================
Synchronized reset     From                          Into       Acts on
=====================  ============================  =========  ===========================================
core reset             ``core_rst_n``                core_clk   all core-domain logic but the pass-through
link reset             ``ppi_rst_n``                 core_clk   packet state and FIFO write side of both
                                                                packetizers (issued rows are kept)
PPI-side reset         ``ppi_rst_n & core_rst_n``    ppi_clk    FIFO read sides and both transmitters
pass-through reset     ``pt_rst_n``                  core_clk   ``pass_through``
register-port reset    ``reg_rst_n``                 reg_clk    reg_clk side of ``csr_bridge``
=====================  ============================  =========  ===========================================

Apart from the resets, every crossing goes through ``sync_bits``, either as a
level that stays stable for several cycles of the receiving clock or as a
Gray-coded pointer. ``te0`` and ``te1`` enter a
synchronizer in their tracker. The register access crosses in the four-phase
handshake of ``csr_bridge``, with address and data held in registers until it
completes. The PPI words cross in each link's ``async_fifo``. Every crossing
path is bounded to one core period (1.111 ns), which the TE latency below
relies on.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0 and the
clocks run as in the table. In ``shift``, both are 1, all three clock pins run
at 100 MHz, and ``test_mode`` bypasses the reset synchronizers so that the
resets are controlled from the pins.

Write scheduler and TE timing
-----------------------------

A slot holds its rectangle's descriptor, the next row to issue and its place in
the frame, the count of buffered rows, the ring address of the next row, a
guard in lines and an overlap-blocker mask. When a slot is loaded, one divider
that all slots share computes the guard, beside it the loader reduces the first
row modulo ``LINES`` (11 compare-and-subtract steps, done before the guard),
and the mask records every older slot of the same link whose rows still to
issue overlap the new rectangle in both columns and rows. An older slot whose
overlapping rows were issued before the load has already sent them ahead of the
new rectangle, so it does not block.

Each link's tracker keeps the line estimate ``s`` and presents registered
values of its valid bit, ``s_ahead = (s + D) mod LINES`` and
``hi_limit = LINES - MARGIN_BASE - 2D``. A row ``y`` is safe when TE
synchronization is off for its link, or when the estimate is valid and ::

    guard < d < LINES - MARGIN_BASE - 2D,   d = (y - s - D) mod LINES

Counted from the estimate, a row is unsafe from ``MARGIN_BASE + D`` lines
behind ``s`` to ``guard + D`` lines ahead of it. The part ahead keeps the scan
from overtaking a row while it is written. The part behind covers rows that
the real scan has not yet passed when it runs late against the estimate.

The drift term is ``D = ceil(lines_since_TE / 2^DRIFT_SHIFT)``. It grows with
the lines counted since the last accepted TE, because an error in
``LINE_TIME`` adds up over the frame, and it is applied on both sides of the
estimate, because the error can have either sign. It is rounded up, because
after ``n`` lines the error can reach ``n / 2^DRIFT_SHIFT`` lines, and the
guard's last line is already spent on the phase of the line counter. With the
reset value ``DRIFT_SHIFT = 7``, ``D`` covers a line-time error of up to 1/128
(0.78%) and reaches 15 lines at the end of an 1,812-line frame. With
``MARGIN_BASE = 8`` and a guard of 2, the unsafe band is then 41 lines, about
2.3% of the frame.

The guard is the number of lines the scan can advance before a row issued
now has landed::

    guard = floor((ceil(P / 2) + LATENCY) / LINE_TIME) + 1,   P = B + 5184

``B`` is the row's packed bytes. A packetizer takes a new row only when no
issued row waits behind the one it is sending, so at most one earlier row
stands ahead on the link (at most 4,080 bytes). Queued DCS packets may go out
at the row boundary between the two, which adds a full DCS queue (1,024 bytes).
The builder takes no new row while a packet that is complete in the queue is
being read, so packets completed during that read also go out at the boundary.
At the rated 100 MHz ``reg_clk`` only a few words can be written while a full
queue is read, and the ``0.1 P`` margin below covers them. The remaining 80
bytes hold the packet overhead of both rows, 33 bytes each for
``set_pixel_format``, the two address writes and the pixel packet's header,
opcode and checksum, with 14 bytes to spare. The link moves 2.5 bytes a core
cycle, so ``P`` bytes take ``0.4 P`` core cycles. Half a core cycle a byte
leaves ``0.1 P`` (at least 519 core cycles) for the rounding of each burst's
last word, the idle cycle between bursts and the checksums of queued long
packets, and it makes the division by two a shift. ``LATENCY`` covers the PHY's
start of each burst and the path outside the block. Its reset value is 256 core
cycles (284 ns). If your PHY takes longer to enter high-speed mode, or you
queue many short DCS packets, raise it. The last line covers the phase of the
line counter, since the real scan may be anywhere within line ``s``. For a
full-width RGB101010 row (``B`` = 4,080) at the reset values, ``ceil(P / 2) +
LATENCY`` is 4,888 cycles and the guard is 2 lines.

A TE edge is accepted while the estimate is not valid, or when ``s`` lies
within ``TE_WINDOW`` lines of ``TE_LINE``. The estimate is not valid after
reset and when TE synchronization is enabled, so the first edge is accepted
at any line. A panel that starts out of phase with the reset estimate is
therefore caught at its first TE, instead of having every edge rejected.
Later edges outside the window are counted as glitches and ignored. When no
edge has been accepted for ``LINES + LINES / 2`` lines, the estimate becomes
not valid, ``TE_MISSINGn`` is set, and the link issues no rows until the next
accepted edge.

From the TE edge to the decision the stages are these, counted in core clock
edges after the edge reaches the first synchronizer stage.

=====================  =============================================================
Core clock edge        Event
=====================  =============================================================
1, or 2 if missed      the first synchronizer stage captures ``te``
2 (3)                  the second stage captures, and the edge detect (second stage
                       high, its delayed copy low) is combinational after it
3 (4)                  the tracker loads ``s``, ``s_ahead``, ``hi_limit`` and the
                       valid bit
4 (5)                  compare and pick use the new values, and the decision is
                       registered
=====================  =============================================================

An edge that just misses edge 1, or whose first stage resolves late, is
captured at edge 2, so the decision is registered at most five cycles after
the edge reaches the synchronizer, against the limit of six. The path from
the pin to the first stage is bounded to one core period, so even at that
bound the decision follows the pin within 5 x 1.111 ns + 1.111 ns, which is
six cycles. The synchronizer stands next to the TE pins, so the real path is
far shorter.

Compare, pick and update form a loop of one cycle, because each pick advances
the slot's next row, ring address and buffered count, and the next cycle's
compare reads them. Each slot holds its next row's place in the frame, ``r = y
mod LINES``, which a pick steps and wraps to 0 at ``LINES``, so ``r`` and
``s_ahead`` both lie inside one frame. For each slot the loop computes ``r -
s_ahead`` and ``r - s_ahead + LINES`` in parallel and selects one, compares the
result with the slot's guard and the link's ``hi_limit``, and ANDs in the
slot's valid, link, buffered and overlap bits. A round-robin priority over the
slots then picks one slot for each link, and the winner's registers load their
precomputed successors. The loop closes in one cycle because it reads only
registers. The guard is computed at load, ``s_ahead`` and ``hi_limit`` are
registered in the tracker, the blocker test ORs a registered mask with the
registered "rows to issue" bits, and the successors of the next row and ring
address are kept ready, so the update is a load enable. The path is about 25
gate levels at 24 slots. Synthesis of the scheduler alone at the slow corner
left 14 ps at 16 slots and 4 ps at 24, so the loop also bounds the choice of
``SLOTS``.

A slot whose mask names an older slot that still has rows to issue does not
issue. Rows of overlapping rectangles of one link therefore reach the panel
in load order, and the newer content wins. The two links' picks are
independent, since a slot belongs to one link.

Packetizer
----------

Each link has one packetizer, a pipeline that emits one 64-bit PPI word (8
bytes) a core cycle when nothing stalls it.

1. ``row_reader`` requests one ring word a cycle for the issued row. Data
   arrive two cycles after the grant (SRAM read, then the 8:1 read mux into a
   register).
2. ``byte_realigner`` shifts the word stream by the row's start offset, so
   that the row's first byte becomes byte 0.
3. ``pixel_packer`` passes RGB101010 bytes unchanged, or keeps the upper
   eight bits of each component for RGB888 (12 bytes for each 15-byte pixel
   group).
4. ``packet_builder`` forms the packets, with header ECC and a CRC-16 that
   takes eight bytes a cycle, and a masked form for the packet's last word.
   It reads queued DCS packets from ``dcs_queue``.
5. ``lane_distributor`` places the bytes on the four lanes of a PPI word,
   with its byte valid bits.
6. ``async_fifo`` carries the words to ppi_clk, and ``ppi_transmitter`` runs
   the high-speed request and clock request.

For each row the builder sends ``set_pixel_format`` when the format changes
or after a link reset, then either the two address writes and a
write_memory_start packet, or a single write_memory_continue packet when the
row directly follows the last pixel packet on the same window. Queued DCS
packets go out when no row is being built, and otherwise at the next row
boundary: the builder takes no new row while a command that is complete in
the queue is being fetched, so every such command goes out first. The `interface specification`_ gives the bytes of every packet.
The memory write opcodes are register fields. ``WMC`` resets to 0x2D, the
value of the reference document's section 3, whereas MIPI DCS uses 0x3C for
write_memory_continue (0x2D is write_LUT there), so software programs 0x3C
for a panel that follows DCS.

The link drains 8 bytes a byte clock, which is 8 x 281.25 / 900 = 2.5 bytes
a core cycle, so the pipeline's 8 bytes a core cycle give a margin of 3.2.
Bank conflicts cost each read at most one cycle for the fill unit's write and
one for the other reader, so in the worst case a 16-byte word takes three
cycles. The core side then still delivers 5.3 bytes a cycle in RGB101010 and
4.3 in RGB888, 2.1 and 1.7 times the link's rate. Queued DCS packets come
from the 32-bit queue at 4 bytes a cycle, 1.6 times the link's rate.

Since the core side outruns the link inside a packet, the transmitter starts
a burst once the FIFO holds the whole packet or 8 words, whichever is less.
The longest pause in the core's output inside a packet is the restart of the
row read between the pixel packet's header and its first pixels, about 7
pipeline cycles plus two conflict cycles, which is under 3 byte clocks and so
under 3 words. The threshold of 8 words holds more than twice that. The FIFO
has 16 entries, a power of two for its Gray pointers, more than both the
threshold and the 5 words that the link drains while a freed entry's pointer
crosses back to the core and the next word crosses forward. Inside a long
packet one PPI word therefore leaves on every byte clock. The RTL uses this
threshold and depth, and the bench's sustained workload measures 100% of the
byte clocks carrying a word inside long packets on both links.

Pass-through
------------

The ISP's 256-bit write bus with its 32 byte enables enters on the west edge,
is registered once at the centre of the block, and leaves on the east edge.
The slice is a two-entry buffer, so ``isp_ready`` and ``fab_valid`` both come
from registers. Its reset is ``pt_rst_n``, which the integrator asserts with
the ISP's and the fabric's resets, so a reset of the display pipe never cuts
the ISP's traffic. The slice's flops are scan flops of this block and are
timed with it.

Register port
-------------

``csr_bridge`` carries each access from reg_clk into the core domain with a
four-phase level handshake. The reg_clk side captures the access into
holding registers and raises a request level. The core side sees it through
``sync_bits``, performs the access, stores the read data and raises an
acknowledge level. The reg_clk side sees that, pulses ``csr_ack`` with
``csr_rdata`` and lowers the request, and the core side then lowers the
acknowledge. A new request is raised only when the synchronized acknowledge
is low. The register file, both queue windows and all status are in the core
domain, and the data words cross only while the handshake holds them stable.

A toggle handshake is not used because it repeats or loses an access when one
side is reset alone. A reset returns that side's toggle to 0 while the other
keeps its value, and the difference then reads as a new request or as an
acknowledge that never came. With levels, a side that is reset returns to
idle low, and the other side finishes the access in progress and waits for
the levels to agree, so no access is repeated or lost.

Scan and clock gating
---------------------

Every functional flop is a scan flop (SDFH, swapped in for the synthesized
flops). ASAP7's SDFH has only an inverted output, so the chains invert. There
are 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chains do not cross clock
domains, so no lockup latch is needed, and they are split between the domains
by flop count after the first synthesis. No chain ends on a synchronizer's
first stage. Clock gates are the kit's ICG behind ``clock_gate``, with the
test enable driven by ``scan_en``. They gate the slot registers, the
pass-through entries, packetizer stages, FIFO entries and the register file.

The chains are stitched after global placement, each in lanes of 4 um that
run west to east and back. Within a lane the flops behind one clock gate are
kept together, because the tree balances gated branches only coarsely and a
shift path from one branch to another meets 20 to 35 ps of skew against a
hold slack of about 15 ps at zero skew. Ordering by gate within each lane
therefore keeps most shift paths free of hold buffers.

Sizes and margins
-----------------

Outline
~~~~~~~

The macros take 8 x 16.72 x 84.0 + 16.72 x 21.6 + 2 x 8.36 x 42.0 =
11,236 + 361 + 702 = 12,299 um2. Before the RTL the standard cells were
estimated at about 7,000 um2, which gave a core of about 270 x 135 um.

The netlist at 8 slots that the outline was frozen on has 40,476 cells of
6,268 um2. The floorplan adds 5,277 tap cells, and at 53% utilization of
cells, taps and macros the core needs 35,322 um2. At 2:1 that is 492 rows of
0.270 um and 4,924 sites of 0.054 um, so the core is 265.896 x 132.840 um. A
margin of 2.16 um on each side makes the die 270.216 x 137.160 um, for which
sign-off reports ``die_area_um2`` = 37,063 and ``core_area_um2`` = 35,322.
This outline was fixed at RTL freeze and is kept by the floorplan stage
(``frozen_rows`` and ``frozen_sites`` in ``flow/settings.tcl``). At the
floorplan of the release sign-off of
`runs/lines_write.rst <../runs/lines_write.rst>`_ the netlist at 9 slots fills
the same core to 54.00%, the grade's netlist, synthesized at high effort, to
54.30%, and release 2.1's to 53.85%. A frozen outline cannot grow with its
netlist, so the floorplan stage and its check allow it up to one and a half
points over its target, while a level sized afresh keeps half a point both
ways.

Ring capacity
~~~~~~~~~~~~~

A half line is 272 pixel groups of 15 bytes, 4,080 bytes, and a row that
starts mid-word takes at most 256 words. To keep a link busy across row
boundaries, its half holds the row being sent, the issued row waiting behind
it, the row that the composer is filling, and one more that lets the fill run
ahead while a sent row's report is still on its way back. Four rows of 256
words make 1,024 words a half and 2,048 words in all, exactly the eight banks
of 256 words.

Link rate
~~~~~~~~~

Each link has 4 lanes at 4.5 Gb/s, which is 2.25 GB/s. At a byte clock of
281.25 MHz that is 8 bytes a byte clock, one 64-bit PPI word, and at 900 MHz
it is 2.5 bytes a core cycle. A full half frame of RGB101010 (1,812 rows of
4,080 bytes) takes about 3.3 ms of link time, less than half of a frame at
the reset ``LINE_TIME`` (1,812 lines of 4.44 us, 8.05 ms).

Port timing budgets
~~~~~~~~~~~~~~~~~~~

The external budgets leave the following time inside the block, after the
setup uncertainty. That time must hold the wire and logic between the pin and
the port register, with the register's setup or clock-to-output.

======================  ========  ==================  =========  ===========
Ports                   Budget    Counted from        Period     Left inside
======================  ========  ==================  =========  ===========
``cmp_*``               444 ps    mean clock arrival  1,111 ps   634 ps
``isp_*``, ``fab_*``    556 ps    mean clock arrival  1,111 ps   522 ps
``ppi0_*``, ``ppi1_*``  1,600 ps  ``ppi_clk`` pin     3,555 ps   1,848 ps
``csr_*``               3,500 ps  mean clock arrival  10,000 ps  6,200 ps
======================  ========  ==================  =========  ===========

The composer's input register and ``cmp_ready`` registers stand within a few
tens of microns of their pins. The pass-through spans about 135 um on each
side of its central register, which leaves most of the 522 ps for the
repeaters on that wire. The PPI budget counts from the ``ppi_clk`` pin,
because the PHY samples with its own clock, so the 1,848 ps must also hold the
ppi_clk tree's insertion delay. The minimum delays are 0 ps, so for hold each
port path only has to exceed the register's hold time and the 8 ps
uncertainty.

IR drop
~~~~~~~

The specification's limit is 3% static drop per rail at 1.25 times the power
of the virus vectors. Static drop is linear in current, so that equals the
locked limit of 2.4% at the virus power itself, and the virus run is the
sign-off power workload. The factor of 1.25 is applied to the whole virus
power, SRAM included. That is the stricter reading, since scaling only the
standard cells would allow up to 3% over the SRAM-dominated bank row. The
virus vectors must draw at least 1.3 times the standard-cell power of the
sustained run.

Sign-off's power and IR checks use the typical corner, which in ASAP7 has a
0.70 V supply, so the limit is 0.70 V x 2.4% = 16.8 mV per rail. The grid is
planned for 15 mV and keeps 1.8 mV in reserve, which also keeps it within
2.4% of the slow corner's 0.63 V. The 15 mV are split between the parts of
the path as follows.

==============================================  ==========
Part of the path                                Budget
==============================================  ==========
M1 and M2 rails and their vias up to M5         2 mV
M5 to M7 straps, their vias and SRAM M4 pins    3 mV
M8 and M9 straps                                7 mV
bump feed (16 um pad on M9)                     3 mV
==============================================  ==========

The bank row sets the drop. Its eight banks draw 8 x 6 mW = 48 mW in about 190
x 84 um (15,960 um2), which is 3.0 W/mm2 before any logic. That is 48 mW /
0.70 V = 69 mA on each rail. Each rail has one bump per 5,000 um2, so about
three of each rail lie over the row and each feeds about 22 mA. Taken as a
sheet of ``R`` ohm per square, the M8 and M9 mesh drops ``I R / 2 pi x (ln(40
/ 9) - 0.5)``, about ``0.16 I R``, between the edge of a pad (radius about 9
um) and the edge of the bump's own area (radius about 40 um). M8 and M9 have
about 0.4 ohm per square, so a rail that covers a quarter of each layer gives
``R`` = 1.6 ohm and a drop of about 5.6 mV, within its 7 mV. A sparse mesh
scaled to this density reaches about 2.6% (see the `design review`_), which is
why the row gets the dense straps below. M1 and M2 rails carry one row's
current for a few microns to the nearest M5 strap, which is well under 1 mV
even at 3 W/mm2. The current in the middle band depends on the virus vectors,
and the first IR map at virus power replaces these estimates.

First strap plan over the bank row, for each rail:

=====  ==========  ========  ===================  ==================================
Layer  Direction   Width     Pitch for each rail  Purpose
=====  ==========  ========  ===================  ==================================
M4     horizontal  0.096 um  0.768 um             SRAM supply pins (in the macro)
M5     vertical    0.216 um  2.16 um              crosses every M4 supply pin
M6     horizontal  0.288 um  4.32 um              leaves tracks for the write bus
M7     vertical    0.544 um  4.32 um              stacked on the M5 straps
M8     horizontal  2.0 um    8.0 um               25% of the layer (2.0 um is its
                                                  widest strap)
M9     vertical    2.0 um    8.0 um               25% of the layer, two straps of
                                                  each rail under every pad
=====  ==========  ========  ===================  ==================================

Pass-through band
~~~~~~~~~~~~~~~~~

The pass-through band is the run of rows that holds the pass-through
registers, just below the bank row, where the bus crosses the read ports and
both links' readers. The core grid there has M5 straps of 0.12 um, M6 straps
of 0.288 um and M7 straps of 0.544 um, a VDD and VSS pair every 5.4, 5.4 and
10.8 um. With their spacing they take 6% of the M5 tracks, 13% of the M6
tracks and 11% of the M7 tracks. Over the banks the straps stand 2.5, 2 and 2
times as dense on M5, M6 and M7.

The two maps set the budget. On the layout of the release sign-off of
`runs/lines_write.rst <../runs/lines_write.rst>`_, the IR map at 1.25 times
the virus power (``make ir-map``) gives a worst drop of 8.0 mV on VDD and
6.6 mV on VSS in the band, against the limit of 21 mV. The congestion map
(``scripts/congestion_map.py`` on the global router's report) counts 49 of the
268 gcells over the router's adjusted capacity in the band, and every gcell
there still has free tracks once the router's 25% reserve is counted. The band
could give up half its M6 straps for 6% more M6 tracks and about 1 mV more
drop, but routing closes without them, so the band keeps the core grid's
straps and adds none. Clock buffers are kept out of it (see
`Clock structure`_).

Floorplan
---------

The outline is a 2:1 rectangle of about 270 x 135 um with its long axis east
to west. The floorplan follows the data flow from north to south.

The eight banks stand in a row along the north edge, in the middle 190 um of
the width, as four pairs that face each other across a pin channel of about
14 um. The composer input register stands at the north end of the two middle
channels, under the ``cmp_*`` pins, and the write data reach every bank over
the macros on M6. Below the bank row, a middle band holds the read muxes, the
scheduler and, at the centre, the pass-through registers. The south band
holds link 0 in its west half and link 1 in its east half, each with its
reader and realigner, mirrored, with their PPI and TE pins below them. The DCS
queue of each link stands at that link's end of the bank row, near the south
corner. The rectangle queue stands at the east end, next to the register
file.

The placer does not find this order by itself. Left free, it draws the
scheduler east towards the rectangle queue and the register file, and pulls
link 1's pipeline well west of its PPI pins and DCS queue. The
global placement step therefore labels every cell with its unit, the
registers by name and the gates between them by the units of the cells that
share their nets, and fences three units while it runs: every cell of
``u_packetizer0`` (link 0) in the south band's west half, every cell of
``u_packetizer1`` in its east half, both 28 um high, and every cell of
``u_pass_through`` in a box 80 um wide at the middle of the band above them.
A fence keeps other cells out while global placement runs. The scheduler, the
trackers, the read ports, the register file and the line fill are placed
freely around the fences. The fences come off as soon as global placement
ends, before any buffer is added, since the buffers that repair and the tree
add belong to no unit, and detailed placement keeps the cells where global
placement put them. A narrower middle fence that also holds the scheduler
and the read ports packs them too tightly for the global router
(``runs/closure.rst``).

The macros' pins are all on the left edge, on horizontal M4. Macros are
therefore placed in R0, MY, MX or R180 and never turned by 90 degrees. In
each pair the west bank is MY and the east bank R0, so both face the channel.

============  =====  ====================================================================
Edge          Pins   Contents
============  =====  ====================================================================
north         135    ``cmp_*`` over the middle channels, ``core_clk`` and ``core_rst_n`` at
                     the middle
south         154    ``ppi0_*`` and ``te0`` in the west half, ``ppi1_*`` and ``te1`` in
                     the east half, ``ppi_clk`` and ``ppi_rst_n`` at the middle
east          372    ``fab_*`` just above the DCS queue, ``csr_*``, ``reg_clk`` and
                     ``reg_rst_n`` beside the register file
west          309    ``isp_*`` just above the DCS queue, ``pt_rst_n``, ``scan_en``,
                     ``test_mode``, ``scan_in``, ``scan_out``
============  =====  ====================================================================

Pins on the north and south edges use M5, and pins on the east and west edges
use M4. The 290 pass-through pins of each side span 42 um of the edge, from
the top of the DCS queue upwards. The pass-through enters and leaves at the
same height, and its registers stand at the middle, so each half of its path
is about 135 um, and it crosses the read muxes and realigners, where the
virus current concentrates.

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry power alone. The grid has M1
and M2 rails along the cell rows, stacked straps on M5, M6 and M7, and M8 and
M9 straps. Power comes from bumps on a 50 um pitch across the whole block, in
a checkerboard in which the four neighbours of each bump are of the other
rail. Each bump is modelled as a 16 um pad on M9, with feed points on the M9
straps under it. Every SRAM gets M5 straps across its M4 supply pins.

The grid is derived over the bank row first, with the straps of the table
above. Over the banks only the write bus uses M5 to M7, so the straps there
are dense. M8 and M9 keep the same straps over the whole block, since they
carry no signals. In the middle band the bus, the bank outputs and the M5 to
M7 straps compete for the same tracks, so the strap widths and pitches there
are set from the IR map and the congestion map together (see `Pass-through
band`_).

Clock structure
---------------

The core_clk pin stands at the middle of the north edge, above the bank row,
and its tree serves the bank row's channels, the middle band, both
packetizers' core sides and the register file. The ppi_clk tree serves the two
south clusters from its pin between them, and the reg_clk tree stays at the
east edge with the register port.

The SRAM clock pins are taken off the tree before it is built and hung
afterwards on a branch of their own: one buffer at the middle of the eleven
clock pins, driven from the root buffer, and one buffer beside each pin. The
branch is meant to clock the SRAMs ahead of the registers that write them.
A macro input's hold check is

    ``t_launch + d_min >= t_sram + t_hold + u_hold + m``

with the macros' hold time ``t_hold`` of 50 ps, the hold uncertainty
``u_hold`` of 8 ps and the flow's hold margin ``m`` of 5 ps. The shortest
launch ``d_min``, clock to output of a scan flop and the shortest wire at the
fast corner, is about 20 ps, and launching registers stand up to 15 ps either
side of the register mean. An SRAM clocked at the mean therefore needs about
60 ps of hold buffers on each input, and one clocked 60 ps ahead needs none.
That lead costs the write paths the same 60 ps of setup at the fast corner and
about 100 ps at the slow corner, which their slack covers (see the table
below). It gives the read paths as much setup and takes as much hold from
them, which the SRAMs' clock-to-output of 218 ps (196 ps with the early
derate) covers.
The clock tree step prints each SRAM's arrival against the target of the
register mean less 60 ps (``sram_clock_lead`` in ``flow/settings.tcl``).
The target is a guide, not a limit: the criterion is that the SRAM inputs
meet hold without padding, and hold repair still pads any that do not.

The branch reaches every SRAM ahead of its registers, though by different
amounts, since the wires to the corners are long (``make layout-sram-clock``
on the layout of the release sign-off of
`runs/lines_write.rst <../runs/lines_write.rst>`_). Slacks are those of the
final layout, after repair:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - SRAM
     - Lead, FF (ps)
     - Input hold, FF (ps)
     - Write setup, SS (ps)
     - Read setup, SS (ps)
     - Read hold, FF (ps)
     - Read hold, SS (ps)
   * - line banks 0 to 7
     - 42 to 70
     - 42 to 69
     - 170 to 343
     - 514 to 603
     - 161 to 223
     - 166 to 250
   * - DCS queues
     - 27 and 41
     - 42 and 45
     - 231 and 196
     - 667 and 669
     - 161 and 143
     - 134 and 113
   * - rectangle queue
     - 50
     - 38
     - 262
     - 830
     - 129
     - 98

Input hold comes out higher than the derivation's worst case, because the
write data reach the banks over long wires, so ``d_min`` is well above 20 ps
on most inputs. Across the eight banks it stays within 7 ps of the lead, but
not across the queues, whose launching registers and wires differ: the DCS
queue of link 0 has the smallest lead and more input hold than the
rectangle queue. Hold repair still places
38 hold buffers at SRAM inputs (``make
buffer-report``).

A core_clk pin at the middle of the south edge, among the links and the
scheduler, would give the logic more setup slack, but from there the branch
cannot reach the SRAMs ahead of their registers, so the pin stands at the
north edge.

Clock buffers are kept out of the pass-through band, the fewest rows that
hold nine in ten of the pass-through registers. After the tree is built, each
clock buffer in the band is moved two rows below it and legalized, because
the bus and the read ports there take the tracks and the virus current.
In the final layout none of the
982 clock buffers stand in the band (``make clock-band``),
and sign-off's skew check holds the pass-through registers, which are port
registers, within 12.6 ps of the mean at SS.

Timing repair runs one corner at a time: after the tree, setup and the slow
corner's hold in a session with the slow libraries alone, then the fast
corner's hold in both modes in a session with the fast libraries alone; at
global routing the slow corner again, and on the routed database the fast
corner's hold ECO. The final timing stage then reports both modes at each
corner in a session of its own and stops the flow on any negative slack, so a
setup loss from the fast corner's hold buffers or a slow hold miss in the
shift mode would end the run. The port budgets count from
the register nearest the mean arrival at the loaded corner, and with both
corners loaded one register would have to serve both, so each session loads
one corner, as sign-off does. The flow's worst hold at the fast corner then
agrees with sign-off's within 0.2 ps, and its worst setup
at the slow corner lies 16.3 ps below sign-off's.

Hierarchy
---------

The design is hardened as one flat level, ``cocoara_dsi``. Flat timing across
a hierarchy therefore does not apply, and the IR limit is not shared out
between levels.

Release 1.1: TE edge select as a functional ECO
-----------------------------------------------

Release 1.1 lets software pick the falling TE edge on each link (``CTRL`` bits
2 and 3, specified in `interface.rst <interface.rst>`_). The select acts on the
edge detector behind the tracker's synchronizer, which compares the second
stage with its registered copy ``te_last``, so no crossing, port or memory is
added. A change of the select is found at the ``CTRL`` write itself, as the
write's data bits 3:2 against the register, so the only new registers are the
two ``CTRL`` flops. The change gates the tracker's ``accept``, clears the valid
bit and holds back ``TE_GLITCHn`` and ``TE_MISSINGn`` in that cycle.

The change is made on the routed database of release 1.0, which ``make``
rebuilds from the 1.0 sources, and ``eco/te_edge/start.sha256`` pins the
database and DEF that it starts from. The 1.1 sources are one patch,
``eco/te_edge/te_edge.patch``, which the build applies to a copy in
``build/te_edge/src`` and synthesizes with the 1.0 script. The ECO then runs
these stages on the 1.0 final database:

#. ``scripts/eco_cones.py`` gives every net of the 1.0 and 1.1 netlists a
   signature by simulating 16,384 patterns, with the registers, ports, macro
   outputs and clock gates as leaves matched by name. A register input whose
   signature differs, or whose cone reads a new register, has changed. Where
   one old net, given the value of a new net, corrects every changed input it
   reaches and leaves every other one as it was, the old net's loads move to
   the new net. Otherwise the new cone is copied gate by gate down to nets
   that the 1.0 layout holds.
#. ``flow/eco_patch.tcl`` creates the new gates and the two ``CTRL`` flops as
   scan flops on the clock and scan enable of ``ctrl[1]``, moves the loads,
   sweeps the gates left driving nothing, splices the two flops into
   ``ctrl[1]``'s chain directly after it, places the new cells in free sites
   with every 1.0 cell locked, and routes the touched nets incrementally.
#. ``flow/eco_setup.tcl`` repairs slew and setup at the slow corner with every
   cell but the patch's under ``dont_touch``, and without buffer removal.
#. The flow's own hold ECO, final and timing stages follow at the fast corner
   and at each corner, unchanged.

Because synthesis restructures the whole netlist when one register's logic
changes, a comparison by structure finds thousands of changed inputs. By
simulated function it finds the real 162: every
register of both trackers that reads ``accept``, the two valid, glitch and
missing bits and ``read_data`` bits 2 and 3. Moving the loads of each
tracker's ``accept`` corrects 154 of them, so the
trackers keep their 1.0 line, drift and limit logic. The patch is
49 gates and the two flops, 24 dead
gates are swept, and 132 nets are routed after the
patch and 14 after setup repair
(``build/te_edge/layout/edits.log`` and the patch and setup logs).

Signatures only propose. Every substitution is proved sink by sink with an SMT
solver (``z3``): each corrected input takes its new function, and each
untouched one keeps its old one. Every old net that the copied cones read in
place of a new net is proved equal to it, and a refuted one is not taken,
because a substitution taken on signatures alone can drop a term that the
patterns never exercise. Whether a register input has changed at all still
rests on simulation, so the ECO netlist is proved equal to the 1.1 RTL by
``make te-edge-equivalence``. Sign-off's ``rtl`` check passes on it, but
rests 31 CRC registers on random cycles, not on a proof. Sign-off's
``equiv`` check, which compares it with the patched RTL
synthesized anew, decides every register but five CRC registers of the
packet builders: the ECO keeps release 1.0's CRC gates, the new synthesis
builds the same logic with other gates, and the check leaves their next
state undecided. That miss stands in ``signoff/pending`` as a fault of the
command (`runs/open_checks.rst <../runs/open_checks.rst>`_).

The new ``accept`` depends on the register port's decode, through
``fall_change``, and enters the same ripple chain of the line-time counter as
in 1.0. Copying the trackers' cones whole would put a second 16-stage chain
behind it, far beyond the slow corner's period, so the substitutions keep the
1.0 chain and only the decode in front of it is new. Setup repair then runs
on the patch cells alone, with a 20 ps margin for the flow's known pessimism
at the slow corner.

Both levels' sign-off configurations include ``signoff/cocoara_dsi.common.toml``
(modes, SRAMs, power, scan, crossings) beside the same locked limits. The ECO's
configuration adds a ``[frozen]`` table that keeps pins, pin order, outline,
placement and the clock tree of the 1.0 database and excepts exactly the swept
gates and the two new flops, which ``scripts/eco_frozen.py`` writes from the
patch stage's lists, and goals on the cells added and removed and the nets
rerouted.

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 is the function of release 1.1 laid out afresh with ``core_clk`` at
1.000 ns, for a chip variant that runs the memory fabric and the ISP faster. It
is a level of its own, ``cocoara_dsi_1ghz``, beside the two 900 MHz releases.
The grade takes release 1.0's outline, pins, pin order and bumps, so that it
drops into the same place in the chip, and everything inside the outline is
its own: cells, placement, clock trees, hold buffers and wires.

The grade's sources are the patched copy of release 1.1 in
``build/te_edge/src``. ``grades/1ghz/grade.mk`` runs the release's own
synthesis and layout rules on that copy, with the grade's constraints
(``constraints/1ghz/``), its settings file (``grades/1ghz/settings.tcl``,
read after ``flow/settings.tcl``) and its build folder ``build/1ghz``. The
900 MHz releases read none of these. The flow scripts are shared. The grade's
pin stage, ``flow/pins_copy.tcl``, places every signal pin on its shapes in
release 1.0's committed abstract ``views/cocoara_dsi.lef``, in place of the
pin placer.

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

The port budgets stay at their absolute values, because the wires outside the
block do not get shorter, so the time left inside the block falls by the
period's 111 ps on every core-clock port.

======================  ========  ==================  =========  ===========  ===========
Ports                   Budget    Counted from        Period     Left inside  At 900 MHz
======================  ========  ==================  =========  ===========  ===========
``cmp_*``               444 ps    mean clock arrival  1,000 ps   523 ps       634 ps
``isp_*``, ``fab_*``    556 ps    mean clock arrival  1,000 ps   411 ps       522 ps
``ppi0_*``, ``ppi1_*``  1,600 ps  ``ppi_clk`` pin     3,555 ps   1,848 ps     1,848 ps
``csr_*``               3,500 ps  mean clock arrival  10,000 ps  6,200 ps     6,200 ps
======================  ========  ==================  =========  ===========  ===========

Each half of the pass-through keeps 411 ps for about 135 um of wire between
the pin and the central register, with the register's setup or
clock-to-output. The budgets count from the mean clock arrival at the port
registers, and the same flops capture ``isp_*`` and launch ``fab_*``, so
skewing their clock would give one half what it takes from the other. The
halves are closed by the position of the register between the two edges, by
sizing and by buffering.

Every crossing and asynchronous input is bounded by one core period, now
1.000 ns, in both modes. The TE edge still reaches the scheduler's decision at
most five core cycles after it enters the synchronizer, so with the 1 ns bound
on the pin-to-flop path the decision follows the pin within 6 ns, which is the
limit of six core cycles. The shift mode keeps its 100 MHz clocks and port
delays, and only its crossing, TE and reset bounds move to 1.000 ns with the
limit on every ``set_max_delay``.

The scheduler's compare and pick still close in one cycle. The grade takes
111 ps from the loop, which must be won back in synthesis and placement. The
grade is synthesized at 1.000 ns with high effort, which builds at medium and
high effort and keeps the better netlist. By the synthesis tool's own layout
estimate the kept netlist meets 1.000 ns with 0.6 ps to
spare.

IR drop at 1 GHz
~~~~~~~~~~~~~~~~

The SRAMs keep their energy per access, so their stated power rises with the
clock to 6.667 mW for each 256x128 bank and 2.222 mW for each smaller macro, 60
mW in all at one access a cycle, against 54 mW at 900 MHz. The standard cells'
dynamic power rises in the same proportion. The drop at 1.25 times the virus
power with the stated SRAM power therefore grows by about 11% over release
1.0's, against the limit of 3%. The grid, the bumps and their
feed points are release 1.0's, and sign-off's drop at the virus power is held
to the locked 2.4%.

Spare cells
~~~~~~~~~~~

As a new base layout, the grade carries spare cells for later metal-only
ECOs, about 1% of the placed cells. A group holds the gates that a small logic
fix most often needs, with a tie cell for its inputs and one scan flop:

==========================  =======  ==========================================
Cell                        Count    Use
==========================  =======  ==========================================
``INVx2_ASAP7_75t_R``       3        inversion, polarity fixes
``NAND2x1_ASAP7_75t_R``     2        gating, decode
``NOR2x1_ASAP7_75t_R``      2        gating, decode
``AOI21x1_ASAP7_75t_R``     1        an AND-OR term in one gate
``OAI21x1_ASAP7_75t_R``     1        an OR-AND term in one gate
``BUFx2_ASAP7_75t_R``       1        a repeater or a delay for hold
``SDFHx1_ASAP7_75t_R``      1        a register, on ``core_clk``
``TIELOx1_ASAP7_75t_R``     1        ties the inputs of the group low
==========================  =======  ==========================================

A group is 12 cells. 1% of about 48,000 placed cells is 480 cells, so the
layout holds 40 groups. They stand on an even grid over the core whose pitch is
the square root of the open area over the group count. The open area is the
core less the macros with their halos and less the bank row with the 10 um
band below it, where the virus current and the pass-through concentrate. That
gives a pitch of about 19.6 um, a grid of 14 by 7 points of which 43 clear the
keep-outs, and 40 groups on them. The gates and tie cells are ``dont_touch``,
so that repair neither sizes nor removes them. The flops are left free, with
their clocks on ``core_clk``, so that the tree builder hangs them on the
tree and no register is unclocked. Their data, scan input and scan enable are
tied low, and they join no scan chain. The spares add about 0.15 points of
utilization. The floorplan check counts them by region, and fails on a spare
in the bank row's band, a spare flop on a chain, an untied input or a missing
``dont_touch``.

Release 2.1: update-done interrupt
----------------------------------

Release 2.1 adds ``UPDATE_DONE0`` and ``UPDATE_DONE1`` to ``IRQ_STATUS``, with
their enables, as specified in `interface.rst <interface.rst>`_. Its patched
sources are laid out afresh in release 2.0's outline, pins and bumps with the
grade's flow, settings and spare plan.

Function
~~~~~~~~

Each link's busy term is the OR of existing registered nets: the register
file's push stage (``rect_push_pulse`` with ``rect_push_side``), the queue
level, the pop in flight (``pop_busy``), the loader holding the link's
descriptor (``load_state[1]`` with ``load_link``) and the link's slot count.
The loader is judged from ``load_state[1]`` because ``load_link`` is written
only when the descriptor arrives. Until then the pop in flight holds the link
busy, and the two terms overlap by no gap. One ``update_busy`` flop a link
holds the last cycle's busy term, and the event is ``update_busy`` and not
busy. The flops clear to idle, so no reset sets a bit. The six new registers
clear synchronously from the register file's reset, and ``update_enable``
takes a data mux in place of a clock gate.

The RTL, model and testbench changes stand in one patch,
``eco/update_done/update_done.patch``, applied after the TE-edge patch to a
copy in ``build/update_done/src``. The patched RTL is synthesized at 1.000 ns
with the grade's script and effort. That netlist is ``files.synth`` of the
level and the reference of its proofs.

Layout
~~~~~~

``eco/update_done/update_done.mk`` lays out the patched netlist at 1.000 ns
into ``build/update_done`` with the grade's flow, settings
(``grades/1ghz/settings.tcl``) and spare plan. Its rules are
``update-done-place-global``, ``update-done-place``, ``update-done-layout``,
``update-done-check-placed``, ``update-done-function`` and
``update-done-signoff-run``, and ``eco/update_done/checks.mk`` adds the
release's own checks and views. The layout takes release 2.0's outline, pins
and bumps, which are release 1.0's, and everything inside the outline is its
own. It carries 480 spares in the grade's 40 groups and uses none of them.

The sign-off configuration ``signoff/cocoara_dsi_1ghz_update_done.toml`` keeps
release 2.0's pins, pin order and outline against
``build/1ghz/layout/6_final.def`` in its ``[frozen]`` table. It sets no goal
on cells added, removed or resized, nor on rerouted nets. CI runs the
release's flow through global placement (``make
update-done-place-global``).

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 is the function of release 2.1 laid out afresh at release 1.0's
900 MHz in an outline about 17% smaller, for a cost-reduced chip of the same
family that gives the main-panel pipe a smaller slot. It is a new base
layout and a level of its own, ``cocoara_dsi_compact``, beside the four
earlier levels. Its targets are release 1.0's, with the die held to at most
31,000 um2.

The derivative's sources are release 2.1's patched copy in
``build/update_done/src`` (the 1.0 RTL with the TE-edge and update-done
patches). ``derivatives/compact/compact.mk`` runs the release's synthesis and
layout rules on that copy with release 1.0's constraints, its own settings
file ``derivatives/compact/settings.tcl`` and its build folder
``build/compact``. The released levels read none of these. The flow scripts
are shared, and every option that the derivative takes from them leaves the
released levels' results as they were, which ``make released-check`` holds
to the pinned hashes.

Outline
~~~~~~~

The outline is counted as release 1.0 counted its 53%: cells, taps and macros
over the core at the floorplan of the first netlist, with the same 2.16 um
margin, before the spare cells are placed. The first netlist of release 2.1's
sources at 1.111 ns had 41,594 cells of 6,433.8 um2 beside 12,299.2 um2 of
SRAMs. At 65% and 2:1 the floorplan stage settled on 446 rows of 4,464 sites
with 4,672 taps of 135.2 um2, 18,868 um2 of cells, taps and macros in all.
Against release 1.0's outline:

==============================  ==================  ==================
Figure                          Release 1.0         Release 3.0
==============================  ==================  ==================
Target utilization              53%                 65%
Rows and sites                  492 x 4,924         446 x 4,464
Core                            265.896 x 132.840   241.056 x 120.420
Die                             270.216 x 137.160   245.376 x 124.740
Die area                        37,063 um2          30,608 um2
==============================  ==================  ==================

The die is 17.4% smaller than release 1.0's and 392 um2 under the limit, which
is left for netlist growth. The settings freeze the outline, and at the
floorplan of the release sign-off of
`runs/lines_write.rst <../runs/lines_write.rst>`_ the released netlists fill
it to 65.42% (release 3.0) and 65.77% (release 3.1), within the allowance for
a frozen outline.

Floorplan
~~~~~~~~~

The banks keep their height of 84 um, so the room under the bank row
shrinks. The row stands on the 2.16 um grid of rows and M4 tracks at
y = 36.72 um, 1.86 um below the core's top, which leaves 32.56 um of core
under its halo (release 1.0: 45.52 um). The DCS queues are 42 um high, taller
than that band, so they stay in the south corners and the row starts east of
the west queue, at x = 14.53 um. The row keeps release 1.0's 190.08 um with
channels of 14.0 um, because the channels carry the write data down to every
bank and the bank outputs up to the read muxes.

The cells of each unit decide what fits in the band. At global placement in
the release sign-off of `runs/lines_write.rst <../runs/lines_write.rst>`_ they
take:

=========================================  ============================
Unit                                       Area (um2)
=========================================  ============================
Link 0 (``u_packetizer0``)                 2,148
Link 1 (``u_packetizer1``)                 2,159
Scheduler, trackers and read ports         1,848
Register file, bridge and rectangle queue  521
Line fill                                  401
Pass-through                               275
=========================================  ============================

The band holds 7,174 um2 of rows beside the DCS queues, so the two links alone
fill 60% of it, against 58% in
release 1.0's 28 um fences. The links
therefore take the whole band, in fences 30.5 um high, and the pass-through
cannot stand above them as it did in release 1.0. The wires that cross the
middle of the die decide where it goes instead: the 288 bus wires, the 128
write-data wires from the line fill to the banks of the other half, the bank
outputs on their way to the read muxes of the other link, and the
scheduler's slot fields. Over the banks only M5 to M7 are free (the SRAMs
block M1 to M4), and M6 is the only horizontal layer there, so many of these
wires cross over the banks or run along the band's middle. With the
pass-through in the band as well, the band's M2 and M4 overflow. The
pass-through registers therefore stand in the third pin
channel from the west (x = 126.3 to 140.3 um), level with the bus pins, so
that the bus crosses the die straight over the banks on M6. Release 1.0's
bank grid puts 31 M6 straps of each rail, 0.288 um wide, across each bank,
which takes about 28% of the 1,312 M6 tracks over the 84 um of the row. At
twice that pitch the straps take 14%.

The rectangle queue leaves the north-east corner. It follows the bank row's
east end 2 um from the last bank, mirrored so that its pins face east, where
the register file stands between it and the east edge. The east edge then
keeps its whole height for pins.

Pins
~~~~

Each interface keeps its edge and its order along the edge, so that the
chip's channels keep their order. Neither released pin stage can do this on
a new outline, since copying release 1.0's shapes puts them off the die and
the pin placer reorders pins within a region. ``flow/pins_order.tcl`` reads
release 1.0's abstract, sorts each edge's pins by their place on it, and lays
each group of pins evenly over a stretch of the new edge on the nearest free
track of the same layer, at least two tracks apart. It fails if a group is
not the next run of pins on its edge or if the result leaves release 1.0's
order, and the floorplan check compares every edge's order with the
abstract's again.

=====  =====  ===================================================================
Edge   Pins   Stretches on the new die (um)
=====  =====  ===================================================================
north  135    lower half of ``cmp_*`` over the second channel (78.8 to 92.8),
              ``core_clk`` and ``core_rst_n`` at the row's middle (109.5), upper
              half over the third channel (126.3 to 140.3)
south  154    ``ppi0_*`` over 41.3 to 81.3, ``te0``, ``ppi_clk``, ``ppi_rst_n`` and
              ``te1`` at the middle, ``ppi1_*`` over 164.0 to 204.0
west   309    ``isp_*`` over 46.2 to 87.9, test pins and ``pt_rst_n`` over 89.9 to 120.7
east   372    ``fab_*`` over 46.2 to 87.9, register port over 89.9 to 120.7
=====  =====  ===================================================================

The east edge is the tight one. Its 290 bus pins take 41.8 um at one and a
half pin pitches each, as in release 1.0, and with the rectangle queue in
the north-east corner the register port's 82 pins would have had 7.4 um,
fewer than the 78 two-track slots they need. With the queue moved off the
edge they have 30.8 um (release 1.0: 20.4 um).

Bumps and IR drop
~~~~~~~~~~~~~~~~~

The checkerboard keeps its 50 um pitch and 16 um pads. On a die of 245.4 x
124.7 um it has 5 columns and 3 rows. Centred, its columns would stand at
22.7, 72.7, 122.7, 172.7 and 222.7 um, so that only three lie over the bank
row (x = 14.5 to 204.5 um). The first column is therefore set at 30 um:

======  ============  ============  ============
Column  y = 12.37 um  y = 62.37 um  y = 112.37 um
======  ============  ============  ============
30      VDD           VSS           VDD
80      VSS           VDD           VSS
130     VDD           VSS           VDD
180     VSS           VDD           VSS
230     VDD           VSS           VDD
======  ============  ============  ============

Four columns and two rows, eight bumps with four of each rail, lie over the
bank row, as in release 1.0, which feeds the same eight banks at the same
pitch. The bank row's drop should therefore stay near release 1.0's at the
virus power, with the halved M6 straps adding about 0.7 mV (0.1%) on the M5
straps between M6 crossings. The logic outside the row draws the same current
from 7 bumps instead of 10, which raises its drop by about 40%. The rectangle
queue, whose nearest VDD bump in release 1.0 stands 50 um away, has a VDD bump
7 um from its east edge.

With the core grid's M5 straps 5.4 um apart, the short rows of the pin
channels, under the pass-through's output repeaters at the foot of the third
channel, would carry a drop over the locked 2.4% on VSS. The channels
therefore get M5 straps at the banks' 2.16 um over their width. Like every
core strap they run the core's whole height, so the band below the channels
gets them too. ``make compact-ir-place`` maps the drop of the first placement
at the virus power, with wires estimated from the placement and ideal
clocks.

Spare cells
~~~~~~~~~~~

As a new base, the derivative carries about 1% spare cells. A small logic
fix in the register file, the likeliest place for a later metal-only change,
is built mostly of two-input gates, so a group here holds four ``NAND2`` and
four ``NOR2``, twice the grade's:

==========================  =======
Cell                        Count
==========================  =======
``INVx2_ASAP7_75t_R``       3
``NAND2x1_ASAP7_75t_R``     4
``NOR2x1_ASAP7_75t_R``      4
``AOI21x1_ASAP7_75t_R``     1
``OAI21x1_ASAP7_75t_R``     1
``BUFx2_ASAP7_75t_R``       1
``SDFHx1_ASAP7_75t_R``      1
``TIELOx1_ASAP7_75t_R``     1
==========================  =======

A group is 16 cells, and 1% of about 48,000 cells is 30 groups. They are placed
after the utilization count, on a grid of 12 um, because a grid at the 17 um
that the open area gives would put a single row of points in the 24.5 um of
the south band below the spares' keep-out. Over the box that holds the middle
nine tenths of the register file's and the bridge's cells, grown by half a
grid step, each grid cell gains a second point at its middle. The box takes
at least twice the groups that its open area would hold at the density
outside it. The floorplan check counts the groups, holds the box to at least
1.8 times the density outside (legalization may move a group across its
edge), and fails on a spare in the bank row's band or a spare whose name
lacks the group's row and column, the kind and the number that an ECO mapping
takes spares by.

Scan and clocks
~~~~~~~~~~~~~~~

Scan keeps release 1.0's eight chains by domain: six on ``core_clk``, one on
``ppi_clk`` and one on ``reg_clk``. The clock trees are built as in release
1.0, with the SRAM clocks ahead of their registers. Release 1.0 moves the
clock buffers out of the pass-through band below the bank row. The derivative
has no such band, and applied to the rows of the third channel the same move
would stack the clock buffers and the SRAM branch on one row, over the drop
limit, so it is left out.

Release 3.1: power recovery on the compact derivative
-----------------------------------------------------

Release 3.1 is release 3.0 with its clock power recovered, for a chip whose
budget for the main-panel pipe in partial refresh release 3.0 does not meet.
It keeps release 2.1's function, the 900 MHz clocks and release 3.0's
outline, pins, pin order and bumps, so that it drops into release 3.0's slot.
It is a new base layout and a level of its own, ``cocoara_dsi_compact_lp``,
built from release 2.1's patched sources with one more patch,
``derivatives/compact_lp/gating.patch``, which touches ``rtl/`` alone.
``derivatives/compact_lp/compact_lp.mk`` runs the release's synthesis and
layout rules on that copy in ``build/compact_lp``. Its settings file reads
release 3.0's and changes only what is named there, and
``signoff/released.sha256`` also pins release 3.0's synthesized and final
netlists, database and DEF.

The figure that the release must move is the standard-cell power of the
sustained workload (the testbench's ``workload`` run), measured at TT on the
final netlist with extracted parasitics. It must be at most 85% of release
3.0's in the same build. At the virus workload, sign-off's whole power and
its standard-cell part stay at or below the locked 95.17 mW and 12.77 mW.
Every other limit is release 3.0's.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 3.0's final layout is measured three ways at TT. Sign-off's own
power check runs on its own on the sustained workload
(``signoff run ... --only power -D power_workload=test=workload``), with
activity from a simulation of the final netlist, so that clock gates and
stopped clocks count as they switch. The project's power script
(``tests/power/run.sh``) runs beside it, with flop and gate activity from
the RTL run and the rest propagated by the analysis. The idle block is
measured by the power script on a stimulus of the project's own,
``tests/power/idle_top.sv``: both links programmed as in the workload and TE
sync on, then 200,000 core cycles with TE pulses arriving on both links, no
rectangle, the links and the pass-through idle and the register port quiet.
The `integration guide <integration.rst>`_ gives these figures for releases
3.0 and 3.1.

The power script reads higher than sign-off on the busy runs, almost all of
it in the logic that no register name annotates. The power script
propagates the registers' activity through that logic by probability, which
counts more transitions than the netlist simulation sees, while flops, gates
and tree buffers agree closely. Sign-off's figure is the one the target is
held to, and both are reported.

By group, in sign-off's sustained run on the layout of the release sign-off of
`runs/lines_write.rst <../runs/lines_write.rst>`_ (sign-off's instance power,
split by ``scripts/power_breakdown.py``, which also splits each group by
unit):

==================  =========  ==========
Group               Instances  Power (mW)
==================  =========  ==========
Flops               11,144     4.180
Clock gates         91         0.035
Clock tree buffers  1,107      2.562
Other logic         38,571     1.737
SRAMs (Liberty)     11         28.311
==================  =========  ==========

Leakage is 0.161 mW of the standard cells, 0.120 mW of it in the SLVT cells.
Sign-off's macro power adds the specification's 6 and 2 mW for each SRAM
(54 mW) to the Liberty figure.

The flops' power follows their clocks, not their data. Of the flops, 7,966
already sit behind the 91 gates and draw 0.09 uW each in the sustained run.
The 2,382 flops on the ungated ``core_clk`` that load through a feedback
multiplexer draw 2.65 mW (1.11 uW each), and the 553 ungated ``core_clk``
flops without one draw 0.75 mW, the largest of them the line fill's write data
(``u_line_fill.write_data``, 128 flops). The ``ppi_clk`` and ``reg_clk`` flops
draw 0.06 mW together. Most of the ungated enable registers change in fewer
than one cycle in a thousand in the sustained run
(``scripts/register_activity.py``, whose table lists every register with its
clock root, its feedback and its transitions per cycle).

The SRAMs' Liberty charges every clock edge, so their Liberty power hardly
moves between the sustained and the virus run, whatever their access rate.
Their chip enables, read from the RTL run (``scripts/sram_access.py``), give
the access rates:

=====================  ==============  ============  ===================
SRAM                   Sustained rate  Virus rate    Estimate, sustained
=====================  ==============  ============  ===================
Line banks, each of 8  5.13%           7.31%         0.31 mW each
Rectangle queue        0%              0.10%         0 mW
DCS queues, each of 2  0%              0.47%, 0.66%  0 mW each
=====================  ==============  ============  ===================

By the specification's energy per access (6 mW for a 256x128 macro and 2 mW
for a smaller one at one access a cycle) the SRAMs draw 2.47 mW in the
sustained run and 3.53 mW at the virus. These are estimates, since the models
carry no real power.

Register gating
~~~~~~~~~~~~~~~

The first lever is the ungated registers that hold their value. A candidate
loads through a feedback multiplexer (synthesis maps it to an enable flop),
sits on the ungated ``core_clk``, and changes in few cycles of the sustained
run. The candidates are grouped by the condition under which they load, and
each group gets one ``clock_gate`` whose test enable is the module's
``scan_en``, as the 91 gates of release 3.0 have. A gate holds the group's
clock pins still in the cycles where its enable is low. The register keeps
its own load condition inside the gated block, so an enable that is a
superset of that condition changes nothing, and an enable with a synchronous
reset includes ``~rst_n``. Enables come from registers or shallow decodes,
because a gate's clock pin arrives ahead of its flops by the depth of its
own subtree and its enable has that much less time.

A gate draws about 0.39 uW in the sustained run, and its enable logic and the
hold buffers of its scan links add to that. Its flops still draw what a gated
flop draws (above) while the gate is closed. A group of fewer than about 8
bits, or one that loads in most cycles, is left on the trunk. The groups, with
the power of their flops in release 3.0, the enable's share of time in the
sustained run of release 3.1's RTL and the saving:

==================  =====  =====  =================  ==============  ===========
Unit                Gates  Flops  Flops in 3.0 (uW)  Enable duty     Saving (uW)
==================  =====  =====  =================  ==============  ===========
Packetizers (both)  20     846    942                0.10% to 34.4%  826
Line fill           8      396    440                0.10% to 13.9%  417
Line banks          2      256    279                10.3%           223
Write scheduler     3      172    194                0.10% to 0.14%  192
Register file       8      171    192                0.02% to 0.14%  189
Rectangle queue     3      143    162                0% to 0.10%     160
Trackers            2      50     55                 0.14% to 0.15%  54
Register bridge     1      32     36                 0.02%           36
==================  =====  =====  =================  ==============  ===========

A group's saving is the power of its flops in release 3.0 less that of the
same flops, their gates and the gates' subtree buffers in release 3.1, from
sign-off's instance power in both sustained runs (``scripts/gate_savings.py``).
The 47 gates together save 2.10 mW.

In the packetizers the builder's row registers load in every idle cycle, which
sets the top of their range, the checksum state with every word, and the
realigner's and reader's counters with every row and word. The line banks'
read outputs load with each read grant and the line fill's word counters with
every ready lane.

Two groups are left out on timing. The write scheduler's picked-row registers
(``issue_fields0``, ``issue_fields1`` with ``issue_slot0``, ``issue_slot1``,
138 flops, 152 uW) and the round-robin ``last`` registers (16 flops, 18 uW)
load on the round-robin's ``found``. The earlier condition
``iss0_ready & ~issue_valid0`` is high in nearly every cycle of the sustained
run, and any enable that saves power must include the slots' ``safe`` test, so
``found`` is the only useful enable. It ends the compare and pick loop, whose
paths into the issue fields are among the slowest of the block, and a gate
there takes the tree's lead out of those paths, so they stay on the trunk.

The ``reg_clk`` and ``ppi_clk`` registers stay ungated, as do the DCS queues
(27 flops each), whose unit test instantiates the module without a scan
enable, and every register without a feedback multiplexer, such as the line
fill's write data, which loads every cycle.

Scan links
~~~~~~~~~~

The stitch step keeps the flops of one clock net together within each lane of
a chain and orders the groups by place, so a new gated branch adds about two
links to each lane that it crosses. ``scripts/chain_links.py`` counts 667
links from one gated branch to another in release 3.0 and 855 in release 3.1.
A link from one branch to another sees the skew between them at FF against
about 15 ps of hold slack at zero skew, so some of the new links need a hold
buffer. Their power is charged against the saving above, and their count is
recorded by class.

Other levers
~~~~~~~~~~~~

The clock tree is built after the gates, as the flow builds every tree
after placement, so each gate gets its own subtree and the ungated trunk
drives only the gates and the ungated flops. The tree's power falls with the
flops it drives, and its buffer count and power are recorded.

The cells (setup and hold repair margins, sizing down, fewer hold buffers)
are the third lever. They are not needed once the registers are gated, and
every new gate takes the tree's lead out of some paths, so the repair margins
stay release 3.0's.

Swapping every SLVT cell to LVT would save less than their share of the
leakage above, a small part of the sustained figure, and cost setup on
exactly the paths that needed them, so no threshold-voltage swap is made.

SRAM clock gates
~~~~~~~~~~~~~~~~

A gate on each SRAM's clock would save the standard-cell power of the 11
macro clock nets, and would remove most of the Liberty's charge for clock
edges that a real macro gates inside. That charge is not power that the
block recovers, since the models carry no real power. Such a gate must drive
a strong clock buffer at the macro pin, must be aimed so that the pin keeps
its 60 ps lead, and must meet the macros' input hold in pin channels that
are already congested. Register gating alone meets the target, so the SRAM
gates are not built in release 3.1.
