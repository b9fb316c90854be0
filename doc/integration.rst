Cocoara-DSI integration
=======================

Cocoara-DSI (``cocoara_dsi``) is a flat hard block of 270.216 x 137.160 um in
ASAP7. It holds 11 SRAM macros, runs its core at 900 MHz, and drives two MIPI
DSI links through the PPI of a PHY. A 256-bit pass-through bus from the ISP to
the fabric crosses it from west to east. The ports and registers are specified
in the `interface specification <interface.rst>`_ and the design in the `plan
<plan.rst>`_. The figures of the six released layouts are collected in
`Results`_.

Pins
----

Every signal pin stands on the die edge. Pins on the north and south edges are
on M5, and pins on the east and west edges are on M4. Positions are along the
edge, from the south-west corner of the die. They were read from the PINS
section of ``build/layout/6_final.def`` in the release sign-off of
`runs/lines_write.rst <../runs/lines_write.rst>`_. Releases 1.1, 2.0 and 2.1
have the same pins.

===================  ====  =====  =====  ===========================  =====================================
Port                 Bits  Side   Layer  Position (um)                Purpose
===================  ====  =====  =====  ===========================  =====================================
``core_clk``         1     north  M5     136.1                        core clock, 900 MHz
``core_rst_n``       1     north  M5     136.2                        core reset
``cmp_data``         128   north  M5     104.3-165.8                  composer word
``cmp_link``         1     north  M5     118.1                        link of the composer word
``cmp_valid``        1     north  M5     118.0                        composer word valid
``cmp_last``         1     north  M5     165.6                        last word of a row
``cmp_ready``        2     north  M5     158.8-162.8                  composer ready, one bit for each link
``ppi_clk``          1     south  M5     134.2                        PPI byte clock from the PHY
``ppi_rst_n``        1     south  M5     136.2                        link reset
``te0``              1     south  M5     131.1                        tearing effect, link 0 panel half
``te1``              1     south  M5     143.1                        tearing effect, link 1 panel half
``ppi0_data``        64    south  M5     48.2-54.4                    link 0 high-speed data, four lanes
``ppi0_byte_valid``  8     south  M5     47.6-50.8                    link 0 byte valid
``ppi0_hs_req``      1     south  M5     62.0                         link 0 high-speed request
``ppi0_hs_ready``    1     south  M5     59.6                         link 0 PHY takes the word
``ppi0_clk_req``     1     south  M5     60.9                         link 0 clock lane request
``ppi1_data``        64    south  M5     215.8-222.1                  link 1 high-speed data, four lanes
``ppi1_byte_valid``  8     south  M5     219.4-222.6                  link 1 byte valid
``ppi1_hs_req``      1     south  M5     208.2                        link 1 high-speed request
``ppi1_hs_ready``    1     south  M5     210.6                        link 1 PHY takes the word
``ppi1_clk_req``     1     south  M5     209.3                        link 1 clock lane request
``isp_data``         256   west   M4     46.2-73.8                    pass-through data in
``isp_be``           32    west   M4     48.6-65.4                    pass-through byte enables in
``isp_valid``        1     west   M4     74.0                         pass-through valid in
``isp_ready``        1     west   M4     73.9                         pass-through ready out
``pt_rst_n``         1     west   M4     90.0                         pass-through reset
``scan_en``          1     west   M4     90.1                         scan shift enable
``test_mode``        1     west   M4     91.0                         test mode
``scan_in``          8     west   M4     91.1-133.1                   scan chain inputs
``scan_out``         8     west   M4     90.2-90.9                    scan chain outputs
``fab_data``         256   east   M4     49.3-73.8                    pass-through data out
``fab_be``           32    east   M4     46.2-49.2                    pass-through byte enables out
``fab_valid``        1     east   M4     74.0                         pass-through valid out
``fab_ready``        1     east   M4     73.9                         pass-through ready in
``csr_req``          1     east   M4     94.2                         register request
``csr_write``        1     east   M4     97.4                         register write
``csr_addr``         12    east   M4     90.1-109.7                   register byte address
``csr_wdata``        32    east   M4     94.3-97.3                    register write data
``csr_ack``          1     east   M4     90.0                         register acknowledge
``csr_rdata``        32    east   M4     91.2-94.1                    register read data
``csr_irq``          1     east   M4     91.1                         interrupt
``reg_clk``          1     east   M4     97.5                         register port clock, 100 MHz
``reg_rst_n``        1     east   M4     97.6                         register port reset
===================  ====  =====  =====  ===========================  =====================================

The supplies ``VDD`` and ``VSS`` have no edge pins. They enter through the
bumps on M9 (see `Power grid and bumps`_).

Clocks
------

============  ===================  ======  ======================================  ===================
Clock         Frequency (period)   Pin     Source                                  Resets
============  ===================  ======  ======================================  ===================
``core_clk``  900 MHz (1.111 ns)   north   chip clock                              ``core_rst_n``,
                                                                                   ``pt_rst_n``
``ppi_clk``   281.25 MHz           south   PHY byte clock, shared by both links    ``ppi_rst_n``
              (3.555 ns)
``reg_clk``   100 MHz (10 ns)      east    clock of the register master            ``reg_rst_n``
============  ===================  ======  ======================================  ===================

The three clocks are asynchronous to each other. Every crossing inside the
block goes through a synchronizer, a Gray-coded FIFO pointer or a four-phase
handshake, so you should declare them asynchronous in your constraints (for
example with ``set_clock_groups -asynchronous``) and time no path between
them. The register port works at any ratio of ``reg_clk`` to ``core_clk``.
The ``te0`` and ``te1`` pins are asynchronous too, and each TE level must last
at least 4 core cycles.

