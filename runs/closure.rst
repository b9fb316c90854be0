Closure runs
============

These runs took the layout of the second sign-off run (commit 6bf976e, rebuilt
unchanged at commit 184081a) towards sign-off. Each one is a complete layout
from synthesis to GDS, about three minutes, judged on the flow's own timing
report at each corner (``build/layout/timing_slow.txt`` and
``timing_fast.txt``), the global router's congestion report
(``scripts/congestion_map.py``) and ``make reports``. Runs that were not kept
name no commit.

======================  =========  ==========  =========  ======  ============  =====================
Run                     Commit     Setup, SS   Hold, FF   Cells   Hold buffers  Congestion (gcells /
                                   (ps)        (ps)                             tracks over)
======================  =========  ==========  =========  ======  ============  =====================
first pass, 8 slots     184081a    +106.5      +5.7       50,031  4,944         324 / 306
one-corner repair,      8498238    +98.6       +5.1       48,143  3,023         348 / 332
SRAM branch
three fences            a9960a8    +104.1      +5.1       48,601  not counted   1,194 / 994
links fenced alone      none       +62.1       +5.3       49,433  not counted   162 / 98
links south, pass box   none       +109.9      +5.1       48,622  not counted   761 / 748
40 um
links south, pass box   d012b01    +93.0       +5.3       47,596  2,104         264 / 234
80 um
core_clk pin south      none       +132.5      +5.1       48,361  not counted   190 / 181
9 slots                 4d3bc84    +68.8       +5.2       51,118  3,692         371 / 370
band kept clear         95035c7    +75.2       +5.3       51,009  3,655         433 / 443
chains by clock gate    d0316fa    +25.6       +6.0       48,568  681           783 / 797
10 slots                none       not routed  not timed  none    none          none
======================  =========  ==========  =========  ======  ============  =====================

Setup is the flow's worst at the slow corner over every path group, hold the
worst at the fast corner over both modes. The run at 10 slots stopped at the
floorplan, at 54.00% utilization. Every routed run above ended with
no marker left by the router.

SRAM clock and hold buffers
---------------------------

In the first pass the SRAM clock pins hung on the register tree beside the
nearest leaf buffer, and ``make layout-sram-clock`` read them 9 to 21 ps after
the register mean at the fast corner. With the macros' 50 ps hold time, most
write inputs sat a few picoseconds above zero hold slack before repair, and
the global routing stage's repair, whose margin is 5 ps, then padded them::

    [INFO RSZ-0046] Found 33 endpoints with hold violations.
    final |     315 |    1512 |            0 |    +0.6% |   5.822 |   0.000 | u_line_banks.g_bank\[0\].u_bank.u_macro/wd_in[89]

The clock tree step now hangs the SRAM pins on a branch of their own off the
root buffer, derived in the plan to lead the registers by 60 ps. The fast
corner's figures, with the first pass beside the final layout (the sign-off
run of commit 214df43):

=========================  ===============  ==============  ==================  ====================
SRAM                       Lead, before     Lead, after     Input hold, before  Input hold, after
=========================  ===============  ==============  ==================  ====================
line banks 0 to 7          -21 to -9 ps     52 to 75 ps     5.7 to 11.9 ps      54 to 63 ps
DCS queues                 -17 and -14 ps   38 and 47 ps    17.1 and 12.0 ps    53 and 49 ps
rectangle queue            -14 ps           55 ps           15.9 ps             36 ps
=========================  ===============  ==============  ==================  ====================

The before figures include the 743 hold buffers that stood at the SRAM inputs.
The lead costs the write paths setup at the slow corner (worst 210.7 ps
before, 202.0 ps after) and gives it to the read paths (worst 445.1 ps before,
520.5 ps after).

Hold buffers by the class of their ends (``make buffer-report``):

======================  ===========  ============  ==============  ===============
Class                   First pass   SRAM branch   9 slots, band   Chains by gate
                        184081a      8498238       95035c7         d0316fa
======================  ===========  ============  ==============  ===============
SRAM inputs             743          88            8               53
scan shift              3,695        2,482         3,117           214
port paths              496          443           444             413
register to register    10           10            86              1
all                     4,944        3,023         3,655           681
clock-tree buffers      802          803           989             949
placed cells            50,031       48,143        51,009          48,568
cell area (um2)         7,861.9      7,704.5       8,011.8         7,822.0
======================  ===========  ============  ==============  ===============

