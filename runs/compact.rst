Compact derivative
==================

Release 3.0 lays release 2.1's sources out afresh at 900 MHz in a die of
245.376 x 124.740 um (see the `plan <../doc/plan.rst>`_). This record follows
the derivative from its first netlist to the layout that the sign-off run of
4b5e783 judged. A run from synthesis to GDS takes about four minutes. Each
attempt was judged at global placement and global route on the flow's timing
at SS and the global router's congestion report
(``scripts/congestion_map.py``), and the routed ones on the flow's timing at
each corner, the layout picture and the IR maps. The attempts ran in folders
of their own beside ``build/compact/layout``, from copies of the settings
file with the attempt's lines changed, and name no commit.

Outline and bumps
-----------------

The first netlist of release 2.1's sources at 1.111 ns has 41,594 cells of
6,433.8 um2 and 12,299.2 um2 of SRAMs. At 65% the floorplan stage settled on
446 rows of 4,464 sites with 4,672 taps, 18,868 um2 over a core of 29,028.0
um2 (65.00%), and a die of 30,608 um2 against the locked 31,000. Every
attempt below kept that outline. The checkerboard's first column at 30 um
puts four of its five columns and two of its three rows over the bank row, 8
bumps with 4 of each rail, as over release 1.0's row. The derivation is in
the plan.

Attempts
--------

========  ==============================  ===========  ==========  ==========  ==============  ===============
Attempt   Floorplan and grid              Gcells over  Setup at    Final       Drop, first     Outcome
                                          capacity     global      setup and   placement /
                                                       route (ps)  hold (ps)   final at 1.25x
========  ==============================  ===========  ==========  ==========  ==============  ===============
1         release 1.0's arrangement:      3,457        -67.4       not         not measured    detailed route
          links in 25 um fences (72%),                             routed                      stopped at 6,428
          pass-through box 100 x 7.6 um                                                        markers
          above them, 1.0's grid
2         links in the whole band         3,947        -26.0       not         not measured    M6 over the
          (30.5 um, 59%), pass-through                             routed                      banks overflows
          in the third channel
2b        the same, fourth channel        6,451        -96.4       not         not measured    worse, dropped
                                                                   routed
3         2 with the banks' M6 straps     1,795        -29.6       +26.9,      2.50% VSS /     a row of clock
          at 5.4 um                                                +5.9        3.57% VSS       buffers at
                                                                                               y = 47.5 um
3b        3 with M6 at 8.1 um             2,014        -6.8        not         not measured    no better than 3
                                                                   routed
4         3 without the band's clock      2,215        +36.2       +76.5,      2.50% VSS /     placed map over
          buffer move                                              +5.1        2.31% VSS       2.4% in a channel
5         4 with M5 straps at 2.16 um     2,390        +1.7        +44.1,      1.86% VSS /     kept
          over the pin channels                                    +5.2        1.54% VSS
========  ==============================  ===========  ==========  ==========  ==============  ===============

Gcells over capacity are counted on the global router's report after its
repair, against its adjusted capacity, which keeps 25% of every layer's
tracks in reserve (release 1.0: 783, release 2.0: 1,116). Every routed
attempt still had free tracks in every gcell. Setup at global route is the
flow's worst at SS after the repair there. Final setup is the worst at SS
and hold the worst at FF, both modes.

Attempt 1 kept release 1.0's arrangement in the smaller band: the links in
two fences of 120.5 x 25 um at 72% and the pass-through registers in a box
100 um wide and 7.6 um high above them. The global router left 7,341 tracks
over its adjusted capacity, on M6 (2,951), M4 (2,056) and M2 (1,166), and
3,427 of the 4,845 tracks of the repaired map lay in the band, between x = 80
and 130 um. The detailed router went from 14,218 markers to 6,428 in three
passes, where release 1.0's had 1,231, and was stopped::

    congestion map: 3457 gcells over capacity by 4845 tracks
    congestion map: 2205 of them, over by 3427 tracks, in the band from y = 2.0 to 36.0 um

Attempt 2 gave the links the whole band and put the pass-through registers
in the third pin channel from the west, level with the bus pins, so that the
bus crosses over the banks. The band's share fell to 1,227 gcells, but the
map moved to a column over the middle banks (x = 90 to 130 um, every row).
The global router's guides there showed 652 nets crossing x = 110 um on M6,
the only horizontal layer over the SRAMs: 205 of the bus, 115 of the line
fill's write data, 57 bank outputs and the scheduler's slot fields. Release
1.0's bank grid puts 62 M6 straps of 0.288 um across each bank, which takes
about 28% of the M6 tracks there. In the fourth channel (2b) the bus crossed
more banks and the map was worse.