``ppi_clk`` is the PHY's byte clock, brought to the block's south edge
between the two links. The PHY samples ``ppiN_*`` with its own copy of that
clock, so the PPI budgets count from the edge at the ``ppi_clk`` pin and not
from the block's registers. The ``ppi_clk`` delay from the PHY to the pin, the
wire from the block's PPI pins to the PHY and the PHY's setup must together
fit in 1,600 ps, and ``ppiN_hs_ready`` must arrive within 1,600 ps of the
edge at the pin. The other budgets count from the mean arrival of the clock
at the block's registers, so your source registers must be clocked by a tree
that is balanced against the block's insertion delay (see `Timing model`_).
The Liberty views express every budget at the pins.

======================  =========  ====================  =========  ===========
Ports                   Outside    Counted from          Period     Left inside
======================  =========  ====================  =========  ===========
``cmp_*``               444 ps     mean clock arrival    1,111 ps   634 ps
``isp_*``, ``fab_*``    556 ps     mean clock arrival    1,111 ps   522 ps
``ppi0_*``, ``ppi1_*``  1,600 ps   ``ppi_clk`` pin       3,555 ps   1,848 ps
``csr_*``               3,500 ps   mean clock arrival    10,000 ps  6,200 ps
======================  =========  ====================  =========  ===========

The minimum external delays are 0 ps, so your inputs must not change before
the edge that their budget counts from, and the block's outputs never change
before it. Inside the block the paths from the reset and TE pins are bounded
to one core period.

Resets
------

Every reset is active low, asserted asynchronously and released through a
synchronizer in each domain that it acts on. A pulse must last at least 8
cycles of every clock that the reset acts on, and those clocks must run for
the release to take effect.

================  ====================  ==========  ==================================================
Reset             Acts on               Min. pulse  What it does alone
================  ====================  ==========  ==================================================
``core_rst_n``    core_clk, ppi_clk     28.4 ns     Clears the core, both queues, both trackers and
                                                    every register, and ends any burst at once.
                                                    ``cmp_ready`` is 0 from the assertion.
``ppi_rst_n``     core_clk, ppi_clk     28.4 ns     Resets both links. Issued rows are kept and sent
                                                    again in full. Registers, queues and buffered rows
                                                    are kept.
``reg_rst_n``     reg_clk               80 ns       Clears the ``reg_clk`` side of the register port.
                                                    An access that has reached the core completes
                                                    there, without an acknowledge.
``pt_rst_n``      core_clk              8.9 ns      Empties the pass-through. ``isp_ready`` and
                                                    ``fab_valid`` are 0 from the assertion, and
                                                    ``isp_ready`` rises at the second ``core_clk``
                                                    edge after the release.
================  ====================  ==========  ==================================================

The specification sets no order between the resets, since each one acts
alone. At power-up you hold all four low while the clocks start, and release
them once each has seen its 8 cycles. The testbench releases ``reg_rst_n``,
``ppi_rst_n``, ``core_rst_n`` and ``pt_rst_n`` in that order within 8 ns. A
register access raised before ``core_rst_n`` is released is carried out
after it. Assert ``pt_rst_n`` together with the resets of the ISP and the
fabric, not with ``core_rst_n``, so that a reset of the display pipe never
cuts the ISP's traffic.

Power grid and bumps
--------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V typical. It
expects 18 bumps on a 50 um pitch, 6 columns by 3 rows, with VDD and VSS
alternating so that the four neighbours of every bump are of the other rail.
Each bump lands on a 16 um pad on M9. The bump centres, from the south-west
corner of the die, are at x = 10.108 + 50 i (i = 0 to 5) and y = 18.580 +
50 j (j = 0 to 2), and the bump is VDD when i + j is even. You must place
the block so that your bumps fall on these 18 sites with the same rails.
The feed points under the pads are listed in
``signoff/cocoara_dsi.bumps.toml``, which the grid step writes.

=========  ===========================================================================
Layer      Use in the block
=========  ===========================================================================
M1, M2     cell rails, and signal routing on M2
M3         signal routing
M4         signal routing, edge pins (east and west) and the SRAM supply pins
M5         signal routing, edge pins (north and south), supply straps 0.12 um wide
           every 5.4 um for each rail (2.16 um over the line banks)
M6         signal routing, supply straps 0.288 um wide every 5.4 um (2.7 um over the banks)
M7         signal routing, supply straps 0.544 um wide every 10.8 um (5.4 um over the banks)
M8         horizontal supply straps 1.6 um wide every 8 um for each rail, no signals
M9         vertical supply straps 1.6 um wide every 8 um for each rail, the bump pads,
           no signals
=========  ===========================================================================

Signals route on M2 to M7, and M8 and M9 carry power alone. The abstract
LEF obstructs M1 to M7 and gives the M8 and M9 straps as ``VDD`` and ``VSS``
pins, so your grid can join them there and your bumps land on the M9 pads.
Keep chip signals off M8 and M9 over the block. The LEF does not block those
layers, but the straps and pads take them, and the block's IR figures assume
them.

IR drop
-------

The limit is 3% static drop on each rail at 1.25 times the virus power,
counted from the bump to the cell. Drops add along the path, so the chip's
grid, the bumps and the package share what the block's own grid leaves of
the 3%. The block's drop was solved with ideal sources at the feed points
under each pad, the SRAMs at their stated 6 and 2 mW and everything scaled
by 1.25. `Results`_ gives that drop for each release in percent of 0.70 V,
where 1% is 7 mV. These figures are estimates, because they rest on the SRAM
power estimates and on typical-only SRAM views.

