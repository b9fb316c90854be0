Update-done ECO
===============

Release 2.1 is now laid out afresh from its patched sources (see the `plan
<../doc/plan.rst>`_), and this record describes the ECO as it ran up to commit
3611445.

Release 2.1 added ``UPDATE_DONE0`` and ``UPDATE_DONE1`` in metal only on the
routed database of release 2.0, with its spare cells. The plan of that commit
gives the method. This record follows the change from the count to
the layout that the sign-off run of commit 55bf1aa judged. Each ECO run takes
about three minutes from the patched netlist to the final timing, and was
judged first on timing with wires estimated from placement, then on the
flow's own timing of the routed database at each corner, and then by
sign-off.

The change
----------

``make update-done-count`` compares the patched netlist, synthesized at
1.000 ns with the grade's script, with release 2.0's final netlist, the unused
spares left out::

    eco cones: 3 changed sink pins, 6 new registers
    eco cones: 56 new cells, 56 new nets, 0 substituted nets, 3 sink pins, 6 registers written to build/update_done/layout/count_edits.txt

The six registers are ``update_busy``, ``update_done`` and ``update_enable`` of
each link, and the three changed inputs are ``irq_level`` and ``read_data``
bits 10 and 11. Synthesis builds the logic from complex cells (11 ``OA331``,
9 ``AO32``, 4 ``OA332`` and others). The gate table
``eco/update_done/gates.tcl`` writes the same function in the spare types,
and ``scripts/eco_taps.py`` found the five functions that it reads from
existing nets::

    eco taps: select3              1 nets, such as _30789_
    eco taps: select4              2 nets, such as _15322_
    eco taps: status_write         2 nets, such as _31935_
    eco taps: queue0               1 nets, such as _14914_
    eco taps: queue1               1 nets, such as _14869_

Attempts
--------

The setup figures before routing are the slow corner's worst slack through a
used spare, with wires estimated from placement. The block's own worst path,
+34.7 ps at that estimate, is release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 14 36

   * - Mapping
     - Spares
     - Changed nets
     - Worst slack (ps)
     - Cause and next step
   * - decodes and ORs from scratch, each gate on the spare nearest its inputs, table order
     - 84
     - 168
     - -713.6 SS
     - gates mapped late found the near spares taken and went up to 130 um out, driving 25 fF from x1 outputs
   * - gates placed between both ends first
     - 84
     - 168
     - -620.1 SS
     - still two NAND2 and two NOR2 a group, used up near the register file
   * - AOI21 and OAI21 may serve as two-input gates
     - 84
     - 168
     - -156.9 SS
     - the decode alone took 15 gates, the busy ORs 34
   * - existing nets for the decodes and the queue levels
     - 61
     - 117
     - -49.9 SS
     - late read-data gates far from read_data[11]
   * - moves and swaps that shorten the wires (2,565 to 1,934 um)
     - 61
     - 117
     - +118 on ECO paths
     - routed, flow timing: hold -1.0 ps at FF on the scan link into slot[1].u_slot.link
   * - a spare buffer on each scan link from a used flop, beside the chain neighbour
     - 67
     - 125
     - flow +27.0 SS, +5.4 FF
     - the flops' output nets ran 77 to 82 um to those buffers
   * - the buffer beside the used flop, the reloaded database with dont_touch and routing layers restored
     - 67
     - 123
     - sign-off +36.7 SS, +5.1 FF
     - SIGNOFF PASS

Other orders of mapping were tried on the fourth row's table and dropped:
complex gates first gave -377.8 ps, the last gates first -478.5 ps, and the
read-data and status gates first -77.6 ps. The moves and swaps then made the
order matter little.

Spares used
-----------

67 of the 480 spares, in 12 groups, 63 of them north-east of the bank row
around the register file and 4 in the middle band below it:

=========================  =====  =====================================================
Type                       Used   Functions
=========================  =====  =====================================================
``SDFHx1_ASAP7_75t_R``     6      the six new registers
``NOR2x1_ASAP7_75t_R``     18     busy ORs, clear, keep, reset terms, read and interrupt
``NAND2x1_ASAP7_75t_R``    14     busy ORs, read select, enable load
``AOI21x1_ASAP7_75t_R``    9      2 as the status hold term, 7 as two-input gates
``OAI21x1_ASAP7_75t_R``    7      5 as enable, read and interrupt muxes, 2 as
                                  two-input gates
``INVx2_ASAP7_75t_R``      7      4 for a tap's other polarity, 2 for the busy flops,
                                  1 for the old interrupt term
``BUFx2_ASAP7_75t_R``      6      one on each scan link from a new flop
=========================  =====  =====================================================

Each gate lies on average 21 um and at most 53 um from the place between its
ends that the mapping found for it (``build/update_done/layout/spares_used.txt``
gives each one). The used flops joined chains 1 to 5, ahead of the nearest
flop of each chain within one flop of the shortest, so the ``core_clk``
chains hold 1,764 or 1,765 flops.

.. image:: eco_update_done_spares.png
   :width: 700
   :alt: the used spares and the wires of the rerouted nets at the east end of the core, around the register file

The used spares (red) and the wires of the 123 rerouted nets (green) lie at
the east end, around the register file. The long wires are the existing nets
that the change taps, rerouted whole.

Routing
-------

The changed nets were routed in a session of their own with the 50,048 other
nets held as special wiring::

    eco route: 123 nets to route from build/update_done/layout/changed_nets.txt
    eco route: 50048 nets held as special wiring, 1189487 shapes
    eco route: 0 wiring faults
    eco route: 0 held nets changed by the router
    splice: the output differs from the input only in 122 net entries and 0 added vias