Most of the remaining buffers were on shift paths. A shift path runs from one
flop's output straight to the next flop's scan input, which leaves about
15 ps of hold slack at zero skew (30 ps clock to output, 6 ps hold, 8 ps
uncertainty). The chains were ordered by place, and wherever they passed from
one clock gate's branch to another they met 20 to 35 ps of skew, since the
tree balances gated branches only coarsely::

    Startpoint: u_packetizer1.u_reader.g_entry[1].word[116]$_DFF_P_
    Endpoint: u_packetizer1.u_realigner.low_word[20]$_DFF_P_
      ...  152.4 ^ clkbuf_leaf_5__12161_/Y   (launch, behind the reader's gate)
      ...  177.1 ^ clkbuf_leaf_5__12158_/Y   (capture, behind the realigner's gate)
             -2.2   slack (VIOLATED)

The stitching step now keeps the flops of one gate together within each lane,
which took the shift paths from 3,117 hold buffers to 214. Power and IR of the
final layout are in its sign-off record.

Hold seen by the flow and by sign-off
-------------------------------------

The port budgets count from the register nearest the mean clock arrival.
With both corners loaded, the flow's repair took one register for both, while
sign-off loads one corner at a time and picks the register nearest that
corner's mean. Sign-off's slack check on the first pass (``--only
slack,clocks``) read the fast corner's hold about 4 ps below the flow's, on
input port paths::

    func  FF hold  0.0020 ns   Startpoint: u_line_fill.write_data[41]$_DFF_P_
    shift FF hold  0.0009 ns   Startpoint: cmp_last (input port clocked by core_clk)

Repair now runs in one-corner sessions (setup and the slow corner's hold with
the slow libraries, the fast corner's hold in both modes with the fast
libraries), the routed ECO runs at the fast corner alone, and the final
timing is reported per corner in a session of its own.

=====================  =================  =====================  =================  =====================
Mode and corner        First pass, flow   First pass, sign-off   8498238, flow      8498238, sign-off
=====================  =================  =====================  =================  =====================
func, FF hold          +5.7 ps            +2.0 ps                +5.1 ps            +4.8 ps
shift, FF hold         +5.2 ps            +0.9 ps                +5.1 ps            +4.7 ps
func, SS hold          +16.8 ps           +13.1 ps               +20.1 ps           +20.3 ps
=====================  =================  =====================  =================  =====================

The flow now agrees with sign-off within 0.4 ps, and on the final layout
within 0.1 ps at the fast corner, with the flow 2.8 ps pessimistic at the slow
one (``final_signoff.rst``).

Floorplan against the data flow
-------------------------------

In the first pass the units' registers had these centres (x in um, the die is
270 um wide, link 1's PPI pins stand at x = 203 and its DCS queue at 260):

=================================  ============  ============  ============
Unit                               First pass    d012b01       214df43
=================================  ============  ============  ============
link 1 reader                      113           149           151
link 1 realigner                   120           162           162
link 1 builder                     165           200           201
link 1 FIFO and transmitter        166 and 164   237 and 235   238 and 235
write scheduler                    221           216           159
pass-through registers             127           131           135
=================================  ============  ============  ============

The scheduler talks to the rectangle queue and the register file at the east
edge, and with nothing to hold it the placer put it in the south-east, where
link 1's pipeline belongs. Pins, queue assignment and density were checked
first: the PPI pins of link 1 mirror those of link 0, the DCS queue is
assigned by the ports that its read data reaches, and the south band was not
fuller than the rest. The fix is a set of fences during global placement
(see the plan's floorplan section). Fencing the scheduler and the read ports
too, in a 90 um middle box, put the middle units on top of one another and
raised the router's overflow to 1,194 gcells; fencing only the links left the
pass-through registers at the west edge (x = 42), where the 230 um path to the
``fab_*`` pins left +62.1 ps. The kept version fences the links in the south
band and the pass-through registers in an 80 um box at the middle. The
picture ``placed_units.png`` shows the final layout's cells by unit.

The pass-through band
---------------------

``make clock-band`` counts the clock buffers whose centre lies in the rows
that hold nine in ten of the pass-through registers: 214 of 802 in the first
pass, 116 of 989 at 9 slots before the clock tree step moved them, 10 of 989
after, and 0 of 949 with the chains ordered by gate. ``clock_band.png`` shows
them on the final layout. The IR map at 1.25 times the virus power puts the
worst drop at the north end of the middle channels, under the composer
register, and not in the band, where the final layout drops 8.4 mV on VDD
and 7.3 mV on VSS against 14.6 and 12.4 mV at the worst spot
(``final_signoff.rst``).

Cell count and ``SLOTS``
------------------------

After the SRAM branch and the one-corner repair the routed layout at 8 slots
held 47,596 cells, and a run at 9 slots 51,118, so ``SLOTS`` became 9
(commit 4d3bc84). The chains ordered by gate then took 3,000 hold buffers out,
leaving 48,568. A run at 10 slots stopped at the floorplan::

    floorplan: 5277 taps, utilization 54.00% of 35321.6 um2
    Error: floorplan.tcl, 99 floorplan: utilization 54.00% is off the target

Ten slots would fill the frozen core a point over the specified 53%, so
``SLOTS`` stays 9 and the plan corrects the planned size to about 48,600.

Mutants
-------

The first pass caught 25 of 30 mutants over all modules and 19 of 20 in
control logic. With the slot order, the idle PPI bytes, ``csr_rdata`` between
accesses and the pass-through reset release specified and checked in every
cycle, the same draw caught 28 of 30 and 20 of 20 (survivors 11 and 22, which
change no port in any cycle that the logic around them allows). The 9-slot
netlist draws another set, of which 27 of 30 and 19 of 20 were caught. A
directed case for a slot's guard while it is not picked then caught the
control survivor, for 27 of 30 and 20 of 20; the three left are explained in
``final_signoff.rst``.

Not checked
-----------

The runs above were judged on the flow's timing, not sign-off's, except where
a sign-off run is named. The 10-slot netlist was not laid out. Congestion is
counted against the router's adjusted capacity, 25% under the real tracks.
