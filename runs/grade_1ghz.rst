1 GHz grade
===========

Release 2.0 lays the sources of release 1.1 out afresh with ``core_clk`` at
1.000 ns, inside release 1.0's outline and pins (see the `plan
<../doc/plan.rst>`_). This record follows the grade from the starting point
to the layout that the sign-off run of commit 47f9ed7 judged. A run from
synthesis to GDS takes about five minutes. Each was judged on the flow's own
timing at each corner and on sign-off checks, whole or run with ``--only``.

Starting point
--------------

``make grade-start-timing`` times release 1.1's final database with its own
parasitics and the grade's functional constraints at the slow corner. It
reads what the plan gives::

    timing: final_func core_clk setup slow worst    -87.6 ps  TNS    -3338.4 ps    244 failing ends

``scripts/slack_groups.py`` groups the endpoints by register. The worst
groups of the start and of the grade's final layout, both from the flow's
extraction at SS, are these.

================================================  ===========  ==========  ===========
Group                                             Start (ps)   Failing     Grade (ps)
                                                               ends
================================================  ===========  ==========  ===========
``u_tracker0.line_timer[*]``                      -87.6        6           +154.7
``u_tracker0.in_window``                          -86.2        1           +46.4
``u_tracker1.line_timer[*]``                      -72.8        6           +256.7
``u_tracker0.est_valid``                          -66.9        1           +134.7
``u_write_scheduler.issue_fields1[*]``            -42.7        44          +51.9
``u_write_scheduler.slot[*].u_slot.addr[*]``      -41.7        50          +28.0
``fab_data[*]``                                   -38.3        13          +26.8
``u_write_scheduler.slot[*].u_slot.has_row``      -25.6        4           +121.3
``u_write_scheduler.slot[*].u_slot.buffered[*]``  -24.8        39          +35.1
``u_pass_through.u_skid_gate.u_icg``              -23.6        1           +39.2
``u_write_scheduler.issue_fields0[*]``            -22.1        30          +44.1
``u_line_fill.lane[*].room[*]``                   -21.6        4           +65.3
================================================  ===========  ==========  ===========

The start's four worst groups come from release 1.1's ECO, which put the
register port's decode ahead of the line-time counter's ripple chain through
the new ``accept``, and from release 1.0's deep TE window compare, both built
for 1.111 ns. The scheduler's loop and the pass-through's two halves follow,
each 22 to 43 ps short.

Attempts
--------

=====================================  =======  ==========  ==========  ========  ===============================
Run                                    Commit   Setup, SS   Hold, FF    Cells     Outcome
                                                (ps)        (ps)
=====================================  =======  ==========  ==========  ========  ===============================
synthesis at 1.000 ns, default effort  none     -19 by the  not laid    41,735    utilization 53.52% at the
                                                estimate    out         synth.    frozen outline, over the
                                                                                  floorplan check's half point
1: synthesis at high effort, the       none     +44.1 flow  +5.3 flow   47,347    sign-off ``slack`` passes,
release's flow, pins by the placer              +50.4                             ``frozen`` fails on 902 pins
2: pins copied from release 1.0,       none     +26.8 flow  +5.4 flow   47,758    whole sign-off: ``sdc`` fails
480 spare cells                                 +36.6       +5.1                  on the shift mode's 1.111 ns
                                                                                  bounds
3: shift bounds at 1.000 ns            47f9ed7  +26.8 flow  +5.4 flow   47,758    ``sdc``, ``slack`` and the rest
                                                +36.6       +5.1                  pass
=====================================  =======  ==========  ==========  ========  ===============================

The plan puts synthesis at the grade's period first among the levers. At
1.000 ns with the default effort, the synthesis tool's own layout estimate
missed the clock by 19 ps on the pass-through's ready path
(``u_pass_through.skid_empty`` to ``isp_ready``), and the netlist came out
0.5% larger than at 900 MHz. At the frozen outline that is 53.52% starting
utilization, which the floorplan stage refuses as more than half a point off
the specified 53%, so it was not laid out. High effort builds at medium and
high effort and keeps the better one. Its netlist met the estimate with 3 ps
to spare, at 40,552 cells and 53.27% utilization, and the grade builds with
it.

Run 1 took that netlist through release 1.0's flow unchanged but for the
constraints. The fresh synthesis rebuilt the trackers' counters and compares
for 1.000 ns, with no ECO cone in front of them, and every group of the start
closed. Global routing read -36.4 ps before its repair and +18.1 ps after it,
and the final database +44.1 ps at SS and +5.3 ps of hold at FF by the flow's
extraction. Sign-off passed ``slack`` with +50.4 ps, but ``frozen`` failed,
since the pin placer had put the pins where the new netlist pulls them::

    fail pins: 902 changes: cmp_data[0] (was M5 104.88 137.076 104.904 137.16, is M5 106.608 137.076 106.632 137.16), ...
    fail pin_order: 676 changes: ...

The grade's pin stage, ``flow/pins_copy.tcl``, now places every signal pin on
its shapes in release 1.0's committed abstract, and the grade's placement adds
the spare cells. Run 2 passed ``frozen`` and every other layout and timing
check of a whole sign-off run, with +36.6 ps of setup. Its ``sdc`` check
failed on the shift mode::

    fail limits/shift: set_max_delay: 1.111 (at most 1)

The locked limit bounds every ``set_max_delay`` by 1.0 ns in every mode, and
the shift constraints still bounded TE, the resets and the crossings by
1,111 ps. ``constraints/shift.sdc`` now takes the core period as
``constraints/func.sdc`` does, and the grade's ``constraints/1ghz/shift.sdc``
sets it to 1,000 ps. Run 3 rebuilt the layout with that and passed ``sdc``,
``exceptions``, ``constrained``, ``clocks`` and ``slack``. Its functional
timing is run 2's, since the shift bounds do not change a functional path,
and its shift setup at SS fell from +347.6 to +236.6 ps.

The worst setup path of the grade is ``fab_ready`` into the skid buffer's
clock-gate enable, +36.6 ps at SS, then the pass-through's output beat to
``fab_data`` (+68.6 ps from the register to the port). The pass-through
register stands between its two edges with no skew of its own, as the plan
requires: sign-off's port-register skew at SS on ``core_clk`` is 10.4 ps
against the limit of 50 ps. The scheduler's slot compare and pick closes
in one cycle with 28 ps to spare (``slot[*].u_slot.addr``). The placer put
the trackers' registers where release 1.0's flow puts them, next to the
register file at the east edge (mean x of 244 and 255 um, against 249 um for
the register file and 176 um for the scheduler's registers), so their
estimate bits cross about 70 um to the slot compares. No fence or placement
setting was added for them, and the compares that read them close with the
margin above. Neither SLVT beyond what repair chose nor useful skew was
needed.

Layout figures
--------------

=========================================  ===============  ===============
Figure                                     Release 1.0      Grade
=========================================  ===============  ===============
Placed cells                               48,568           47,758
Spare cells among them                     none             480
Hold buffers                               681              825
Clock-tree buffers                         949              836
Clock buffers in the pass-through band     0                0
SLVT share of cells                        12.5%            16.1%
Gcells over the router's adjusted          783              1,116
capacity
Starting utilization                       53.45%           53.27%
Final utilization, fill left out           57.40%           57.38%
Power of the virus run, TT                 95.11 mW         105.18 mW
Drop at virus power, VDD and VSS           2.06%, 1.77%     2.29%, 1.81%
Drop at 1.25 x virus, VDD and VSS          2.09%, 1.77%     2.24%, 1.79%
=========================================  ===============  ===============

The drop at virus power is sign-off's, with the SRAMs at their Liberty power
(91.4 mW of the grade's 105.18 mW), and the drop at 1.25 times is ``make
grade-ir-map``'s, with the SRAMs at their stated power. Both rise with the
clock, as the plan expects, on release 1.0's grid and bumps, and both are
estimates. The grade's sign-off drop leaves 0.11% of the locked 2.4% on VDD.

The congestion counts gcells over the global router's capacity with 25% of
the tracks kept in reserve. The final global routing report of both layouts
has no gcell edge short of real tracks, and the detailed router left no
marker. The grade's extra gcells lie in the same place as release 1.0's,
where the pass-through band meets both links' readers (x 110 to 150 um,
y 20 to 50 um), and in the first pin channel of the bank row (x 110 to
120 um), which holds the composer's lower half and its repair buffers. They
were left as they are.

Frozen check
------------

The grade's ``[frozen]`` table starts from release 1.0's final DEF and keeps
pins, pin order and outline. The clean run of commit 47f9ed7 passed it, with
these items in its ``report.json``::

    PASS  frozen       3 of 3 items passed, 336 s
    pins       pass  0 changes
    pin_order  pass  0 changes
    outline    pass  0 changes

Sign-off run
------------

A clean ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit 47f9ed7, on an
empty build folder, took 75 minutes. It rebuilt releases 1.0 and 1.1, held
them to their pinned hashes, built the grade from synthesis to its views, and
ran the three sign-off runs and the own checks of the three layouts. The
grade's layout came out byte for byte as the run 3 database that the figures
above were read from. The ends of the three runs::

    released: every file equals its pinned hash
    released: the changed DEF failed, as it must
    SIGNOFF PASS cocoara_dsi: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cocoara_dsi_te_edge: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... power_mw=105.18 period_ns=1 setup_slack_ns=0.036648 hold_slack_ns=0.005087 ... max_delays_ns=1
    SIGNOFF PASS cocoara_dsi_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    1ghz own checks: every check passed

The grade's own checks read a virus-to-sustained ratio of 1.545 (14.958 and
9.679 mW of standard-cell power), a drop of 2.24% on VDD and 1.79% on VSS at
1.25 times the virus power, 16.1% SLVT, a TE latency of at most 5 core cycles
on both edges of both links, 8 chains shifted and 25 four-state reset checks
passed. Sign-off's mutant run on the grade caught 27 of 30 and 19 of 20. The
new survivor, the DCS queue's read grant with ``!push_taken`` stuck at 1, is
caught by the unit test ``tests/unit/dcs_queue``.

Pictures
--------

.. image:: grade_1ghz_units.png
   :width: 700
   :alt: the grade's placed cells by unit, as in release 1.0: banks along the north edge, link 0 south-west, link 1 south-east, pass-through in the middle band

.. image:: grade_1ghz_routed.png
   :width: 700
   :alt: the grade's routed layout

Not done or unchecked
---------------------

- Useful skew at the tracker and scheduler endpoints and a higher SLVT share
  were not tried, since the grade closed without them.
- No RTL change was made, so the grade has no patch of ``rtl/`` of its own.
- The congestion above the adjusted capacity was not reduced.