Scan
----

Every functional flop is a scan flop, stitched by the layout flow into 8
chains that never cross a clock domain: one on ``reg_clk``, one on
``ppi_clk`` and six on ``core_clk``. Chain N runs from ``scan_in[N]`` to
``scan_out[N]``. The chains invert, because the kit's scan flop has only an
inverted output.

To shift, you hold ``test_mode`` and ``scan_en`` at 1 and run all three clock
pins at 100 MHz. ``test_mode`` also takes each reset straight from its pin,
so the tester holds the resets high while it shifts. The scan ports have a
budget of 2 ns of the 10 ns period outside the block, counted from the mean
arrival of the chain's clock. In functional operation ``scan_en`` and
``test_mode`` must be 0. A load takes as many 10 ns shift cycles as the
longest chain has flops.

The stitch step numbers the chains by their place on the die, so the clock of
each chain can differ between releases. The table gives each chain's flops and
clock, as ``build/layout/scan_chains.txt`` and its counterparts in the release
sign-off of `runs/lines_write.rst <../runs/lines_write.rst>`_ list them.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Chain
     - 1.0
     - 1.1
     - 2.0
     - 2.1
     - 3.0
     - 3.1
   * - 0
     - 1,790, core_clk
     - 1,792, core_clk
     - 81, reg_clk
     - 81, reg_clk
     - 81, reg_clk
     - 81, reg_clk
   * - 1
     - 81, reg_clk
     - 81, reg_clk
     - 1,790, core_clk
     - 1,791, core_clk
     - 1,791, core_clk
     - 1,791, core_clk
   * - 2
     - 1,790, core_clk
     - 1,790, core_clk
     - 1,790, core_clk
     - 1,791, core_clk
     - 1,791, core_clk
     - 1,791, core_clk
   * - 3
     - 1,789, core_clk
     - 1,789, core_clk
     - 276, ppi_clk
     - 276, ppi_clk
     - 276, ppi_clk
     - 1,791, core_clk
   * - 4
     - 276, ppi_clk
     - 276, ppi_clk
     - 1,790, core_clk
     - 1,791, core_clk
     - 1,791, core_clk
     - 1,792, core_clk
   * - 5
     - 1,790, core_clk
     - 1,790, core_clk
     - 1,791, core_clk
     - 1,792, core_clk
     - 1,792, core_clk
     - 1,791, core_clk
   * - 6
     - 1,790, core_clk
     - 1,790, core_clk
     - 1,790, core_clk
     - 1,791, core_clk
     - 1,790, core_clk
     - 276, ppi_clk
   * - 7
     - 1,790, core_clk
     - 1,790, core_clk
     - 1,790, core_clk
     - 1,791, core_clk
     - 1,792, core_clk
     - 1,791, core_clk
   * - Shift cycles of a load
     - 1,790
     - 1,792
     - 1,791
     - 1,792
     - 1,792
     - 1,792

Timing model
------------

The block's timing model is a Liberty view for each sign-off corner.
``make views`` writes both into ``build/views/``, and ``make views-commit``
copies them with the LEF into ``views/``.

=============================  ===========================  ====================================
View                           Corner                       Use
=============================  ===========================  ====================================
``cocoara_dsi_ss.lib``         SS, 0.63 V, 100 C            setup
``cocoara_dsi_ff.lib``         FF, 0.77 V, 0 C              hold
=============================  ===========================  ====================================

Each view is written in its own session, which loads only that corner's
libraries and SPEF, because the reference register of each port budget is
chosen at the corners that are loaded. The views are written without
``set_driving_cell``, so the input pins take the transition that your own
driver gives them. The views cover the functional mode only. They leave the
clock uncertainty to your constraints, and their clock-to-output arcs carry
no OCV derate while their checks do, so apply the block's 5% cell derate to
them in your own constraints. Exceptions with ``-through`` or ``-to`` (the
``set_max_delay`` to the scan outputs) are left out, which can make the model
tighter than the block.

Time the models with propagated clocks. Each model carries the block's
clock-tree insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and with ideal clocks the timer subtracts that insertion from arcs that
already hold it, which moves port slacks by about the insertion delay. The
block's own budgets count from its mean register arrival at each corner.
Balance your clock tree against these arrivals, which sign-off's clock check
reports for the release sign-off of
`runs/lines_write.rst <../runs/lines_write.rst>`_:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Clock, corner
     - 1.0
     - 1.1
     - 2.0
     - 2.1
     - 3.0
     - 3.1
   * - ``core_clk``, SS
     - 246.0 ps
     - 246.1 ps
     - 259.9 ps
     - 247.8 ps
     - 269.4 ps
     - 276.9 ps
   * - ``core_clk``, FF
     - 154.0 ps
     - 154.0 ps
     - 158.2 ps
     - 151.8 ps
     - 162.0 ps
     - 165.8 ps
   * - ``ppi_clk``, SS
     - 190.7 ps
     - 190.7 ps
     - 158.1 ps
     - 157.8 ps
     - 189.1 ps
     - 166.3 ps
   * - ``ppi_clk``, FF
     - 115.6 ps
     - 115.6 ps
     - 96.4 ps
     - 95.9 ps
     - 116.7 ps
     - 96.7 ps
   * - ``reg_clk``, SS
     - 91.1 ps
     - 91.4 ps
     - 108.0 ps
     - 91.4 ps
     - 111.8 ps
     - 106.5 ps
   * - ``reg_clk``, FF
     - 56.0 ps
     - 56.1 ps
     - 70.6 ps
     - 58.3 ps
     - 70.6 ps
     - 67.3 ps

