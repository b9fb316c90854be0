Sign-off run of commit 214df43
==============================

Commit 214df43 was cloned into an empty folder, with an empty build folder,
and ``make -j2 signoff SIGNOFF_FLAGS=--record`` rebuilt everything from
synthesis to GDS, wrote the hand-off views, ran the whole sign-off command and
the project's own checks side by side, and recorded ``runs/signoff.csv``. It
took 23 minutes. The layout equals, file for file, the run "chains by
clock gate" of ``closure.rst``. The sign-off command ended::

    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cocoara_dsi: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks ended with ``own checks: every check passed``. A
separate ``signoff run signoff/cocoara_dsi.toml --release`` on the same
database is recorded in ``release.rst``.

Sign-off's figures
------------------

==================================  ==============================================================
Figure                              Result
==================================  ==============================================================
Setup, func SS                      +43.8 ps, register file ``te_line_value`` to tracker 0's window
Setup at the ports, func SS         +115.3 ps, ``fab_data``
Hold, func and shift FF             +6.0 ps, ``csr_addr[10]`` to the bridge's address register
Hold, func SS                       +18.6 ps
Port register skew, core_clk        8.8 ps at SS, 10.0 ps at FF (limit 55.6 ps)
Clock slew at registers, TT         27.9 ps (limit 60 ps)
Static drop at virus power          2.06% VDD at the rectangle queue, 1.77% VSS (limit 2.4%)
Power of the virus run, TT          95.11 mW
DRC, LVS, routing                   clean; SRAMs as LEF black boxes, DRC on 79 of 392 windows
Cell area                           7,822 um2, 48,568 placed cells
Coverage, lines and branches        99.7% and 98.1%
Mutants caught                      27 of 30 (90%), 20 of 20 in control logic (100%)
Equivalence, RTL to final netlist   474 of 474 outputs, 10,917 of 10,947 register next states
                                    proved, 30 CRC points on 64 random runs of 20,000 cycles
==================================  ==============================================================

Timing, power and drop that pass through the SRAMs are estimates, since their
views are typical only and carry no layout. The DRC deck ran on 79 of the
die's 392 windows, as its note says, and 75,027 markers in 16 rules that stock
blocks also break were not judged.

The flow and sign-off
---------------------

The flow's own one-corner timing beside sign-off's:

=====================  ============  ===============
Mode and corner        Flow          Sign-off
=====================  ============  ===============
func, FF hold          +6.0 ps       +6.03 ps
shift, FF hold         +6.0 ps       +6.03 ps
func, SS hold          +15.8 ps      +18.6 ps
shift, SS hold         +15.8 ps      +18.6 ps
func, SS setup         +25.6 ps      +43.8 ps
=====================  ============  ===============

Hold agrees within 0.1 ps at the fast corner, and the flow is pessimistic at
the slow one.

The project's own checks
------------------------

================================  =================================================
Check                             Result
================================  =================================================
Scan shift, final netlist         8 of 8 chains, 10,937 flops; a broken link fails
Four-state reset of the RTL       25 passed; a missing core reset fails
TE pin to scheduler decision      5 core cycles (limit 6)
SLVT share, final DEF             12.5% of cells (limit 25%)
Floorplan and scan check          every item passes at the floorplan and after
                                  stitching and placement; a turned bank fails
Equivalence of the final netlist  proved
Virus against sustained power     13.772 against 8.690 mW of standard cells,
                                  1.585 (at least 1.3); the workload alone fails
IR map at 1.25 times virus power  2.09% VDD (14.6 mV), 1.77% VSS (12.4 mV), at
                                  most 3%; one bump a rail fails
================================  =================================================

The IR map (``final_ir_map.png``) takes the SRAMs at their stated 6 and 2 mW
times 1.25, and is an estimate. Its worst drop lies at the north end of the middle
channels, under the composer register. In the pass-through band the drop is
8.4 mV on VDD and 7.3 mV on VSS.

Layout
------

Hold buffers by the class of their ends (``make buffer-report``): 53 at SRAM
inputs, 214 on shift paths, 413 on port paths and 1 between registers, 681 in
all, beside 949 clock-tree buffers. ``make clock-band`` finds none of the
clock buffers in the pass-through band (``clock_band.png``). The placed cells
by unit are in ``placed_units.png``, and the routed layout in
``final_routed.png``.
The global router found 783 gcells over its adjusted capacity, all with free
tracks, and the detailed router left no marker.

Mutant survivors
----------------

This netlist draws its own 30 mutants over all modules and 20 in control
logic. Three over all modules survive:

- 0, the sign of ``limit`` bit 9 in slot 8 inverted. Bit 9 feeds only a
  comparison of ``limit`` with 0 that depends on bit 14 alone, which a SAT
  proof on a mutated copy showed for every input (``sat -prove``, with the
  same proof failing on bit 14 as a control). It changes no output.
- 11, ``pop_busy`` of the rectangle queue not cleared by reset. It changes
  ``head_valid`` only in the cycles after a pop, when nothing reads it.
- 23, one bit of link 0's byte 6 not masked by ``byte_valid``. The word
  assembler writes no non-zero invalid byte, so the port never shows it.

Not checked
-----------

Sign-off's DRC covered 79 of 392 windows, and the SRAMs have no layout, so
DRC and LVS stop at their LEF pins. The top level has not read the views.
The 10-slot netlist was not laid out.
