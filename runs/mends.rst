Four RTL mends at every release
===============================

Four faults lay in the RTL that every release builds from, release 1.0's
sources and the patched copies of the later releases. Each was mended in
``rtl/`` (commits 1e4d61c and 381f1af), the patches of the later releases were
carried onto the mended sources, and every level was laid out again and signed
off in one clean run. This record gives each fault, the test that shows it,
the growth of the netlist, the layout runs and the sign-off. Figures of the
final layouts come from the clean ``make -j2 signoff`` of commit
4eb01f3 unless a line names another run.

The faults and their mends
--------------------------

================================  ==============================================  ==============================================
Fault                             Cause                                           Mend
================================  ==============================================  ==============================================
A row at or above ``LINES`` is    The slot compared ``y`` itself with the scan,   The loader reduces the first row modulo
never safe, so its link hangs     so ``y - s`` never came below ``LINES``         ``LINES`` beside the guard divider (11 steps);
                                                                                  each slot holds ``frame_row`` and steps and
                                                                                  wraps it with each pick
The drift term rounds down, so a  ``D = lines_since_TE >> DRIFT_SHIFT`` falls     ``D = ceil(lines_since_TE / 2^DRIFT_SHIFT)``
panel inside the tolerance sees   short of the accumulated error by up to a line
a row written while it scans it
The link reset asserts into core  ``link_rst_n`` from ``u_link_reset`` asserts    ``link_rst_n`` is registered once more in
registers that it does not clear  asynchronously and entered the next state of    ``core_clk``, and every core register takes
                                  ``done``, ``sent_pulse`` and ``head_ptr``       it from that flop on one edge
``cmp_ready`` drops for a cycle   ``ready_next`` assumed a word was taken         ``ready_next`` counts the word actually taken
with a rectangle loaded and room  whenever ready was 1
================================  ==============================================  ==============================================

The first cut of the reduction went on halving its step after ``LINES << 0``
and reduced every row to 0 of its frame. The existing bench caught it in
te_faults, te_drift_lock, formats and order (rows sent where the safe-row
check found them never safe), and a step count ends the reduction after 11
steps (commit 381f1af).

Tests
-----

Sign-off holds a bench to twelve runs, and releases 1.1 to 3.1 already list
twelve. The three new checks therefore run inside two existing runs, after
their own checks and from a core reset: te_faults carries ``composer_ready``
and te_drift_lock carries ``rows_past_lines`` and ``drift_round_up``. Each also
runs alone by name (``tests/run_bench.sh rows_past_lines``). The bench's
safe-row rule, the reference model and the tracker's unit test take the
rounded-up drift.

- ``rows_past_lines``: one-row rectangles at rows 300, 1000, 457, 458, 500,
  1811, 362 and 413 of a 229-line frame on both links. Each row must start
  within the guard's allowance of the first time it is buffered and safe by
  the bench's estimate, every slot must free, and where the release has them
  both update-done bits must set.
- ``drift_round_up``: a panel whose line is 0.97/128 shorter than
  ``LINE_TIME``, TE on its line 20, a full row and a one-group row two lines
  ahead of the estimate at 31 to 127 lines since TE. No pixel packet may be on
  the link while the panel scans its row.
- ``composer_ready``: four full rows on each link, TE sync on and no TE, a
  word for a random link offered in every cycle. Every word must be taken, and
  the 2,040 words must take 2,040 cycles.

===========================================  =====================================================
Sources                                      Result
===========================================  =====================================================
Before the mends (3611445), new checks       all three fail: rows "buffered and safe ... not
                                             sent"; row 101 (and 117, 133, 149) "written under
                                             the scan"; "cmp_ready[1] dropped with a rectangle
                                             loaded and room", 2,040 words in 2,043 cycles