``make update-done-top`` builds a top with one instance of the block from
the LEF alone, routes every pin out to a top port, and times nine port paths
at SS and FF on each model against the block's own netlist and parasitics,
one corner a session. It takes out four known terms: the budgets' origin (the
block counts from a reference register's derated arrival, the top from the
mean), the driving cell that the block's constraints put on inputs and on the
clock ports and the views leave out, and the reconvergence credit of the
block's own timing on outputs. The table, with each term, is written to
``build/update_done/top/table.txt``, and the check fails on a path that is
missing or off by more than 10 ps after the terms. It also fails on a buried
pin and on a model with one arc removed. ``make grade-top``, ``make
compact-top`` and ``make compact-lp-top`` do the same for releases 2.0, 3.0
and 3.1, and `Results`_ gives how closely each release's paths agree.

The SRAM macros come with typical Liberty views only (0.70 V, 25 C). The
block's paths through them carry a 10% derate at both corners instead of a
real SS or FF characterization, so every arc of the views that passes
through an SRAM is an estimate. The SRAM power figures are the
specification's estimates as well, since the macro models carry no power.

Hand-off views
--------------

``make views`` writes its files into ``build/views/``, ``make virus-activity``
into ``build/virus/`` and ``make ir-map`` into ``build/ir/normal/``.

=======================  ===================================  =============================================
Command                  File                                 Contents
=======================  ===================================  =============================================
``make views``           ``cocoara_dsi.gds``                  final GDS
``make views``           ``cocoara_dsi.lef``                  abstract with outline, pins and obstructions
``make views``           ``cocoara_dsi_ss.lib``,              timing model at SS and FF
                         ``cocoara_dsi_ff.lib``
``make views``           ``cocoara_dsi.v``                    final netlist with the scan chains
``make views``           ``cocoara_dsi_ss.spef``,             parasitics of each corner
                         ``cocoara_dsi_ff.spef``
``make views``           ``cocoara_dsi_MODE_CORNER.sdc``      resolved constraints, MODE ``func`` or
                                                              ``shift``, CORNER ``ss`` or ``ff``
``make virus-activity``  ``cocoara_dsi_virus.saif``           activity of the virus run
``make virus-activity``  ``cocoara_dsi_virus_ports.vcd``      the block's ports in the virus run
``make ir-map``          ``ir_map.png``                       drop map of both rails at 1.25 times the
                                                              virus power
=======================  ===================================  =============================================

The SRAM macros have no layout in the kit, so they stay black boxes in the
GDS, with their pin shapes. You must merge the real SRAM layouts.

Virus vectors
-------------

The virus run (bench run ``test=virus``, rectangles in
``tests/cases/virus.hex`` from ``model/gen_cases.py``) keeps every part of
the block busy at once. Its length and link use are in `Results`_.

- Both links stream. Each link gets 20 rectangles of 68 to 272 pixel groups
  by 2 to 4 rows at random rows of the panel. TE synchronization is left off,
  so every row is safe at once, and inside each packet one word leaves on
  every byte clock.
- The pixel data are a hash, so about half of the data bits change from word
  to word through the composer input, the line banks, the realigners, the
  packers, the CRC and the PPI outputs. The format alternates between
  RGB888 and RGB101010 from one rectangle to the next.
- The composer interleaves the two links' words at random, and its data pins
  keep changing while it offers no word.
- The pass-through takes a beat every cycle at full width, with random data
  and byte enables, and ``fab_ready`` held at 1.
- The register port queues random DCS packets on both links and reads the
  status registers throughout.

The SAIF holds the block under ``power_top/bench/dut``. Its names are RTL
names, which the final netlist keeps in its register, clock gate and SRAM
instance names, and ``tests/power/power.tcl`` shows how the project maps
them. The VCD holds only the 43 ports of the block, with a timescale of
1 ps.

The virus vectors must draw at least 1.3 times the standard-cell power of the
sustained run (bench run ``test=workload``), in which both links send
full-width RGB101010 rows with TE synchronization on, at their full word rate
inside packets, and the pass-through is idle. `Results`_ gives both figures
and their ratio.

Release 1.1
-----------

Release 1.1 adds ``TE_FALL0`` and ``TE_FALL1`` (``CTRL`` bits 2 and 3), which
select the falling edge of each link's TE pin, as specified in the
`interface specification <interface.rst>`_. With both bits at 0, the reset
value, the block behaves exactly as release 1.0. Set the bit of a link to 1
when its driver IC marks the programmed line with the falling edge of its TE
pulse. The change makes that link's estimate not valid, so with
``TE_SYNC_ENn`` at 1 its rows wait for the first edge of the new kind, at
most one frame.

The release is a functional ECO on the routed 1.0 database, so everything
that the chip sees of the block's outside is unchanged: the outline, the pins
and their order, the grid and its bumps, and the abstract LEF, which is the
same file in ``views/te_edge/`` as in ``views/``. Inside, the ECO adds gates
and the two new ``CTRL`` flops and sweeps the gates left dead, and no 1.0
cell moves or changes size. The two flops sit on the scan chain of
``ctrl[1]``, directly after it, so that chain holds two flops more than in
release 1.0 (see `Scan`_).

``make te-edge-views`` writes the views of 1.1 into ``build/te_edge/views/``
with the same files and names as release 1.0's, and ``views/te_edge/`` holds
the LEF and both timing models. Use the 1.1 models with the 1.1 netlist. Their
arcs were not compared with 1.0's one by one.

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 is the function of release 1.1 with ``core_clk`` at 1.000 ns.
Use it in a chip that runs the memory fabric and the ISP at 1 GHz, and
release 1.1 where the core clock stays at 900 MHz. Both have the same
registers, ports and behaviour, so the interface specification and the
software are the same for both, and the grade runs at 900 MHz as well.

