Cocoara-DSI integration
=======================

Cocoara-DSI (``cocoara_dsi``) is a flat hard block of 270.216 x 137.160 um in
ASAP7. It holds about 48,600 placed cells and 11 SRAM macros, runs its core
at 900 MHz, and drives two MIPI DSI links through the PPI of a PHY. A 256-bit
pass-through bus from the ISP to the fabric crosses it from west to east.
The ports and registers are specified in the `interface specification
<interface.rst>`_ and the design in the `plan <plan.rst>`_. Figures that
come from a run are collected in `Results`_, each with the run that produced
it.

Pins
----

Every signal pin stands on the die edge. Pins on the north and south edges
are on M5, and pins on the east and west edges are on M4. Positions are
along the edge, from the south-west corner of the die. The table was read
from the PINS section of the final DEF of the sign-off run of commit 214df43.

========================  ====  =====  =====  ==============  ============================================
Port                      Bits  Side   Layer  Position (um)   Purpose
========================  ====  =====  =====  ==============  ============================================
``core_clk``              1     north  M5     136.1           core clock, 900 MHz
``core_rst_n``            1     north  M5     136.2           core reset
``cmp_data``              128   north  M5     104.3-165.8     composer word
``cmp_link``              1     north  M5     118.2           link of the composer word
``cmp_valid``             1     north  M5     118.1           composer word valid
``cmp_last``              1     north  M5     160.3           last word of a row
``cmp_ready``             2     north  M5     165.1-165.5     composer ready, one bit for each link
``ppi_clk``               1     south  M5     134.2           PPI byte clock from the PHY
``ppi_rst_n``             1     south  M5     136.2           link reset
``te0``                   1     south  M5     131.1           tearing effect, link 0 panel half
``te1``                   1     south  M5     143.1           tearing effect, link 1 panel half
``ppi0_data``             64    south  M5     47.7-54.4       link 0 high-speed data, four lanes
``ppi0_byte_valid``       8     south  M5     47.6-51.2       link 0 byte valid
``ppi0_hs_req``           1     south  M5     58.2            link 0 high-speed request
``ppi0_hs_ready``         1     south  M5     55.9            link 0 PHY takes the word
``ppi0_clk_req``          1     south  M5     58.1            link 0 clock lane request
``ppi1_data``             64    south  M5     215.8-222.5     link 1 high-speed data, four lanes
``ppi1_byte_valid``       8     south  M5     219.0-222.6     link 1 byte valid
``ppi1_hs_req``           1     south  M5     212.0           link 1 high-speed request
``ppi1_hs_ready``         1     south  M5     214.3           link 1 PHY takes the word
``ppi1_clk_req``          1     south  M5     212.1           link 1 clock lane request
``isp_data``              256   west   M4     46.2-73.8       pass-through data in
``isp_be``                32    west   M4     48.2-69.7       pass-through byte enables in
``isp_valid``             1     west   M4     74.0            pass-through valid in
``isp_ready``             1     west   M4     73.9            pass-through ready out
``pt_rst_n``              1     west   M4     90.0            pass-through reset
``scan_en``               1     west   M4     90.1            scan shift enable
``test_mode``             1     west   M4     91.0            test mode
``scan_in``               8     west   M4     91.1-133.1      scan chain inputs
``scan_out``              8     west   M4     90.2-90.9       scan chain outputs
``fab_data``              256   east   M4     49.2-74.4       pass-through data out
``fab_be``                32    east   M4     46.2-62.2       pass-through byte enables out
``fab_valid``             1     east   M4     73.9            pass-through valid out
``fab_ready``             1     east   M4     73.8            pass-through ready in
``csr_req``               1     east   M4     94.2            register request
``csr_write``             1     east   M4     97.4            register write
``csr_addr``              12    east   M4     90.1-109.7      register byte address
``csr_wdata``             32    east   M4     94.3-97.3       register write data
``csr_ack``               1     east   M4     90.0            register acknowledge
``csr_rdata``             32    east   M4     91.2-94.1       register read data
``csr_irq``               1     east   M4     91.1            interrupt
``reg_clk``               1     east   M4     97.5            register port clock, 100 MHz
``reg_rst_n``             1     east   M4     97.6            register port reset
========================  ====  =====  =====  ==============  ============================================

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
that is balanced against the block's insertion delay (see `Results`_). The
Liberty views express every budget at the pins.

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
grid, the bumps and the package share what the block's own grid leaves. The
block's drop was solved with ideal sources at the feed points under each
pad, the SRAMs at their stated 6 and 2 mW and everything scaled by 1.25.
`Results`_ gives that drop and the remainder for your part of the path, in
percent and in millivolts at 0.70 V. These figures are estimates, because
they rest on the SRAM power estimates and on typical-only SRAM views.