The router added 2,939 um of wire, most of it on M5, and left no marker after
four passes. One of the 123 nets, the tie net of the fully used group
``spare_4_13``, is left with a single pin and no wire. The grade's global
route counted 1,116 gcells over its adjusted capacity. The ECO keeps every
other net's wiring and does not rerun that route, and its own global route of
the changed nets reported no overflow. Sign-off's wire length rose from
610,169 to 612,460 um.

Timing before and after
-----------------------

================  ===========  ===========
Worst slack (ps)  Release 2.0  Release 2.1
================  ===========  ===========
func setup, SS    +36.6        +36.7
func hold, SS     +22.7        +22.7
func setup, FF    +201.9       +201.6
func hold, FF     +5.1         +5.1
shift setup, SS   +236.6       +213.0
shift hold, SS    +14.1        +14.1
shift setup, FF   +567.7       +566.7
shift hold, FF    +5.1         +5.1
================  ===========  ===========

Both columns are sign-off's, release 2.0's from the clean run of commit
47f9ed7 and release 2.1's from the clean run of commit 55bf1aa. The worst
paths of every mode and corner are release 2.0's own, but the shift mode's
setup at SS, which now runs from ``core_rst_n`` through the test mode's reset
bypass and the reset tap into the new ``update_enable[1]`` flop, with
+213.0 ps to spare. Through the new logic the
worst setup is +90.5 ps at func SS (into ``read_data[11]``) and the worst hold
+10.0 ps at FF (the scan link into ``slot[1].u_slot.link``), from the flow's
timing of the routed database. The taps lengthen some existing nets: the
enable of ``IRQ_ENABLE``'s clock gate from about 3 to 64 um, and
``load_state[1]``'s output from 4 to 57 um, which costs the slot registers it
feeds about 80 ps of their slack.

Drop and power
--------------

=====================================  ===============  ===============
Figure                                 Release 2.0      Release 2.1
=====================================  ===============  ===============
Drop at virus power, VDD and VSS       2.29%, 1.81%     2.29%, 1.81%
Drop at 1.25 x virus, VDD and VSS      2.24%, 1.79%     2.24%, 1.79%
Power of the virus run, TT             105.18 mW        105.19 mW
Virus against sustained                1.545 x          1.546 x
=====================================  ===============  ===============

The drop at virus power is sign-off's, with the SRAMs at their Liberty
power, and leaves 0.11% of the locked 2.4% on VDD as in release 2.0. The
drop at 1.25 times is ``make update-done-ir-map``'s. The 61 gates and 6 flops
draw too little to move either.

Sign-off
--------

A clean ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit 55bf1aa rebuilt
releases 1.0, 1.1 and 2.0 to their pinned hashes, built release 2.1 from the
grade's database, and ended SIGNOFF PASS at all four levels with the own
checks passing on each final layout, in 92 minutes. From release 2.1's run::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  frozen       5 of 5 items passed, 265 s
    PASS  routing      6 of 6 items passed, 485 s
    PASS  mutants      2 of 2 items passed, 527 s
    PASS  gatesim      24 of 24 items passed, 621 s
    PASS  drc          3 of 3 items passed, 704 s
    PASS  ir           2 of 2 items passed, 723 s
    PASS  rtl          7 of 7 items passed, 798 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=7814.4 wire_length_um=6.1246e+05 power_mw=105.19 period_ns=1 setup_slack_ns=0.036675 hold_slack_ns=0.005061 ...
    SIGNOFF PASS cocoara_dsi_1ghz_update_done: 30 passed; not applicable: antenna, levels, faults, record

The frozen check kept base layers, pins, pin order, outline and clock tree
with 0 changes each, and gave 0 cells added, removed, resized and moved and
123 nets rerouted, which the goals hold to 0 and to 140. The mutant check
caught 93% of all mutants and 100% of the control ones. The two survivors are
release 2.0's (``limit[9]`` of slot 8 and bit 70 of a packetizer's FIFO
read). Release 2.0's third, the inverted reset of ``pop_busy``, is now caught
by the ``regs`` run, since ``pop_busy`` reaches the update-done bits.

Checks
------

The own checks passed on the 2.1 layout: scan shift through all 8 chains with
the used flops on them and a fault past a used flop, four-state reset,
TE pin to decision at most 5 core cycles (4.020 ns at 1.000 ns), SLVT share
16.1%, the floorplan and spare check with the used-flop fault, equivalence of
the final netlist (used flops under their registers' names) with the patched
RTL, virus against sustained power 1.546 and the IR map. The mapped netlist is
proved equal to the patched RTL before routing.

The testbench's DCS run now writes packets to a queue while a long packet is
read out of it, so that a write and a read meet in one cycle four to eight
times a run. With the DCS queue's read grant mutated (``!push_taken`` stuck at
1), the run that the release 2.0 testbench passed fails::

    81561.586 ns BENCH ERROR link 0 queued DCS packet byte 360 is 0x05, expected 0xec
    96976.846 ns BENCH ERROR link 1 queued DCS packet byte 212 is 0x00, expected 0xbf

The update-done cases run inside the ``regs`` run, since sign-off takes at
most twelve runs, after a full reset of the design and the testbench. They
fail on each of eleven faulty copies of the RTL, among them the busy term
without the loader, a loader that takes a stale ``load_link``, a reset that
sets the busy flops and a bit set one cycle late.

Not checked: the ECO reroutes a tapped net whole, so the 2.0 wires of those
nets are not kept, and no check bounds the slack that a 2.0 endpoint may lose
beyond sign-off's own slack check.