The grade drops into release 1.1's place in the chip. Its outline, pins, pin
order, grid and bumps are release 1.0's, and ``views/1ghz/cocoara_dsi.lef``
has the same pins as ``views/cocoara_dsi.lef`` in name, direction, layer and
shape (``make grade-views`` checks this). Its cells, clock trees and wires are
its own, so use its netlist and timing models with its GDS, and never mix
them with release 1.0's or 1.1's.

Every external budget keeps its absolute value, so the time that your side
of a core-clock port has is the same as at 900 MHz. Inside the block the
paths are shorter by 111 ps. Every crossing and asynchronous input inside the
block is bounded by 1.000 ns, and the TE edge reaches the scheduler's decision
within 6 ns of the pin. The minimum reset pulses of `Resets`_ are 8 cycles of
each clock that a reset acts on, so only ``pt_rst_n``, on ``core_clk`` alone,
shortens, from 8.9 to 8 ns.

``make grade-views`` writes the grade's views into ``build/1ghz/views/``,
with the same files and names as release 1.0's, and ``views/1ghz/`` holds the
LEF and both timing models at 1.000 ns. The block drop at 1.25 times the
virus power takes the SRAMs at 6.667 and 2.222 mW, their 900 MHz energy per
access at 1 GHz, and sign-off's drop at the virus power takes them at their
Liberty power.

The layout holds 480 spare cells for metal-only ECOs, in 40 groups on an even
grid of about 19.6 um over the core, outside the macros' halos and outside
the bank row and the 10 um band below it. Their instance names begin with
``spare_``, followed by the grid point's row and column. Each group holds:

=======================  =====  =====================================================================
Cell                     Count  Connection
=======================  =====  =====================================================================
``INVx2_ASAP7_75t_R``    3      input tied low, output open
``NAND2x1_ASAP7_75t_R``  2      inputs tied low, output open
``NOR2x1_ASAP7_75t_R``   2      inputs tied low, output open
``AOI21x1_ASAP7_75t_R``  1      inputs tied low, output open
``OAI21x1_ASAP7_75t_R``  1      inputs tied low, output open
``BUFx2_ASAP7_75t_R``    1      input tied low, output open
``SDFHx1_ASAP7_75t_R``   1      clock on a ``core_clk`` leaf, D, SI and SE tied low, on no scan chain
``TIELOx1_ASAP7_75t_R``  1      drives the group's tied inputs
=======================  =====  =====================================================================

The gates and tie cells are ``dont_touch``. The spare flops are clocked and
timed like every other register, so a metal ECO that uses one finds it on the
tree. The layout check of the release sign-off of
`runs/lines_write.rst <../runs/lines_write.rst>`_ counts the spare cells by
region:

=====================  ==========================  ============================  ==========================
Band                   West                        Middle                        East
=====================  ==========================  ============================  ==========================
north of the bank row  108                         none (bank row)               96
middle                 12                          83                            12
south                  12                          145                           12
=====================  ==========================  ============================  ==========================

Release 2.1: update done
------------------------

Release 2.1 is release 2.0 with ``UPDATE_DONE0`` and ``UPDATE_DONE1``
(``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 10 and 11), laid out afresh in
release 2.0's outline, pins and bumps with the grade's flow, settings and
spare plan. A bit is set once every rectangle that its link has taken has
left on the PPI, so your driver can reuse the composer's buffers and queue
the next update without polling ``STATUS``. The interface specification gives
the cases where the bit meets a register write or a reset.

Releases 1.0 to 2.0 read 0 from ``IRQ_ENABLE`` bits 10 and 11 and ignore
writes to them, and ``ID`` is the same in every release. To find the bits,
read ``IRQ_ENABLE``, write it back with bit 10 set and read it again: bit 10
reads 1 in release 2.1 only. Then write the first value back.

The outline, pins, pin order, grid and bumps are release 2.0's, so 2.1 drops
into the same place in the chip, and ``views/1ghz_update_done/cocoara_dsi.lef``
has the same pins as ``views/cocoara_dsi.lef`` in name, direction, layer and
shape (``make update-done-views`` checks this). The cells, placement, clock
trees and wires are its own, so 2.1 needs masks of its own, base layers
included. Use its netlist, timing models and GDS together, and never mix them
with 2.0's. ``make update-done-views`` writes the views into
``build/update_done/views/``, and ``views/1ghz_update_done/`` holds the LEF
and both timing models at 1.000 ns.

The layout carries release 2.0's spare plan, the 480 spare cells in 40 groups
listed above, and uses none of them. Its scan chains are stitched afresh,
eight by domain as in release 2.0, so the chain files and test patterns of
release 2.0 do not apply to 2.1.

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 is release 2.1's function, with both links' update-done bits and
the TE edge select, at release 1.0's 900 MHz in a smaller block of 245.376 x
124.740 um (30,608 um2, against 37,063 um2). Use it in the cost-reduced chip
whose slot is sized for it. Its registers, ports, clocks, budgets and resets
are release 2.1's at release 1.0's periods, so the interface specification,
the software and the constraints outside the block are the same, and the
``ID`` register reads as in every release.

Each interface keeps its edge and its pins keep release 1.0's order along
it, on the same layers, so the chip's channels keep their order. The places
along each edge are new. They were read from ``build/compact/layout/6_final.def``
in the release sign-off of `runs/lines_write.rst <../runs/lines_write.rst>`_:

==============  ====  =====  =====  ==========================
Port            Bits  Side   Layer  Position (um)
==============  ====  =====  =====  ==========================
``cmp_data``    128   north  M5     78.9-140.2
``cmp_link``    1     north  M5     92.5
``cmp_valid``   1     north  M5     92.2
``core_clk``    1     north  M5     109.5
``core_rst_n``  1     north  M5     112.0
``cmp_ready``   2     north  M5     133.9-138.5
``cmp_last``    1     north  M5     139.8
``ppi0_*``      75    south  M5     41.6-81.1
``te0``         1     south  M5     116.7
``ppi_clk``     1     south  M5     122.7
``ppi_rst_n``   1     south  M5     125.2
``te1``         1     south  M5     128.7
``ppi1_*``      75    south  M5     164.3-203.8
``isp_*``       290   west   M4     46.2-87.9
``pt_rst_n``    1     west   M4     90.7
``scan_en``     1     west   M4     92.4
``scan_out``    8     west   M4     94.0-105.3
``test_mode``   1     west   M4     107.0
``scan_in``     8     west   M4     108.6-119.9
``fab_*``       290   east   M4     46.2-87.9
``csr_*``       80    east   M4     90.1-120.5
``reg_clk``     1     east   M4     119.4
``reg_rst_n``   1     east   M4     119.8
==============  ====  =====  =====  ==========================

``views/compact/cocoara_dsi.lef`` holds every shape. The ``core_clk`` pin
stands in the middle of the bank row, above the gap between the fourth and
fifth banks, where the SRAM clock branch starts, so your clock tree must
reach it there. The rectangle queue stands beside the east end of the bank
row rather than in the north-east corner, and the register port runs up the
east edge to 4 um below the corner.

The bumps keep the 50 um checkerboard of 16 um pads on M9, laid afresh over
the new die with the first column at 30 um, so that four columns stand over
the bank row. Their centres are in ``views/compact/cocoara_dsi.bumps.csv``
and the feed points under the pads in ``views/compact/cocoara_dsi.bumps.toml``:

======  ============  ============  ============
x (um)  y = 12.37 um  y = 62.37 um  y = 112.37 um
======  ============  ============  ============
30      VDD           VSS           VDD
80      VSS           VDD           VSS
130     VDD           VSS           VDD
180     VSS           VDD           VSS
230     VDD           VSS           VDD
======  ============  ============  ============

The grid is release 1.0's with three changes: the M6 straps over the banks
stand every 5.4 um for each rail instead of 2.7 um, M5 straps of 0.12 um
stand every 2.16 um for each rail over the x-range of each of the four pin
channels, across the core's whole height, and the checkerboard moves as
above. M8 and M9 are unchanged and carry no signals. ``make compact-views``
writes the views into ``build/compact/views/`` with the same files and names
as release 1.0's, and ``views/compact/`` holds the LEF, both timing models and
the bump list and centres. Use the derivative's netlist, models and GDS
together, and never mix them with another release's.

The layout holds 480 spare cells in 30 groups of 16. A group holds four
``NAND2`` and four ``NOR2``, twice the grade's, because a small fix in the
register file is built mostly of two-input gates:

=======================  =====  =====================================================================
Cell                     Count  Connection
=======================  =====  =====================================================================
``INVx2_ASAP7_75t_R``    3      input tied low, output open
``NAND2x1_ASAP7_75t_R``  4      inputs tied low, output open
``NOR2x1_ASAP7_75t_R``   4      inputs tied low, output open
``AOI21x1_ASAP7_75t_R``  1      inputs tied low, output open
``OAI21x1_ASAP7_75t_R``  1      inputs tied low, output open
``BUFx2_ASAP7_75t_R``    1      input tied low, output open
``SDFHx1_ASAP7_75t_R``   1      clock on a ``core_clk`` leaf, D, SI and SE tied low, on no scan chain
``TIELOx1_ASAP7_75t_R``  1      drives the group's tied inputs
=======================  =====  =====================================================================

In the same run 8 groups stand over the register
file and the bridge, in the north-east corner beside the register port, at
2.12 times the density by open area of the
22 elsewhere. The names begin with ``spare_`` and
the grid point's row and column, as in release 2.0, in the form that
``flow/eco_map.tcl`` takes spares by.

Scan keeps release 1.0's eight chains by domain, one on ``reg_clk``, one on
``ppi_clk`` and six on ``core_clk``, with the lengths given in `Scan`_.

Release 3.1: the low-power compact derivative
---------------------------------------------