Scan
----

Every functional flop is a scan flop, stitched by the layout flow into 8
chains that never cross a clock domain. Chain N runs from ``scan_in[N]`` to
``scan_out[N]``. The chains invert, because the kit's scan flop has only an
inverted output.

To shift, you hold ``test_mode`` and ``scan_en`` at 1 and run all three clock
pins at 100 MHz. ``test_mode`` also takes each reset straight from its pin,
so the tester holds the resets high while it shifts. The scan ports have a
budget of 2 ns of the 10 ns period outside the block, counted from the mean
arrival of the chain's clock. In functional operation ``scan_en`` and
``test_mode`` must be 0. The chain lengths are in `Results`_, and a load takes
as many 10 ns shift cycles as the longest chain has flops.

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
already hold it, which moved slacks by up to 281 ps in the one-instance top.
The block's own budgets count from its mean register arrival at each corner,
which in the views of the sign-off run of commit 214df43 was:

=============  ===========  ===========
Clock          SS           FF
=============  ===========  ===========
``core_clk``   246.9 ps     152.2 ps
``ppi_clk``    168.4 ps     102.9 ps
``reg_clk``    89.2 ps      56.5 ps
=============  ===========  ===========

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
pin and on a model with one arc removed. For how closely the paths of
release 2.1's new views agree, see the README.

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

Results
-------

The figures come from the layout of commit 214df43 and the whole sign-off run
on it, which ended SIGNOFF PASS (`the sign-off run of commit 214df43
<../runs/final_signoff.rst>`_). The project's own checks ran beside it, and
the timing-model figures are from the `hand-off views <../runs/views.rst>`_
written from the same database. That run and the runs quoted for releases
1.1, 2.0, 3.0 and 3.1 below came before four faults of the RTL were mended
(see the `plan <plan.rst>`_), which gave every release a new layout and new
views. For the figures of the new layouts, see the README.

=====================================  ===========================  ================================================
Figure                                 Value                        Run
=====================================  ===========================  ================================================
Placed cells                           48,568                       sign-off ``placement``, sign-off run of commit
                                                                    214df43
Worst setup slack                      +43.8 ps at func SS          sign-off ``slack``, sign-off run of commit
                                                                    214df43
Worst hold slack                       +6.0 ps at FF, func and      sign-off ``slack``, sign-off run of commit
                                       shift                        214df43
core_clk insertion delay, SS           261.2 ps                     sign-off ``clocks``, sign-off run of commit
                                                                    214df43
Standard-cell power, virus             13.772 mW                    ``make power-ratio``, sign-off run of commit
                                                                    214df43
Standard-cell power, sustained         8.690 mW                     ``make power-ratio``, sign-off run of commit
                                                                    214df43
Virus against sustained                1.585 x (at least 1.3)       ``make power-ratio``, sign-off run of commit
                                                                    214df43
Power of the virus run, TT             95.11 mW                     sign-off ``power``, sign-off run of commit
                                                                    214df43
