TE edge ECO
===========

Release 1.1 adds the TE edge select (``CTRL`` bits 2 and 3) as a functional
ECO on the routed database of release 1.0. The method is in the
`plan <../doc/plan.rst>`_. This record follows the ECO from the first patch to
the layout that the sign-off run of commit de0bd14 judged. Each ECO run
takes about two minutes from the patched netlist to GDS, and was judged on the
flow's own timing at each corner and on sign-off checks run with ``--only``.

Finding the changed logic
-------------------------

Synthesis of the patched copy with the 1.0 script gave 41,552 cells against
41,520. A comparison by structure, with buffers taken as wires and the inputs
of symmetric gates sorted, found 5,445 changed register inputs all over the
design, because synthesis had restructured logic that the change does not
touch. A comparison by simulated function (16,384 patterns with registers
matched by name) found 160, and 162 once an input that reads a new register
counts as changed even when the patterns do not show it (``read_data`` bits 2
and 3 had been missed):

=======================================  ==============
Changed register inputs                  Count
=======================================  ==============
each tracker: ``line_timer``             16
each tracker: ``since``                  13
each tracker: ``line``, ``drift``,       12 each
``s_ahead``, ``hi_limit``
each tracker: ``est_valid``,             1 each
``glitch``, ``missing``
``read_data`` bits 2 and 3               2
new registers ``ctrl[2]``, ``ctrl[3]``   2
=======================================  ==============

Attempts
--------

============================================  =======  ===========  ========  ==================================
ECO run                                       Cells    Setup, SS    Hold, FF  Outcome
                                              added    (flow, ps)   (ps)
============================================  =======  ===========  ========  ==================================
cones copied gate by gate                     459      -675.6       not read  a 16-stage ripple chain behind the
                                                                              new accept, from the new netlist
two nets substituted, chosen by simulation    45       +25.1        6.0       sign-off ``equiv``: 80 registers of
                                                                              tracker 1 differ; ``gatesim`` fails
                                                                              3 runs
as above, comparison on the layout's netlist  41       +26.1        5.9       ``equiv`` still 78 registers of
                                                                              tracker 1
every substitution and reuse proved           44       +23.4        6.0       ``equiv`` and ``frozen`` pass; a
                                                                              whole run passes but for ``record``
============================================  =======  ===========  ========  ==================================

The first patch copied each changed input's new cone down to nets with an
old twin. The new netlist had folded ``accept`` into the head of the line-time
counter's ripple chain, so the copy put the register port's decode in front
of 16 stages::

    u_csr_regs.ctrl[3]$_SDFF_PP0_/QN ... eco_te_edge_cell_353/Y (OR2x2_ASAP7_75t_L) ...
    u_tracker1.line_timer[14]$_DFF_P_/D                 -675.6   slack (VIOLATED)

The cone comparison then looked for old nets whose loads can move to a new
net. Each tracker's ``accept`` mends 77 changed inputs that way, so the
trackers keep their 1.0 counters and compares, and only ``accept``,
``est_valid``, ``glitch``, ``missing`` and the read-back are new. The patch
fell to 43 gates, and the new ``accept`` path was about 175 ps longer than in
1.0 before repair.

The routed result passed 16,384 random patterns but failed sign-off's
equivalence on 80 registers of tracker 1, and its gate simulation failed
``te_faults``, ``te_drift_lock`` and ``te_edge``::

    fail registers: 80 of 10949 registers' next states differ from the synthesised netlist: u_tracker1.drift[0], ...
    fail final/test=te_edge: ... BENCH ERROR link 1 estimate not valid after 40000 ns

Two faults were behind it. Tracker 1's substitution had taken the edge term
without the change gate, which differs only when a ``CTRL`` write meets an
edge, a case that the random patterns reached too rarely. And the comparison
had matched nets of the synthesized 1.0 netlist to the layout by name, while
repair had moved the loads of some nets to inverting buffers, so
``_13355_`` carried ``~est_valid1`` in the layout. A copied full adder also
drove an old net from its second output. The comparison now reads the
layout's own netlist, gives every other output of a copied cell a new net,
and proves each substitution sink by sink and each reused old net with an SMT
solver before it writes the edits. In the final run it rejected three
candidates that simulation had accepted::

    eco cones: old net _21896_ with the new net _31024_ is refuted at 78 sinks, such as u_tracker1.drift[0]$_SDFF_PP0_/D
    eco cones: old net _31520_ takes the new net _31466_, proved to mend 77 sink pins
    eco cones: old net _21896_ takes the new net _31031_, proved to mend 77 sink pins
    eco cones: 63 old nets proved equal to the new nets they stand for, 0 refuted

Setup and hold
--------------

The patch stage places the new cells in free sites with every 1.0 cell locked,
first at the mean of their neighbours and then relaxed ten times towards it.
On the 45-cell patch that cut the largest distance from a new cell to that
mean after legalization from 91.4 to 11.9 um. The final patch's cells lie
0.8 um from it on average and 10.0 um at most. The setup stage repairs at the slow corner with every other cell
under ``dont_touch`` and a 20 ps margin, because the flow read the 1.0 layout
18 ps worse than sign-off there. It resized 14 patch cells and added none.
The hold ECO found nothing to repair.

=================  ========  =============  =============  ==========  ==========
Worst slack (ps)   1.0 flow  ECO flow,      ECO flow,      1.0         ECO
                             before setup   after setup    sign-off    sign-off
                             repair         repair