Attempt 3 laid the banks' M6 straps at 5.4 um, twice release 1.0's pitch,
and the first global route fell from 5,671 to 1,182 tracks over. The detailed
router finished with no marker in eight passes. At 8.1 um (3b) the map was no
better after repair. The remaining hot spot is in the band's middle, where
348 bank outputs meet the read muxes of both links.

Attempt 3's final IR map at 1.25 times the virus power read 2.21% on VDD and
3.57% on VSS, over the 3%, along one row at y = 47.5 um. The worst
terminals were the SRAM clock branch (``BUFx24``) and clock leaf buffers
there. The tree stage had taken the pass-through's rows in the third
channel for release 1.0's pass-through band, which spans the whole width,
and moved the 330 clock buffers that stood in 48.1 to 116.1 um down to the
row below it::

    cts: pass-through band from 48.06 to 116.10 um, 330 clock buffers moved out of it, 0 left in it

Attempt 4 leaves that move out (the derivative has no band below the row)
and met setup by 76.5 ps, with the final map at 1.79% and 2.31%. The IR map
of its first placement at the virus power (``make compact-ir-place``) still
read 2.50% on VSS, over the locked 2.4%, at the foot of the third channel,
under a column of the pass-through's output repeaters (``rebuffer*`` into
``fab_data``) at the row ends, where the core grid's M5 straps stand 5.4 um
apart::

    VSS: worst terminal 17.48 mV (2.50%) at 138.00, 39.96 um (rebuffer1698 VSS on M1)

Attempt 5 adds M5 straps at 2.16 um, the banks' pitch, over the four pin
channels (four of each rail in each). The placed map read 1.08% and 1.86%,
and the final map at 1.25 times the virus power 1.15% and 1.54%. The straps
cost 175 gcells and 32 ps of setup, and the router still finished with no
marker in six passes. The derivative builds with attempt 5's settings.

Final layout
------------

After the review (rows K1 to K8 of `doc/design_review.rst
<../doc/design_review.rst>`_) renamed the spare groups over the register file
and gave that box eight groups by open area, the layout was rebuilt and
signed off. Figures are sign-off's where the
check is named, and the flow's or the own checks' otherwise:

===========================================  ====================  ====================
Figure                                       Release 1.0           Release 3.0
===========================================  ====================  ====================
Die                                          270.216 x 137.160 um  245.376 x 124.740 um
Die area (sign-off ``goals``)                37,063 um2            30,608 um2
Utilization at the floorplan                 53.45%                65.00%
Placed cells (sign-off ``placement``)        48,568                49,681, 480 spares
Standard-cell area                           7,822 um2             7,918 um2
Setup, func SS (sign-off ``slack``)          +43.8 ps              +77.1 ps
Hold, FF (sign-off ``slack``)                +6.0 ps               +4.8 ps
Power of the virus run, TT                   95.11 mW              95.17 mW
Drop at virus power (sign-off ``ir``)        2.06% VDD, 1.77% VSS  1.29% VDD, 2.00% VSS
Drop at 1.25 times (``make *-ir-map``)       2.09% VDD, 1.77% VSS  1.21% VDD, 1.49% VSS
Virus against sustained                      1.585 x               1.558 x
Gcells over the router's adjusted capacity   783                   2,221
Routed wire length                           618,309 um            673,920 um
Clock-tree buffers                           949                   915
Hold buffers                                 681                   453
SLVT share                                   12.5%                 14.0%
===========================================  ====================  ====================