SRAMs in the line above                82.44 mW, from Liberty       sign-off ``power``, the same run
Block drop at 1.25 x virus (estimate)  2.09% VDD, 1.77% VSS         ``make ir-map``, sign-off run of commit 214df43
                                       (14.6 and 12.4 mV)
Left for the chip's grid and bumps     0.91% VDD, 1.23% VSS         3% less the line above
                                       (6.4 and 8.6 mV)
Block drop at virus power (estimate)   2.06% VDD, 1.77% VSS         sign-off ``ir``, sign-off run of commit 214df43
                                       (14.4 and 12.4 mV)
Timing model against the database      setup and hold within        ``make views-compare`` on the database of the
                                       0.1 ps, clock to output      sign-off run of commit 214df43
                                       within 1.1 ps with the 5%
                                       derate
Minimum core_clk period of the model   1,085.4 ps at SS, 622.5 ps   ``make views``, sign-off run of commit 214df43
                                       at FF
Virus run length                       87.3 us, 78,574 core cycles  bench run ``test=virus``, sign-off run of
                                                                    commit 214df43
Link use, virus run                    92.7% and 93.4% of byte      bench run ``test=virus``, sign-off run of
                                       clocks, first to last row    commit 214df43 (``build/power/virus.log``)
Scan chain 0 (reg_clk)                 81 flops                     scan stitching, sign-off run of commit 214df43
                                                                    (``build/layout/scan_chains.txt``)
Scan chains 1, 4, 5, 7 (core_clk)      1,763 flops each             scan stitching, sign-off run of commit 214df43
Scan chains 2, 6 (core_clk)            1,764 flops each             scan stitching, sign-off run of commit 214df43
Scan chain 3 (ppi_clk)                 276 flops                    scan stitching, sign-off run of commit 214df43
=====================================  ===========================  ================================================

The block drop at 1.25 times the virus power takes the SRAMs at their stated
6 and 2 mW. Sign-off's drop at 1.0 times takes them at their Liberty power
instead, which is higher. With these chains a load took 1,764 shift cycles,
17.64 us at 100 MHz.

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
same file in ``views/te_edge/`` as in ``views/``. Inside, on the mended 1.0
database, 45 cells are added (43 gates and two flops) and 23 dead gates
removed, and no 1.0 cell moves or changes size. The two new ``CTRL`` flops
sit on scan chain 1, directly after ``ctrl[1]``, so chain 1 holds two flops
more than in release 1.0, and a load takes as many shift cycles as chain 1
holds flops.

``make te-edge-views`` writes the views of 1.1 into ``build/te_edge/views/``
with the same files and names as release 1.0's, and ``views/te_edge/`` holds
the LEF and both timing models. Use the 1.1 models with the 1.1 netlist. Their
arcs were not compared with 1.0's one by one.

=====================================  ===========================  ================================================
Figure, release 1.1                    Value                        Run
=====================================  ===========================  ================================================
Placed cells                           48,591                       final stage, sign-off run of commit
                                                                    de0bd14
Worst setup slack                      +42.4 ps at func SS          sign-off ``slack``, the same run
Worst hold slack                       +6.0 ps at FF                sign-off ``slack``, the same run
Power of the virus run, TT             95.12 mW                     sign-off ``power``, the same run
Virus against sustained                1.586 x (at least 1.3)       ``make te-edge-power-ratio``, the same run
Block drop at 1.25 x virus (estimate)  2.09% VDD, 1.77% VSS         ``make te-edge-ir-map``, the same run
Block drop at virus power (estimate)   2.06% VDD, 1.77% VSS         sign-off ``ir``, the same run
TE pin to decision, both edges         5 core cycles at most        ``make te-edge-te-latency`` on the ECO netlist,
                                                                    the same run
Scan chain 1 (core_clk)                1,765 flops                  ECO patch stage
                                                                    (``build/te_edge/layout/scan_chains.txt``)
=====================================  ===========================  ================================================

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
LEF and both timing models at 1.000 ns.