Before the mends, existing runs with the     workload, te_faults, te_drift_lock, formats and
rounded-up rule                              order fail, each on a row sent outside the window
After the mends, releases 1.0, 1.1, 2.1      every run and the model check pass
and 3.1
After the mends with one fault put back      the row fault fails te_drift_lock and
                                             rows_past_lines; the drift fault the drift-rule runs
                                             and drift_round_up; the ready fault te_faults and
                                             composer_ready
===========================================  =====================================================

The link reset's crossing is not judged by sign-off, so the project checks it
on each synthesized netlist (``make reset-crossing``,
``scripts/reset_crossing.py``). On the sources before the mends every level
failed, with 742 registers reached from the asynchronous copy and no
re-timing flop (762 with release 3.1's clock-gate enables, among them both
packetizers' ``u_report_gate``). On the mended sources each level reaches one
register, ``link_rst_n``, which re-times the reset, and
``tests/cases/reset_crossing_bad.v`` fails as it must.

Growth and the frozen outlines
------------------------------

The mends add 189 um2 of synthesized cells to release 1.0 (41,520 to 43,323
cells, 18,465 to 18,654 um2). Without the row mend they add 10 um2, so nearly
all of it is the slots' ``frame_row`` with its step and wrap and the first
row's reduction (a slot alone, by a generic synthesis, grew from 135 to 148
um2). The outlines are frozen, so the cores fill further:

==================  ===================  =================
Level               Before the mends     After
==================  ===================  =================
Release 1.0         53.45%               53.98%
Release 2.0         53.27%               54.02%
Release 2.1         not laid out         53.71%
Release 3.0         65.00%               65.53%
Release 3.1         65.05%               65.57%
==================  ===================  =================

The floorplan stage and its check held a frozen outline to half a point of
its target, so the first layouts stopped at the floorplan (53.98% and 54.02%
"off the target"). A frozen outline may now stand up to one and a half points
over its target (commits b3790b1 and ac3a0ac), while a level sized afresh
keeps the half point both ways.

Layout runs
-----------

Releases 1.0, 2.0 and 3.1 ran their flows unchanged from synthesis to GDS.
Release 3.0's new layout passed sign-off, but its one-instance top read
``ppi0_data_out`` 10.5 ps beyond the boundary terms (limit 10 ps). Release 3.1
already drove its clock roots with ``BUFx4f_ASAP7_75t_SL``, and with the same
root in release 3.0's settings (commit 4eb01f3) its top passed. Release 1.1's TE edge ECO ran unchanged on the new release 1.0 database:
the cone comparison proved 59 old nets equal to their new ones and found 43
gates, 2 registers and 8 sink pins, the patch swept 23 dead gates, and 121
nets were routed after the patch and 17 after setup repair.
``eco/te_edge/start.sha256`` and the frozen table follow the new database.

Release 2.1's metal-only ECO no longer fitted the mended grade. The taps
found all five functions and the mapping used 68 spares and changed 126 nets,
but the mapped netlist was not proved equal to the patched RTL: the checker
reported ``csr_irq``, ``csr_ack`` and 9,322 more points differing from the
fifth frame on, with 9 registers more in the candidate than in the
reference. Release 2.1 is therefore laid out afresh with the grade's flow,
settings and spare plan (commit 4f8a554), and the ECO's rules stay in
``eco/update_done/metal_eco.mk`` outside the build. Its first new layout
passed a whole sign-off run on the bench before the new checks (all 25 checks
that ran), but its one-instance top failed twice:

======================================  ===============================================================
Layout                                  One-instance top
======================================  ===============================================================
Grade's settings                        no access point on ``ppi1_data[25]`` (DRT-0073): the router had
                                        run ``ppi1_data[15]`` on M6 at 0.21 um over the south pins
Same, abstract at shape growth 1        six pins without access, so the growth was left at its default
Keepouts on the layer above each pin,   every pin routed, but ``isp_data_in`` read 15.0 ps early at SS
0.5 um deep (``pin_access_depth``)      beyond the boundary terms (limit 10 ps)
Keepouts and the inputs buffered at     PASS: 36 rows within 10 ps, every pin routed
their pins (``buffer_inputs_first``)
======================================  ===============================================================