The congestion map of the final layout (tracks over the adjusted capacity in
10 um bins, west on the left, north at the top, capped at 99) keeps its worst
bins in the band's middle, where the bank outputs meet the read muxes, as
attempt 1's did, over fewer bins and with the columns over the middle banks
lighter than attempt 2's::

      120 | . . . . . . . . . . . 1 . . . . . . . . . . . . .
      110 | . . . . . . . . . 9 . 4 2 . . . . . . . . . . . .
      100 | . . . . . . . . . 6 . 1 8 . . . 2 2 . . . . . . .
       90 | . . . .11 . . . . 5 . 1 9 . 2 . . 8 . . . . . . .
       80 | . 1 . . 8 . . 2 .13 .1029 . . . . 2 . . . . . . .
       70 | . . . . 4 . . 5 .17 21136 . 2 . . 8 . . . . . . .
       60 | . 3 . . 8 1 .14 .21 83030 . 3 1 .12 . . 2 . . . .
       50 | . 2 . . 1 . 1 1 .18133958 . 4 . 7 6 . . 2 . . . .
       40 | . . . . 5 . . 5 .24256365 . 3 . 3 6 . . 4 . . . .
       30 | .-2 . . 4 2 . .114348949952 3 1 428 . . . . . . .
       20 | . . . .-1 . . . 33277999961 3-1 3 5 . . . . . . .
       10 | . . . . . . . . .14339626-3-4-5 . . . . . . . . .
        0 | . . . . . . . . .421719 1 . . . . . . . . . . . .

Attempt 1's map, for comparison::

       40 | . . . . 6 . . 1 .496547981956 . . 2 . . 2 . . . .
       30 | . . . . 6 . . 2 3999999999978 2 1 8 . . . . . . .
       20 | . . . . 4 . . 1 99999999990 7 . .10 . . 2 . . . .
       10 | . . . . . . . . 39999999923 2 . 1 3 . . . . . . .
        0 | . . . . . . . . 2999387 . . . . . . . . . . . . .

The wires are 9% longer than release 1.0's in a die 17% smaller, because the
bus and the write data cross the bank row on M6 rather than through a middle
band, and the bank outputs climb to the read muxes under the row. The
sign-off drop at virus power is worst at the rectangle queue on VSS (14.0 mV
at 214.9, 109.8 um), whose nearest VSS bumps stand 50 um away at 180 and 230
um, and the VDD drop that was worst there in every earlier release fell from
2.06% to 1.29% with a VDD bump 7 um from the queue's east edge.

The placed cells by unit are in ``compact_units.png``, the routed layout in
``compact_routed.png`` and the IR map of the first placement in
``compact_ir_place.png``.

Sign-off
--------

A clean ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit 4b5e783 held
the 16 pinned files of releases 1.0, 1.1, 2.0 and 2.1 to their hashes (the
planted DEF change failed, as it must), built the derivative from release
2.1's patched sources, and ended SIGNOFF PASS at all five levels with the own
checks passing on each final layout, in 180 minutes, with CI running beside
it for the first 33. From the derivative's run::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  slack        42 of 42 items passed, 341 s
    PASS  frozen       1 of 1 items passed, 366 s
    PASS  lvs          7 of 7 items passed, 532 s
    PASS  routing      6 of 6 items passed, 663 s
    PASS  mutants      2 of 2 items passed, 815 s
    PASS  ir           2 of 2 items passed, 963 s
    PASS  drc          3 of 3 items passed, 980 s
    PASS  goals        2 of 2 items passed, 0 s

    SIGNOFF PASS cocoara_dsi_compact: 30 passed; not applicable: antenna, levels, faults, record

and from its own checks::

    pin to decision: at most 5 edges, 4.464 ns, over 4 sets (limit 3.333 ns)
    SLVT share 14.0% against a limit of 25%: pass
    pass: the virus draws 1.558 times the workload's standard-cell power, at least 1.3
    pass: both rails drop at most 3.0% of 0.70 V at 1.25 times the virus power
    compare: 36 rows, every difference within 10 ps of what the boundary explains
    compact own checks: every check passed

Worst paths
-----------

The worst setup path at func SS, +77.1 ps, is the scheduler's loop from a
slot's link flag into the issue fields of link 0
(``u_write_scheduler.slot[2].u_slot.link`` to ``issue_fields0[14]``), as in
releases 1.0 and 2.0. The worst output at SS is ``cmp_ready[0]``, +127.8 ps
from the core reset's synchronizer, and the pass-through's input half is the
worst setup at FF (``isp_valid`` into the skid buffer's clock-gate enable,
+285.8 ps). The worst hold, +4.8 ps at FF in both modes, is a scan link
between two issue-field registers of link 1, and the worst output hold is
``csr_rdata[27]`` at +49.3 ps.

The flow's own final timing read +58.1 ps at SS and +5.1 ps at FF, and the
global router's repair left +10.6 ps at SS. Nothing in the derivative
needed an RTL change, and no ECO was run on the routed database.

What was not run: attempts 1, 2, 2b and 3b stopped at global route or
early in detailed routing and have no final timing or IR map, and the IR map
of attempt 1's placement was not measured, because the placed-map mode came
after it.