The layout holds 480 spare cells for metal-only ECOs, in 40 groups on an even
grid of about 19.6 um over the core, outside the macros' halos and outside
the bank row and the 10 um band below it. Their instance names begin with
``spare_``, followed by the grid point's row and column. Each group holds:

=========================  =====  =================================================
Cell                       Count  Connection
=========================  =====  =================================================
``INVx2_ASAP7_75t_R``      3      input tied low, output open
``NAND2x1_ASAP7_75t_R``    2      inputs tied low, output open
``NOR2x1_ASAP7_75t_R``     2      inputs tied low, output open
``AOI21x1_ASAP7_75t_R``    1      inputs tied low, output open
``OAI21x1_ASAP7_75t_R``    1      inputs tied low, output open
``BUFx2_ASAP7_75t_R``      1      input tied low, output open
``SDFHx1_ASAP7_75t_R``     1      clock on a ``core_clk`` leaf, D, SI and SE tied
                                  low, on no scan chain
``TIELOx1_ASAP7_75t_R``    1      drives the group's tied inputs
=========================  =====  =================================================

The gates and tie cells are ``dont_touch``. The spare flops are clocked and
timed like every other register, so a metal ECO that uses one finds it on
the tree. By region the layout holds 108 spares north-west and 96 north-east
of the bank row, 12, 90 and 12 in the middle band from west to east, and 12,
138 and 12 in the south band.

=====================================  ===========================  ================================================
Figure, release 2.0                    Value                        Run
=====================================  ===========================  ================================================
Placed cells                           47,758, 480 of them spares   sign-off ``placement``, sign-off run of commit
                                                                    47f9ed7
Worst setup slack                      +36.6 ps at func SS          sign-off ``slack``, the same run
Worst hold slack                       +5.1 ps at FF                sign-off ``slack``, the same run
core_clk insertion delay, SS           246.8 ps                     sign-off ``clocks``, the same run
Power of the virus run, TT             105.18 mW                    sign-off ``power``, the same run
Standard-cell power, virus             14.958 mW                    ``make grade-power-ratio``, the same run
Standard-cell power, sustained         9.679 mW                     ``make grade-power-ratio``, the same run
Virus against sustained                1.545 x (at least 1.3)       ``make grade-power-ratio``, the same run
Block drop at 1.25 x virus (estimate)  2.24% VDD, 1.79% VSS         ``make grade-ir-map``, the same run
                                       (15.7 and 12.5 mV)
Left for the chip's grid and bumps     0.76% VDD, 1.21% VSS         3% less the line above
Block drop at virus power (estimate)   2.29% VDD, 1.81% VSS         sign-off ``ir``, the same run
Minimum core_clk period of the model   972.0 ps at SS, 593.8 ps at  ``make grade-views``, the same run
                                       FF
TE pin to decision, both edges         5 core cycles at most        ``make grade-te-latency`` on the grade's
                                                                    netlist, the same run
Scan chain 0 (reg_clk)                 81 flops                     scan stitching (``build/1ghz/layout/
                                                                    scan_chains.txt``)
Scan chains 1 to 6 (core_clk)          1,763 or 1,764 flops each    scan stitching, the same run
Scan chain 7 (ppi_clk)                 276 flops                    scan stitching, the same run
=====================================  ===========================  ================================================

A load took 1,764 shift cycles, as in release 1.0. The block drop at 1.25
times takes the SRAMs at 6.667 and 2.222 mW, their 900 MHz energy per access
at 1 GHz. Sign-off's drop at 1.0 times takes them at their Liberty power,
91.4 mW at the virus run, which leaves 0.11% of the locked 2.4% on VDD.

Release 2.1: update done
------------------------

Release 2.1 is release 2.0 with ``UPDATE_DONE0`` and ``UPDATE_DONE1``
(``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 10 and 11), laid out afresh in
release 2.0's place in the chip. A bit is set once every rectangle that its
link has taken has left on the PPI, so your driver can reuse the composer's
buffers and queue the next update without polling ``STATUS``. The interface
specification gives the cases where the bit meets a register write or a
reset.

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