The keepouts are obstructions that global routing adds and the final stage
removes (970 of each), so they steer the router and leave no shape in the
DEF or the abstract. Sign-off's slack on that layout was +29.2 ps at SS and
+5.7 ps hold.

Sign-off
--------

The clean ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit 4eb01f3 ran
from an empty ``build/`` in about 4 hours 15 minutes beside CI. It
synthesized and laid out the six levels, held releases 1.0 to 3.0 to their
pinned hashes (``signoff/released.sha256``, 20 files, and the planted
changed DEF failed), and every level ended SIGNOFF PASS with the project's
own checks passing beside it. Excerpts of its reports (release 2.0's layout
of this run was replaced afterwards, see the next section):

==================  ========  ===============================  ============  ==========  =======  ==========
Level               Verdict   Checks                           Setup (SS)    Hold (FF)   Placed   Overflow
==================  ========  ===============================  ============  ==========  =======  ==========
Release 1.0         PASS      29 passed, 5 not applicable      +94.8 ps      +5.2 ps     49,745   527
Release 1.1 (ECO)   PASS      30 passed, 4 not applicable      +29.0 ps      +5.2 ps     49,767   527
Release 2.0         PASS      30 passed, 4 not applicable      +21.5 ps      +1.0 ps     51,268   1,232
Release 2.1         PASS      30 passed, 4 not applicable      +29.2 ps      +5.7 ps     49,598   2,085
Release 3.0         PASS      30 passed, 4 not applicable      +48.9 ps      +5.1 ps     51,682   2,596
Release 3.1         PASS      30 passed, 4 not applicable      +68.7 ps      +4.6 ps     52,216   1,718
==================  ========  ===============================  ============  ==========  =======  ==========

The overflow column counts the gcells over the global router's adjusted
capacity in the last global route (``scripts/congestion_map.py`` on
``reports/eco_congestion.rpt``); every level had free tracks, and the router
and DRC deck left no marker. Release 1.1's ECO added 45 cells, swept 23 and
rerouted 189 nets (goals 60, 25 and 250). Release 3.1's sustained
standard-cell power is 5.587 mW against release 3.0's 8.551 mW (65.3%, at most
85%), its virus run 92.73 mW (at most 95.17) with 10.31 mW of standard cells
(at most 12.77). The worst setup and hold paths:

- Release 1.0: setup from slot 4's link flag into the issue fields of link 1;
  hold from ``csr_wdata[31]`` into the register port's holding register.
- Release 1.1: setup from the register port's access word into tracker 0's
  line timer; hold as release 1.0.
- Release 2.0: setup inside tracker 1, from its line count into the TE window
  flag; hold from ``scan_in[4]`` into the first packetizer's FIFO in shift
  mode.
- Release 2.1: setup from slot 1's ``frame_row`` into its ahead term; hold on
  a scan link from the DCS queue into the packet builder.
- Release 3.0: setup from tracker 0's upper limit into the issue fields of
  link 1; hold from ``csr_wdata[18]``.
- Release 3.1: setup from slot 3's link flag into the issue fields of link 1;
  hold from ``csr_wdata[22]``.

The mutant checks left survivors 0, 11 and 23 at releases 1.0 to 2.0, and 0
and 23 at releases 2.1 to 3.1, the three that release 1.0 had before the
mends (see the README's open items). Lines and branches reached 99.7% and 98.1% (94.4% branches at
release 3.1).

The own checks beside it gave, at releases 1.0, 1.1, 2.0, 2.1, 3.0 and 3.1:
a drop at 1.25 times the virus power of 1.89, 1.89, 2.19, 2.34, 1.17 and
1.23% on VDD (at most 3%); a virus-to-sustained power ratio of 1.590, 1.590,
1.536, 1.551, 1.555 and 1.850 (at least 1.3); an SLVT share of 14.4, 14.4,
15.6, 16.0, 13.5 and 16.1% (at most 25%); 5 core cycles from the TE pin to the
scheduler's decision at every level; every scan chain shifted; 25 four-state
reset checks; one re-timing flop and no other register reached by the link
reset's asynchronous copy. The one-instance tops of releases 2.1, 3.0 and
3.1 read every port path within 9.8, 6.2 and 5.8 ps of the netlist after the
known terms.