=================  ========  =============  =============  ==========  ==========
func setup, SS     +25.6     -151.7         +23.4          +43.8       +42.4
func hold, SS      +15.8     +15.6          +15.6          +18.6       +18.4
func setup, FF     +277.4    not read       +277.5         +278.7      +278.8
func hold, FF      +6.0      not read       +6.0           +6.0        +6.0
shift setup, SS    +173.1    not read       +146.0         +197.1      +172.4
shift hold, SS     +15.8     not read       +15.6          +18.6       +18.4
shift setup, FF    +561.8    not read       +547.1         +574.3      +560.7
shift hold, FF     +6.0      not read       +6.0           +6.0        +6.0
=================  ========  =============  =============  ==========  ==========

The setup stage times the slow corner in the functional mode alone, so the
other "before" figures were not read. The hold ECO stage read +6.0 ps in both
modes at the fast corner before and after, and added nothing. Both sign-off
columns are from the clean run of commit de0bd14, whose 1.0 figures equal
those of the sign-off run of commit 214df43. Sign-off's slack check passed all
42 items at both levels, and its figures above are the worst register paths
of each mode and corner.

The shift mode's worst setup path runs from ``core_rst_n`` through the test
mode's reset bypass to the line fill, and it lost 24.7 ps. The bypass gate
``_43435_`` gained one load, a patch cell that reads the core reset, and its
load rose from 11.0 to 30.5 fF, because the cone comparison takes the first
old net of equal function, here the root of the reset tree far to the west,
and not a buffered copy beside the patch. The functional mode's reset paths
keep wide margins, and the shift mode's slack is still +172.4 ps, so this was
left as it is.

The worst path is now the register port's access flag through the new
``accept`` into tracker 0's line-time counter (flow +23.4 ps). Release 1.0's
worst, the TE window compare into tracker 0's ``in_window``, follows it.

Size and congestion
-------------------

=====================================  =============  =============
Figure                                 Release 1.0    Release 1.1
=====================================  =============  =============
Cells added by the ECO                 none           44 (42 gates, 2 flops)
Cells removed                          none           21, swept as dead
Cells resized or moved (1.0 cells)     none           0
Nets rerouted                          none           199
Placed cells                           48,568         48,591
Cell area                              7,822 um2      7,825 um2
SLVT share                             12.5%          12.5%
Global router, gcells over capacity    783            783 (the same boxes)
Router markers                         0              0
=====================================  =============  =============

The frozen check reads, from the sign-off run::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 21 changes
            note: clock_tree: frozen.except allows 2 changes

Sign-off
--------

A clean ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit de0bd14
rebuilt release 1.0, its layout byte for byte as signed off, and ended
SIGNOFF PASS for it (29 checks), then ran the ECO and ended SIGNOFF PASS for
``cocoara_dsi_te_edge`` (30 checks), with the project's own checks passing on
both layouts, in 35 minutes. From the ECO's run::

    PASS  frozen       6 of 6 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  gatesim      24 of 24 items passed, 725 s
    PASS  ir           2 of 2 items passed, 833 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... cell_area_um2=7825 ... power_mw=95.12 period_ns=1.111 setup_slack_ns=0.042354 hold_slack_ns=0.006028 ...
    SIGNOFF PASS cocoara_dsi_te_edge: 30 passed; not applicable: antenna, levels, faults, record

The release bars then passed on the same ECO database
(``signoff run signoff/cocoara_dsi_te_edge.toml --release``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cocoara_dsi_te_edge: 31 passed; not applicable: antenna, levels, faults

The worst setup path is ``u_csr_regs.access_valid`` to
``u_tracker0.line_timer[15]`` (+42.4 ps), and the worst hold path the
``csr_addr[10]`` input (+6.03 ps), as in release 1.0. The drop at virus power
reads 2.06% VDD and 1.77% VSS (estimates), as in release 1.0.

.. image:: eco_te_edge_cells.png
   :width: 700
   :alt: the 44 added cells and 21 swept cells, all at the east end beside the register file and the trackers

The added cells (red) and swept cells (blue) lie at the east end of the core,
around the register file and both trackers. The routed layout is in
``eco_te_edge_routed.png``.

Checks
------

The ECO's own checks (``make te-edge-own-checks``) passed on the final ECO
layout: scan shift through all 8 chains (10,939 flops; chain 1 grows from
1,763 to 1,765), the four-state reset of the patched RTL (25 passed), TE pin
to decision on both edges of both links of the ECO netlist (worst 5 cycles),
SLVT 12.5%, the floorplan and scan check, equivalence with the patched RTL,
virus against sustained power 1.586 and the IR map at 1.25 times virus
power (2.09% VDD, 1.77% VSS, an estimate). Each check's planted fault failed
as it must.

Besides sign-off's mutant draw (27 of 30 and 20 of 20, the 1.0 survivors 0,
11 and 23), 39 hand-written single-bit mutants of the change were run against
the bench. Two survived (the change's gate on ``missing``, one per link)
until a case that puts the missing-TE timeout in the cycle of a change was
added. One, the settle guard of the falling edge stuck at 1, changes nothing
in functional mode, because ``CTRL`` resets with the tracker, and is listed
as such.

Not checked: the unchanged register inputs rest on the random patterns, and
only sign-off's ``equiv`` and ``rtl`` checks and ``make te-edge-equivalence``
prove them. The ECO repairs neither the 1.0 cells nor their wires, so a 1.0
path that the new load slows would be seen only by sign-off's ``slack``.