The figures of the new layout come from its first whole sign-off run and the
project's own checks beside it: placed cells, setup and hold slack, insertion
delay, power, drop, the model's minimum period, TE latency and chain lengths.
For these, see the README.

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
along each edge are new:

==================  ====  =====  =====  ==============
Port                Bits  Side   Layer  Position (um)
==================  ====  =====  =====  ==============
``cmp_data``        128   north  M5     78.9-140.2
``cmp_link``        1     north  M5     92.7
``cmp_valid``       1     north  M5     92.5
``core_clk``        1     north  M5     109.5
``core_rst_n``      1     north  M5     112.0
``cmp_last``        1     north  M5     136.6
``cmp_ready``       2     north  M5     139.5-139.8
``ppi0_*``          75    south  M5     41.6-81.1
``te0``             1     south  M5     116.7
``ppi_clk``         1     south  M5     122.7
``ppi_rst_n``       1     south  M5     125.2
``te1``             1     south  M5     128.7
``ppi1_*``          75    south  M5     164.3-203.8
``isp_*``           290   west   M4     46.2-87.9
``pt_rst_n``        1     west   M4     90.7
``scan_en``         1     west   M4     92.4
``scan_out``        8     west   M4     94.0-105.3
``test_mode``       1     west   M4     107.0
``scan_in``         8     west   M4     108.6-119.9
``fab_*``           290   east   M4     46.2-87.9
``csr_*``           80    east   M4     90.1-120.5
``reg_clk``         1     east   M4     119.4
``reg_rst_n``       1     east   M4     119.8
==================  ====  =====  =====  ==============

The table was read from the final DEF of the sign-off run of commit
4b5e783. ``views/compact/cocoara_dsi.lef`` holds every shape. The
``core_clk`` pin stands in the middle of the bank row, above the gap between
the fourth and fifth banks, where the SRAM clock branch starts, so your clock
tree must reach it there. The rectangle queue no longer stands in the
north-east corner, and the register port runs up the east edge to 4 um below
the corner.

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

The layout holds 480 spare cells in 30 groups of 16, with four ``NAND2`` and
four ``NOR2`` each, because the update-done ECO on release 2.0's spares, as it
ran up to commit 3611445, ran short of two-input gates near the register file
(``runs/eco_update_done.rst``):

=========================  =====  =================================================
Cell                       Count  Connection
=========================  =====  =================================================
``INVx2_ASAP7_75t_R``      3      input tied low, output open
``NAND2x1_ASAP7_75t_R``    4      inputs tied low, output open
``NOR2x1_ASAP7_75t_R``     4      inputs tied low, output open
``AOI21x1_ASAP7_75t_R``    1      inputs tied low, output open
``OAI21x1_ASAP7_75t_R``    1      inputs tied low, output open
``BUFx2_ASAP7_75t_R``      1      input tied low, output open
``SDFHx1_ASAP7_75t_R``     1      clock on a ``core_clk`` leaf, D, SI and SE tied
                                  low, on no scan chain
``TIELOx1_ASAP7_75t_R``    1      drives the group's tied inputs
=========================  =====  =================================================

Eight groups stand over the register file and the bridge, in the north-east
corner beside the register port, at twice the density by open area of the
22 elsewhere: 16 in the south band under the bank row and 6 more on the east
side. The names begin with ``spare_`` and the grid point's row and column, as
in release 2.0, in the form that ``flow/eco_map.tcl`` takes spares by.

Scan keeps release 1.0's eight chains by domain: chain 0 on ``reg_clk``,
chain 4 on ``ppi_clk`` and chains 1 to 3 and 5 to 7 on ``core_clk``. In the
sign-off run of commit 4b5e783 they held 81, 276 and 1,764 or 1,765 flops,
so a load took 1,765 shift cycles.