.. image:: mends_1_0_routed.png
   :alt: Release 1.0's routed layout from the mended sources

.. image:: mends_2_1_routed.png
   :alt: Release 2.1's new routed layout

Release 2.0's one-instance top
------------------------------

``make grade-top`` is not part of ``make signoff``, and it ran after the
clean run on the same build. It failed: the top's router found no access to
a south pin under an M6 wire of the block (DRT-0073), and ``ppi0_data_out``
read 10.3 ps beyond the boundary terms at SS (limit 10 ps), the faults that
release 2.1's first new layout had met. Two trial layouts from the grade's
placement on, each with its own views:

==============================================  =========================  ==========================================
Grade settings                                  Flow timing (SS, FF)       One-instance top
==============================================  =========================  ==========================================
As signed off at 4eb01f3                        +13.9 ps, +5.3 ps          DRT-0073; ``ppi0_data_out`` 10.3 ps beyond
Inputs buffered at their pins, keepouts 0.5 um  +13.0 ps, +5.9 ps          PASS, 36 rows within 9.4 ps
above the pins (release 2.1's settings)
The same and release 3.0's BUFx4f clock root    +6.6 ps, +5.9 ps           PASS, 36 rows within 5.7 ps
==============================================  =========================  ==========================================

The second would have changed release 2.1's layout as well, since its
settings read the grade's, so the grade took the first (commit 449b35b), and
release 2.1's settings now only read the grade's. Rebuilt at commit 92ed2f9,
the grade equalled the trial byte for byte, and release 2.1 equalled its
pinned build, so only the grade's hashes changed in
``signoff/released.sha256``. The grade's sign-off on that build:

==================  ========  ===============================  ============  ==========  =======  ==========
Level               Verdict   Checks                           Setup (SS)    Hold (FF)   Placed   Overflow
==================  ========  ===============================  ============  ==========  =======  ==========
Release 2.0         PASS      30 passed, 4 not applicable      +21.7 ps      +5.8 ps     50,750   895
==================  ========  ===============================  ============  ==========  =======  ==========

Its worst setup path runs from slot 5's link flag into the issue fields of
link 0, and its worst hold is a scan link inside the second packetizer's row
reader. The virus run drew 105.24 mW, the drop at the virus power was 2.28%
on VDD and 1.75% on VSS, and the mutant survivors were 0, 11 and 23 again.
The grade's own checks on that build passed: a drop at 1.25 times the virus
power of 2.21% on VDD and 1.70% on VSS, a virus-to-sustained ratio of 1.532,
an SLVT share of 14.3%, 5 core cycles from TE to decision, every chain
shifted, 25 four-state checks and 480 spares in 40 groups. The trial's
one-instance top, on a layout and views equal to these, read every port path
within 9.4 ps.

Release 2.1's whole sign-off ran again on the same build at 92ed2f9, since
its ``[frozen]`` table reads the grade's DEF: SIGNOFF PASS, 30 checks passed,
and every figure that it recorded equal to the clean run's.

Not run or open
---------------

- The three new checks run inside te_faults and te_drift_lock, not as runs of
  their own, because of the twelve-run bound.
- ``composer_ready`` rests on a fixed seed; it repeats rounds until the
  pattern that shows the fault has occurred three times, at most 24.
- The re-timing flop of the link reset is a single stage, with nearly a whole
  core cycle for its own settling before its fan-out samples it.
- A ``LINES`` written while a rectangle of that link is loaded leaves that
  rectangle's rows placed with the old ``LINES`` until they wrap.