Release 3.1 is release 3.0 with its clock power recovered. It drops into
release 3.0's slot unchanged: the same die of 245.376 x 124.740 um, every pin
at release 3.0's place on the same layer (``views/compact_lp/cocoara_dsi.lef``
holds pins equal to ``views/compact/cocoara_dsi.lef``, which ``make
compact-lp-views`` checks), the same bump list and centres
(``views/compact/cocoara_dsi.bumps.toml`` and ``.bumps.csv``, which the
derivative's grid step writes again unchanged), and the same registers,
ports, clocks, budgets and resets. The software, the interface
specification and the constraints outside the block are release 3.0's.

Power for the chip's budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are at TT on the final netlist with extracted parasitics, from the
release sign-off of `runs/lines_write.rst <../runs/lines_write.rst>`_ and the
release's own checks beside it. The standard cells come first, and the SRAMs
follow apart, since their models carry no real power.

==================  ===========  ===========  =====================================
Standard cells      Release 3.0  Release 3.1  Run
==================  ===========  ===========  =====================================
Sustained workload  8.515 mW     5.583 mW     sign-off ``power``, ``test=workload``
Virus workload      13.267 mW    10.357 mW    sign-off ``power``, ``test=virus``
Idle, TE arriving   6.042 mW     2.968 mW     ``make compact-lp-power-recovery``
==================  ===========  ===========  =====================================

The idle figure comes from the power script with the project's own idle
stimulus (both links programmed, TE sync on, TE pulses on both links, no
rectangle, the register port quiet and the pass-through idle). The script
reads higher than sign-off on the busy runs, so take it as an upper figure.
Sign-off's whole power at the virus workload, which sets the static drop, is
given in `Results`_.

The SRAMs are clocked every cycle, as in release 3.0, so their Liberty power
is nearly the same in every run. By the specification's energy per access
(6 mW for a line bank and 2 mW for a queue at one access a cycle) and the
access rates of the RTL runs, they draw about 2.47 mW sustained and 3.53 mW at
the virus. Sign-off adds the stated 54 mW to its macro figure, which is why
its whole power stands far above the standard cells' figures.

Clock gates
~~~~~~~~~~~

The block holds 138 integrated clock gates (``ICGx1``), 47 more than release
3.0, in front of 2,066 more flops. Each new gate's test enable is
``scan_en``, so every gate is open in scan shift, and the eight chains by
domain are stitched as in release 3.0, with each gate's flops kept together
in their lane. In functional mode a gate opens only in the cycles where its
registers load. In the sustained run that is rare for most of the 47 gates,
and frequent only for the packet builder's row and checksum registers, the
realigner and reader counters, the line banks' read outputs and the line
fill's word counters. Capture with ``test_mode`` at 1 and ``scan_en`` at 0
runs through the functional enables, as release 3.0's gates do. The SRAMs
keep their ungated clocks.

What differs in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models in ``views/compact_lp`` have release 3.0's pins, arcs and
related clocks, with values of their own. Each input is buffered beside its
pin, so an input pin's capacitance is that of its buffer, and it differs from
release 3.0's by up to 3.0 fF (``te0``). The subtrees behind the new gates
change the ``core_clk`` insertion, so set your clock balance for this block
from its own arrivals in `Timing model`_.

Results
-------

The figures come from the layouts of the release sign-off of
`runs/lines_write.rst <../runs/lines_write.rst>`_ and from the project's own
checks and hand-off views on the same layouts. Releases 1.0, 2.0, 2.1, 3.0 and
3.1 ended SIGNOFF PASS. Release 1.1 is not signed off: its one failed check,
``equiv``, leaves 5 of 11,108 registers (the packetizers' CRC registers)
undecided at its conflict limit, and with that item listed in
``signoff/pending`` as a fault of the command its run ends SIGNOFF OPEN.
``make te-edge-equivalence``, the project's own proof of the final netlist
against the patched RTL, stands in for it. Sign-off's ``rtl`` check passes,
but at releases 1.0 and 1.1, the two whose runs were read for it, it rests
the CRC registers (33 and 31 compare points) on random cycles, not on a
proof. DRC, LVS and routing are clean at
every level. A cell reads not run where the release has no such check. Figures
that rest on the SRAMs' typical-only views or on their stated power are
estimates. The checks are named as for release 1.0, and the other releases run
each as ``make PREFIX-NAME``, with PREFIX ``te-edge``, ``grade``,
``update-done``, ``compact`` or ``compact-lp``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 9 9 9 9 9 9 14

   * - Figure
     - Limit
     - 1.0
     - 1.1
     - 2.0
     - 2.1
     - 3.0
     - 3.1
     - Check
   * - Placed cells, 480 of them spares from 2.0 on
     - about 50,000; under 100,000 for 2.0 to 3.1
     - 49,372
     - 49,400
     - 51,825
     - 49,762
     - 50,913
     - 52,743
     - sign-off ``placement``
   * - Worst setup slack, func SS
     - >= 0
     - +42.0 ps
     - +38.7 ps
     - +27.8 ps
     - +33.2 ps
     - +46.8 ps
     - +42.7 ps
     - sign-off ``slack``
   * - Worst hold slack, FF
     - >= 0
     - +5.1 ps
     - +4.9 ps
     - +1.1 ps
     - +5.1 ps
     - +4.1 ps
     - +5.9 ps
     - sign-off ``slack``
   * - Standard-cell power, virus run, TT
     - none
     - 13.856 mW
     - 13.858 mW
     - 15.331 mW
     - 15.262 mW
     - 14.417 mW
     - 11.466 mW
     - ``make power-ratio``
   * - Standard-cell power, sustained run, TT
     - none
     - 8.834 mW
     - 8.834 mW
     - 9.914 mW
     - 9.795 mW
     - 9.140 mW
     - 6.151 mW
     - ``make power-ratio``
   * - Virus against sustained
     - >= 1.3 x
     - 1.569 x
     - 1.569 x
     - 1.547 x
     - 1.558 x
     - 1.577 x
     - 1.864 x
     - ``make power-ratio``
   * - Power of the virus run, TT
     - none; <= 95.17 mW for 3.1
     - 95.17 mW
     - 95.17 mW
     - 105.44 mW
     - 105.43 mW
     - 95.68 mW
     - 92.78 mW
     - sign-off ``power``
   * - SRAMs in the line above, from Liberty
     - none
     - 82.43 mW
     - 82.43 mW
     - 91.40 mW
     - 91.39 mW
     - 82.41 mW
     - 82.42 mW
     - sign-off ``power``
   * - Block drop at 1.25 x virus, VDD (estimate)
     - <= 3%
     - 2.05%
     - 2.05%
     - 2.29%
     - 2.35%
     - 1.21%
     - 1.22%
     - ``make ir-map``
   * - Block drop at 1.25 x virus, VSS (estimate)
     - <= 3%
     - 1.54%
     - 1.54%
     - 1.85%
     - 1.81%
     - 1.69%
     - 1.39%
     - ``make ir-map``
   * - Block drop at virus power, VDD (estimate)
     - <= 2.4%
     - 2.11%
     - 2.11%
     - 2.32%
     - 2.32%
     - 1.30%
     - 1.30%
     - sign-off ``ir``
   * - Block drop at virus power, VSS (estimate)
     - <= 2.4%
     - 1.58%
     - 1.58%
     - 1.87%
     - 1.83%
     - 2.04%
     - 1.92%
     - sign-off ``ir``
   * - Minimum core_clk period of the model, SS
     - none
     - 1,085.3 ps
     - 1,089.0 ps
     - 969.6 ps
     - 981.9 ps
     - 1,078.0 ps
     - 1,068.1 ps
     - ``make views``
   * - Minimum core_clk period of the model, FF
     - none
     - 629.5 ps
     - 629.8 ps
     - 575.6 ps
     - 585.7 ps
     - 690.2 ps
     - 675.3 ps
     - ``make views``
   * - Model against the database, setup and hold
     - none
     - within 0.5 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``make views-compare``
   * - Model against the database, clock to output with the 5% derate
     - none
     - within 1.2 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``make views-compare``
   * - Port paths in a one-instance top, SS
     - 10 ps after the known terms
     - not run
     - not run
     - within 7.7 ps
     - within 8.3 ps
     - within 6.0 ps
     - within 6.7 ps
     - ``make PREFIX-top``
   * - Port paths in a one-instance top, FF
     - 10 ps after the known terms
     - not run
     - not run
     - within 2.8 ps
     - within 3.0 ps
     - within 2.3 ps
     - within 2.4 ps
     - ``make PREFIX-top``
   * - Virus run length, core cycles
     - none
     - 78,574
     - 78,574
     - 87,296
     - 87,296
     - 78,574
     - 78,574
     - bench run ``test=virus``
   * - Virus run length, time
     - none
     - 87.3 us
     - 87.3 us
     - 87.3 us
     - 87.3 us
     - 87.3 us
     - 87.3 us
     - bench run ``test=virus``
   * - Link 0 busy, virus run, first to last row
     - none
     - 92.7%
     - 92.7%
     - 92.7%
     - 92.7%
     - 92.7%
     - 92.7%
     - bench run ``test=virus``
   * - Link 1 busy, virus run, first to last row
     - none
     - 93.4%
     - 93.4%
     - 93.4%
     - 93.4%
     - 93.4%
     - 93.4%
     - bench run ``test=virus``
   * - TE pin to scheduler decision
     - <= 6 core cycles
     - 5 core cycles (rising edge)
     - 5 core cycles (both edges, both links)
     - 5 core cycles (both edges, both links)
     - 5 core cycles (both edges, both links)
     - 5 core cycles (both edges, both links)
     - 5 core cycles (both edges, both links)
     - ``make te-latency``

Known limitations
-----------------

- The SRAMs have no layout in the kit. DRC and LVS treat them as black boxes
  with their LEF pins, and the GDS holds them the same way.
  ``fakeram7_128x64`` has no simulation model from the kit either (the
  project keeps its own in ``sim/``).
- Sign-off's DRC deck runs on a sample of the die's windows, at release 1.0
  on 79 of 392.
- The SRAMs have typical timing views only, and their power is the
  specification's estimate (6 mW for each line bank, 2 mW for each queue), so
  every timing arc, power figure and IR figure that involves them is an
  estimate. Sign-off's power check takes the SRAMs from their Liberty, which
  gives more than the stated 54 mW (see `Results`_), so its drop at the virus
  power, scaled to 1.25 times, leaves less of the 3% for your grid than the
  block drop at 1.25 times suggests.
- In ``make power-ratio`` on release 1.0 only 6.7% of the pins (14,762 of
  220,183) take their activity from the simulation, and the power tool
  propagates the rest.
- Of the 30 mutants over all modules, 3 survive at release 1.0 (survivors 0,
  11 and 23). Survivor 0 was proved equivalent to the design by a SAT proof
  on a mutated copy. Survivors 11 and 23 change no port in any cycle that the
  logic around them allows.
- Release 1.0's worst setup path runs from
  ``u_write_scheduler.slot[0].u_slot.ahead_term[0]`` to
  ``u_write_scheduler.slot[4].u_slot.ahead_term[13]``.
- The ``core_clk`` pin stands on the north edge, above the line banks,
  because from the south edge the SRAM clock branch cannot reach the SRAMs
  ahead of their registers. Your clock tree must therefore reach the middle
  of the block's north edge.
- The minimum external delay is 0 ps, so a port hold path has only the
  block's own delay to spare. Release 1.0's worst hold path runs from
  ``csr_addr[10]`` to ``u_csr_bridge.hold_addr[10]``.
- ``make update-done-top`` and ``make grade-top`` route the views of
  releases 2.1 and 2.0 in a one-instance top and time them there, but no real
  chip top has read them. OpenROAD's own router, as opposed to the project's,
  stops at the ``ppi_clk`` pin of the abstract, where the M6 obstruction
  reaches to 192 nm from the south edge.
- Sign-off times the functional and shift modes only. Scan capture with
  ``test_mode`` at 1 and ``scan_en`` at 0 has no constraints of its own.