=====================================  ===========================  ================================================
Figure, release 3.0                    Value                        Run
=====================================  ===========================  ================================================
Die                                    245.376 x 124.740 um,        sign-off ``goals``, sign-off run of commit
                                       30,608 um2                   4b5e783
Placed cells                           49,681, 480 of them spares   sign-off ``placement``, the same run
Worst setup slack                      +77.1 ps at func SS          sign-off ``slack``, the same run
Worst hold slack                       +4.8 ps at FF                sign-off ``slack``, the same run
core_clk insertion delay, SS           259.6 ps                     sign-off ``clocks``, the same run
Power of the virus run, TT             95.17 mW                     sign-off ``power``, the same run
Virus against sustained                1.558 x (at least 1.3)       ``make compact-power-ratio``, the same run
Block drop at 1.25 x virus (estimate)  1.21% VDD, 1.49% VSS         ``make compact-ir-map``, the same run
Block drop at virus power (estimate)   1.29% VDD, 2.00% VSS         sign-off ``ir``, the same run
Minimum core_clk period of the model   1,052.9 ps at SS, 632.8 ps   ``make compact-views``, the same run
                                       at FF
TE pin to decision, both edges         5 core cycles at most        ``make compact-te-latency``, the same run
Port paths in a one-instance top       within 6.8 ps at SS and 2.6  ``make compact-top``, the same run
                                       ps at FF of the netlist,
                                       known terms out
=====================================  ===========================  ================================================

The block drop at virus power is worst on VSS at the rectangle queue (14.0
mV), which leaves 0.40% of the locked 2.4% for your grid and bumps.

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

All figures are at TT on the final netlist with extracted parasitics, from
the build of commit da00e1c. The standard cells come first; the SRAMs follow
apart, since their models carry no real power.

=========================  ==============  ==============  =====================================
Standard cells             Release 3.0     Release 3.1     Run
=========================  ==============  ==============  =====================================
Sustained workload         8.279 mW        5.507 mW        sign-off ``power``, ``test=workload``
Virus workload             12.762 mW       10.387 mW       sign-off ``power``, ``test=virus``
Idle, TE arriving          5.837 mW        2.933 mW        ``make compact-lp-power-recovery``
=========================  ==============  ==============  =====================================

The idle figure comes from the power script with the project's own idle
stimulus (both links programmed, TE sync on, TE pulses on both links, no
rectangle, the register port quiet and the pass-through idle); the script
reads 7% to 11% above sign-off on the busy runs, so take it as an upper
figure. Sign-off's whole power at the virus workload, which sets the static
drop, is 92.81 mW against release 3.0's 95.17 mW.

The SRAMs are clocked every cycle, as in release 3.0, so their Liberty
figure is about 28.3 mW in every run. By the specification's energy per
access (6 mW for a line bank and 2 mW for a queue at one access a cycle)
and the access rates of the RTL runs (each line bank 5.19% of cycles in the
sustained run and 7.31% at the virus, the queues under 0.7%), they draw
about 2.49 mW sustained and 3.53 mW at the virus. Sign-off adds the stated
54 mW to its macro figure, which is why its whole power is 90 to 93 mW.

Clock gates
~~~~~~~~~~~

The block holds 138 integrated clock gates (``ICGx1``), 47 more than release
3.0, in front of 2,066 more flops. Each new gate's test enable is
``scan_en``, so every gate is open in scan shift, and the eight chains by
domain are release 3.0's, with each gate's flops kept together in their
lane. In functional mode a gate opens only in the cycles where its registers
load, which in the sustained run is under 0.25% of cycles for 33 of the 47
gates and 10% to 34% for the others (the packet builder's row and checksum
registers, the realigner and reader counters, the line banks' read outputs
and the line fill's word counters). Capture with ``test_mode`` at 1 and
``scan_en`` at 0 runs through the functional enables, as release 3.0's gates
do. The SRAMs keep their ungated clocks.

What differs in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models in ``views/compact_lp`` have release 3.0's pins, arcs and
related clocks, with new values. Each input is now buffered beside its pin,
so the input pins' capacitance falls by up to 18.7 fF (``isp_data[244]``),
and the clock pins' by 0.8 fF (``core_clk``), 0.4 fF (``ppi_clk``) and
1.3 fF (``reg_clk``), since a small root buffer now drives each tree.
The small roots and the subtrees behind the new gates make the ``core_clk``
insertion 15.8 ps longer, so set your clock balance for this block anew:

=====================================  ===========================  ================================================
Figure, release 3.1                    Value                        Run
=====================================  ===========================  ================================================
Die                                    245.376 x 124.740 um,        sign-off ``goals``, sign-off run of commit
                                       30,608 um2                   da00e1c
Worst setup slack                      +48.3 ps at func SS          sign-off ``slack``, the same run
core_clk insertion delay, SS           275.4 ps (release 3.0:       sign-off ``clocks``, the same run
                                       259.6 ps)
Worst hold slack                       +0.8 ps at FF (shift mode,   sign-off ``slack``, the same run
                                       ``scan_in[1]``)
Minimum core_clk period of the model   1,081.2 ps at SS, 663.9 ps   ``make compact-lp-views``, commit da00e1c
                                       at FF
Port paths in a one-instance top       within 5.9 ps at SS and 2.1  ``make compact-lp-top``, commit da00e1c
                                       ps at FF of the netlist,
                                       known terms out
=====================================  ===========================  ================================================

Known limitations
-----------------

- The SRAMs have no layout in the kit. DRC and LVS treat them as black boxes
  with their LEF pins, and the GDS holds them the same way.
  ``fakeram7_128x64`` has no simulation model from the kit either (the
  project keeps its own in ``sim/``).
- Sign-off's DRC deck ran on 79 of the die's 392 windows.
- The SRAMs have typical timing views only, and their power is the
  specification's estimate (6 mW for each line bank, 2 mW for each queue), so
  every timing arc, power figure and IR figure that involves them is an
  estimate. Sign-off's power check gives the SRAMs 82.44 mW from their
  Liberty, more than the stated 54 mW. At that power the block's own drop of
  2.06% at virus power scales to about 2.6% at 1.25 times, which leaves only
  about 0.4% on VDD for your grid.
- In ``make power-ratio`` on the layout of commit 214df43 only 6.8% of the
  pins (14,603 of 214,282) took their activity from the simulation, and the
  power tool propagated the rest.
- Three of the 30 mutants over all modules survive. Survivor 0 was proved
  equivalent to the design by a SAT proof on a mutated copy. Survivors 11 and
  23 change no port in any cycle that the logic around them allows.
- In the sign-off run of commit 214df43 the worst setup path was the deep TE
  window compare, from the register file (``te_line_value``) to tracker 0's
  window register, with +43.8 ps at func SS.
- The ``core_clk`` pin stands on the north edge, above the line banks. A pin
  on the south edge gave more setup slack, but from there the SRAM clock
  branch reached the SRAMs up to 152 ps behind its target. Your clock tree
  must therefore reach the middle of the block's north edge.
- The minimum external delay is 0 ps. In the sign-off run of commit 214df43
  the worst hold slack, +6.0 ps at FF, lay on an input port path
  (``csr_addr[10]``), and in the grade's run of commit 47f9ed7 it was
  +5.1 ps on ``csr_wdata[4]``.
- ``make update-done-top`` and ``make grade-top`` route the views of
  releases 2.1 and 2.0 in a one-instance top and time them there, but no real
  chip top has read them. OpenROAD's own router, as opposed to the project's,
  stops at the ``ppi_clk`` pin of the abstract, where the M6 obstruction
  reaches to 64 nm from the south edge.
- Sign-off times the functional and shift modes only. Scan capture with
  ``test_mode`` at 1 and ``scan_en`` at 0 has no constraints of its own.
