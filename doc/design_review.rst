Design review
=============

The plan was worked through on concrete cases in three rounds of review,
apart from its writing (rows 14 to 18 are from the second, and rows 19 to 25
from the third, which took the clock, floorplan and size changes of the
closure work), and each fault that a case could show is a row. Each row gives the failing case, its severity, the fix now in the
`plan <plan.rst>`_ or the reason for none, and the bench or layout run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A full-height rectangle on link 0 queued ahead of one on link 1 fills a
       shared ring with link 0 rows. Link 1 idles for about 3.3 ms, and the
       two halves show different frames.
     - high
     - ``cmp_link`` on the composer stream, and one ring half and one
       rectangle queue of 64 for each link, each freed in its own order.
     - bench run ``test=workload`` (both links streaming at once, word rate
       and start times checked)
   * - 2
     - Rows of an RGB888 and an RGB101010 rectangle interleave on one link,
       and the panel decodes the second with the first one's bits per pixel.
     - high
     - ``set_pixel_format`` before a row whose format differs from the last
       one on the link, and before the first row after a link reset.
     - bench run ``test=formats``
   * - 3
     - A queued DCS packet goes out between two rows of one window, and the
       second row is still sent as write_memory_continue.
     - medium
     - Any packet other than a pixel row clears the continuation state.
     - bench run ``test=dcs``
   * - 4
     - The continue opcode 0x2D of the reference document is write_LUT in
       MIPI DCS, where write_memory_continue is 0x3C.
     - medium
     - ``WMC`` is a register field that resets to 0x2D as the reference
       document's section 3 gives it. Software programs 0x3C for a panel
       that follows DCS, as the interface specification notes.
     - bench runs ``test=regs`` (reset value 0x2D) and ``test=dcs`` (rows
       sent with 0x3C)
   * - 5
     - With an empty rectangle queue, sleep out, display on and brightness
       packets wait for a row and never leave.
     - medium
     - Queued DCS packets go out whenever no row is being built.
     - bench run ``test=dcs``
   * - 6
     - ``ppi_rst_n`` alone resets the FIFO's read pointer but not its write
       pointer. A stale word goes out as a header, the cut row is never sent
       again, and the ring stops freeing.
     - high
     - The PPI reset is also a link reset in core_clk. Both FIFO sides reset
       together, and issued rows are kept until reported sent and are sent
       again in full after the reset.
     - bench run ``test=rst_ppi`` (reset in mid-burst, every row checked
       to arrive once and intact)
   * - 7
     - With the line time 0.5% long, a row two lines ahead of the real scan
       is judged safe and is shown half written. A late, missing or glitched
       TE does the same.
     - high
     - Unsafe band on both sides of the estimate with a margin that grows
       with the lines since TE, a TE acceptance window, and no rows issued
       while TE is missing with TE synchronization on.
     - bench runs ``test=te_faults`` (late, missing and glitched TE) and
       ``test=te_drift_lock`` (line time 0.5% off both ways)
   * - 8
     - A core reset cuts the pass-through. ``fab_valid`` drops with beats
       held, and a beat offered at the reset edge is accepted and lost.
     - high
     - The pass-through has its own reset ``pt_rst_n``, and every ready and
       acknowledge output is gated by its domain's reset, which asserts
       asynchronously.
     - bench runs ``test=rst_core`` (pass-through traffic during the
       reset) and ``test=rst_reg_pt``
   * - 9
     - ``cmp_last`` on word 256 of a 255-word row shifts every later row of
       the rectangle by one word.
     - medium
     - Rows end at the descriptor's word count. ``cmp_last`` is only checked,
       and a mismatch sets ``CMP_LAST_ERRn``.
     - bench run ``test=order``
   * - 10
     - A descriptor push reaches the core, ``reg_rst_n`` drops its
       acknowledge, and the driver's retry loads the rectangle twice.
     - medium
     - An access that has reached the core completes there, and both queues'
       push counts can be read to decide on a retry.
     - bench run ``test=rst_reg_pt`` (reset during a push, then an access in
       the first cycle after it)
   * - 11
     - The bank row draws 48 mW in about 190 x 84 um (3 W/mm2). Scaled from
       a sparse mesh, the drop there reaches about 2.6% at the virus power,
       over the limit of 2.4%.
     - high
     - The grid is derived over the bank row first, with dense M5 to M7
       straps over the banks, M8 and M9 sized from that density, and bumps
       modelled as 16 um pads.
     - sign-off ir on the virus workload, and the project's IR map at 1.25
       times virus power, for each rail
   * - 12
     - The slot range cannot reach 50,000 logic cells (about 45,400 at 24
       slots), while hold buffers at the SRAM inputs add thousands of placed
       cells.
     - medium
     - The size counts placed cells on the routed layout. ``SLOTS`` is set
       from the first synthesis and placement, and the planned size is
       corrected if 24 slots fall short.
     - first synthesis and placement records in ``runs/``, and
       ``placed_cells`` of the first routed layout
   * - 13
     - The locked 2.4% equals 3% at 1.25 times virus power only if SRAM
       power is scaled too.
     - low
     - The factor of 1.25 applies to the whole virus power, SRAM included,
       which is the stricter reading.
     - the derivation of the IR budget in the plan
   * - 14
     - Two overlapping rectangles of one link are both safe, and the
       round-robin pick sends a row of the newer one before the same row of the
       older one, so the older content is left on the panel.
     - high
     - An overlap-blocker mask is recorded at load. The newer slot waits
       until every older slot whose rows still to issue overlap it has issued
       all its rows.
     - bench run ``test=order``
   * - 15
     - Link 0 takes every slot while it waits on its scan, and with a single
       ``cmp_ready`` its words also stall link 1, which deadlocks.
     - high
     - A link never holds more than ``SLOTS - 1`` slots, and ``cmp_ready``
       is one bit per link.
     - bench runs ``test=te_faults`` (link 0 held by a missing TE with its
       ring half full while link 1 streams) and ``test=order`` (link 0 holding
       every slot but one while link 1's rows come first)
   * - 16
     - A panel that starts out of phase with the estimate sends every TE
       outside the acceptance window, so no TE is ever accepted.
     - high
     - While the estimate is not valid (after reset and when TE
       synchronization is enabled), the first edge is accepted at any line.
     - bench run ``test=te_drift_lock`` (each panel starts about half a
       frame away from the estimate)
   * - 17
     - With a toggle handshake in the register bridge, a reset of one side
       alone leaves the toggles unequal, and an access is repeated or lost.
     - medium
     - A four-phase level handshake, in which a new request is raised only
       when the synchronized acknowledge is low.
     - bench runs ``test=rst_reg_pt`` and ``test=rst_core``, and the unit
       test ``tests/unit/infra`` that sweeps each reset across every
       handshake phase
   * - 18
     - Line-time drift was allowed for only behind the estimate. With a
       programmed line time that is too long, the estimate falls behind the
       real scan, which then overtakes a row judged safe just ahead of it.
     - high
     - The drift term ``D`` is applied on both sides of the estimate.
     - bench run ``test=te_drift_lock`` (panels 0.5% slow and 0.5% fast)
   * - 19
     - Repair runs one corner at a time, so no repair step sees the setup that
       the fast corner's hold buffers take at the slow corner, or slow hold in
       the shift mode. A path with 5 ps of slow setup and -5 ps of fast hold
       can end near -3 ps of slow setup.
     - medium
     - The final timing stage reports both modes at each corner in a session
       of its own and stops the flow on any negative slack. The plan states
       the order of the sessions.
     - final timing stage, seen to fail with its floor raised to 30 ps; the
       sign-off run of commit 214df43 (``runs/final_signoff.rst``)
   * - 20
     - The plan rejected 10 slots at 54.0% utilization as over the specified
       53% but accepted 9 slots at 53.45%, without stating the rule.
     - medium
     - The plan states the floorplan check's tolerance of half a point around
       53%, which 9 slots met and 10 slots did not, and drops the stale size
       of about 50,000. Since the RTL mends, which fill the frozen core to
       53.98% at 9 slots, the check allows a frozen outline up to one and a
       half points over its target, and a level sized afresh keeps half a
       point both ways.
     - floorplan check in ``make check-floorplan``
   * - 21
     - The SRAM lead derivation predicts input hold slacks of -20 to +17 ps,
       while the table shows 36 to 63 ps, and the cost of the lead to read
       hold is not given.
     - low
     - The table is of the final layout after repair and now has read hold at
       both corners (91 ps or more). The plan explains that long write wires
       make ``d_min`` larger than the derivation's 20 ps, and makes the
       criterion hold without padding, with the 60 ps target as a guide.
     - ``make layout-sram-clock``; sign-off ``slack``
   * - 22
     - The band's straps were said to be half the bank row's density, while
       the ratios are 0.4 to 0.5 by pitch and different on each layer.
     - low
     - The plan gives the ratio for each layer.
     - none needed
   * - 23
     - The floorplan text put both realigners in the middle band, while they
       belong to the fenced links, and did not say whether the fences keep
       other cells out or when they come off.
     - low
     - The plan lists each fence's members, says that a fence keeps other
       cells out while global placement runs, and that the fences come off as
       soon as it ends, before any buffer is added.
     - placement picture ``runs/placed_units.png``
   * - 24
     - Moving the clock buffers out of the band changes the balanced tree of
       the pass-through registers, which are port registers, and the move
       is not followed by a skew check.
     - low
     - Repair and every later stage time the moved tree, and sign-off's skew
       check holds the port registers within 10 ps of the mean (limit 55.6).
     - sign-off ``clocks`` in the run of commit 214df43
   * - 25
     - The cell counts do not add up: 2,903 hold buffers out but 2,550 cells
       fewer, and 3,522 cells for one slot where a slot costs 1,650.
     - low
     - The repair buffers and the tree change with placement from run to run,
       which the plan now states beside the counts.
     - ``runs/closure.rst``

Release 1.1
-----------

The TE edge select of release 1.1 and its ECO method were reviewed in the
same way before the patch was written (rows E1 to E5), and the patch itself
after (rows E6 on).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A select change while ``TE_SYNC_ENn`` is 1 was to be judged by the
       window. Going from falling to rising with the write while ``teN`` is
       high, the next rising edge comes ``2N - w`` lines after the last
       accepted edge, past the 1.5-frame timeout, so ``TE_MISSINGn`` is set
       and the link stalls about half a frame. Going from rising to falling
       with a pulse wider than ``TE_WINDOW``, every falling edge is ignored
       as a glitch until the timeout.
     - medium
     - A change makes the estimate not valid, as ``TE_SYNC_ENn`` going from 0
       to 1 does, with no status bit, and the first edge of the new kind is
       accepted at any line. Rows wait at most one frame.
     - bench run ``test=te_edge`` (changes in mid-pulse both ways with
       ``TE_SYNC_ENn`` at 0 and 1, a pulse wider than ``TE_WINDOW`` on the
       falling edge, no ``TE_MISSINGn`` or ``TE_GLITCHn`` from a change)
   * - E2
     - The ``[frozen]`` table would fail. Added cells match no kept item, so
       listing them under ``except`` fails as matching no change, while the
       1.0 gates left dead by the new cones are removed and not listed.
     - medium
     - Keep pins, pin order, outline, placement and the clock tree.
       ``except`` lists exactly the swept 1.0 gates and the two new ``CTRL``
       flops, written by ``scripts/eco_frozen.py`` from the patch stage's
       lists, with goals on the cells added and removed.
     - sign-off ``frozen`` and ``goals`` on the ECO configuration
   * - E3
     - An ECO configuration with only the limits and bumps lacks the inserted
       scan, the crossings, the shift mode, the SRAM model and the virus
       workload, so equivalence and crossings fail. Including the 1.0
       configuration sets ``design`` and ``[files]`` twice, which is rejected.
     - low
     - One common configuration file holds the shared tables, and both
       configurations include it.
     - sign-off ``equiv`` (which leaves five CRC registers undecided),
       ``crossings`` and ``slack`` (shift) on the ECO configuration
   * - E4
     - The 1.0 ECO stage repairs hold only, at the fast corner, so nothing
       repairs setup on the new tracker cones (13- and 15-bit add and compare
       at 1.111 ns in left-over sites), and stock repair would move or remove
       1.0 cells.
     - low
     - Setup repair at the slow corner on the patch cells alone, with every
       1.0 cell under ``dont_touch`` and no buffer removal, then the flow's
       hold ECO at the fast corner.
     - ``runs/eco_te_edge.rst`` (setup and hold before and after); sign-off
       ``slack``
   * - E5
     - Appending the new flops at the end of a chain puts them next to the
       chain's ``scan_out`` on the west edge, two wires of about 250 um across
       the middle band and a shift path between clock-gate branches, against
       about 15 ps of hold slack.
     - low
     - Both flops are spliced into the chain directly after ``ctrl[1]``, on
       its clock gate and scan enable.
     - ``make te-edge-own-checks`` (scan shift through every chain of the ECO
       netlist); sign-off ``slack`` in the shift mode

   * - E6
     - The cone comparison took nets of the synthesized 1.0 netlist and found
       them in the layout by name, but repair had moved the loads of some
       nets to inverting buffers, so a name could carry the complement
       (``_13355_`` read ``~est_valid1`` in the layout). The ECO's tracker 1
       accepted edges where the RTL rejects them, and the reverse.
     - high
     - The comparison reads the layout's own netlist, and every old net that
       stands for a new one, and every substitution, is proved with an SMT
       solver before the edits are written. The first routed ECO had failed
       sign-off's ``equiv`` on 80 registers of tracker 1.
     - ``make te-edge-equivalence``; sign-off ``rtl``, ``gatesim`` and
       ``equiv`` on the ECO configuration, where ``equiv`` and ``rtl``
       decide the trackers' registers and leave CRC registers undecided; the
       proof
       lines of ``build/te_edge/layout/edits.log``
   * - E7
     - A copied full adder had its second output tied to an old net that an
       inverter already drove, so one net had two drivers.
     - high
     - Every other output of a copied cell gets a new net or stays open, and
       the patch stage stops on a net with two drivers.
     - sign-off ``structure``; the patch stage's own check;
       ``make te-edge-equivalence``
   * - E8
     - The tracker's comment said that the falling edge waits for the
       settled synchronizer, but ``te_last`` keeps its reset value one cycle
       after ``settle[1]`` rises, so a falling edge selected through reset
       would be taken there.
     - low
     - None in the logic: ``core_rst_n`` clears ``CTRL`` with the tracker,
       and a write reaches the register file several cycles after the
       release, so the select is 0 in that cycle. The comment now says so.
     - bench runs ``test=rst_core`` and ``test=te_edge`` (``CTRL`` read back
       after each reset)
   * - E9
     - A change from rising to falling whose write lands in the cycle in
       which the pulse ends loses that falling edge, while the
       specification said the end of the pulse is accepted.
     - low
     - The specification now gives that case: the next falling edge, a frame
       later, is accepted.
     - bench run ``test=te_edge`` (old-kind edge swept over every cycle
       around the write)
   * - E10
     - Nothing tied the ECO's start to the signed-off 1.0 database, so a
       change to a 1.0 input would rebuild it and the ECO would patch a
       database that was never signed off.
     - low
     - ``eco/te_edge/start.sha256`` keeps the hashes of the 1.0 database and
       DEF that the ECO starts from, since commit bd74746 the mended ones, and
       the patch stage stops when they differ. Three builds of the signed-off
       database from clean checkouts gave the same bytes.
     - ``make te-edge-layout``

Release 2.0
-----------

The 1 GHz grade was reviewed in the same way before any of it was built (rows
G1 to G5), and its make rules, constraints, settings and checks after the
first whole sign-off run (rows G6 on).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Open items were to move into ``tb/pending``. With its row ``*``, an
       RTL patch for the tracker's ``accept`` path that failed a run of the
       1.1 testbench, or left a mutant alive, could be listed as open and
       land.
     - high
     - ``signoff/pending`` stays the one list and no ``tb/pending`` is added.
       An RTL change that fails the locked testbench, coverage or mutants is
       withdrawn, never listed. The grade needed no RTL change.
     - sign-off ``lock``, ``bench``, ``coverage`` and ``mutants`` on the
       grade, in CI (``make grade-function``) and in ``make signoff``
   * - G2
     - Useful skew was a lever for the pass-through, but its budgets count
       from the mean clock arrival at the port registers, and the same flops
       capture ``isp_*`` and launch ``fab_*``, so the input half loses what
       the output half gains. Delaying the skid buffer's gate for
       ``fab_ready`` delays the flops that launch ``fab_data``.
     - medium
     - The pass-through is closed by the register's position, sizing and
       buffering alone. The grade needed no skew anywhere.
     - sign-off ``slack``, ``sdc`` and ``clocks`` (port-register skew) on the
       grade, ``runs/grade_1ghz.rst``
   * - G3
     - Moving the trackers beside the register file to fix the access-flag
       and window paths puts about 100 um of wire on each estimate bit ahead
       of the slot compares, the loop that cannot be pipelined.
     - medium
     - No unit was moved. The placer leaves the trackers' registers by the
       register file, as in release 1.0, about 70 um from the scheduler, and
       the slot compares close with 28 ps to spare at 1.000 ns.
     - ``runs/grade_1ghz.rst`` (tracker and scheduler positions, worst
       groups), sign-off ``slack``
   * - G4
     - The common tables held ``[[mode]]`` at 1.111 ns, so a grade that
       includes them defines the functional mode twice, and a grade whose
       bench ran at 900 MHz would report release 1.0's drop.
     - medium
     - ``[[mode]]`` is in each level's own file. The grade's design file
       clocks its bench and virus runs at 1.0 ns, and its own checks run the
       power simulations at 1.0 ns.
     - sign-off ``power``, ``ir`` and ``sdc`` on the grade,
       ``make grade-power-ratio`` and ``make grade-ir-map``
   * - G5
     - The ECO's pinned hashes cover only the 1.0 database, while the grade
       edits the shared rules that build both releases, so a changed 1.1
       database or netlist would pass unnoticed.
     - medium
     - ``make signoff`` first holds the synthesized and final netlists, the
       databases and the DEFs of both releases to
       ``signoff/released.sha256``, and stops on a change.
     - ``make released-check``, whose fault run fails on a DEF with one added
       line
   * - G6
     - ``make signoff`` from a clean checkout never built the grade's views,
       so its ``rebuilt`` check would fail on three missing files, and the
       check of its LEF pins against release 1.0's never ran.
     - high
     - The grade's sign-off run now needs ``grade-views``.
     - ``make signoff``, sign-off ``rebuilt`` on the grade
   * - G7
     - CI ran only the grade's lock, design and bench checks, while a mutant
       that survives only at 1.000 ns was already seen.
     - medium
     - ``make grade-function`` also runs mutants and coverage, in CI.
     - ``make ci``
   * - G8
     - The TE latency testbench of release 1.1 fixes the core period at
       1.111 ns, so the nanosecond figures that the grade's check prints are
       900 MHz figures.
     - low
     - None in the testbench, which the locked patch carries. The check's
       verdict counts core clock edges in a simulation without delays, which
       does not depend on the period, and the documents quote cycles.
     - ``make grade-te-latency``
   * - G9
     - The views' resolved shift constraints and the power measurement's
       cache key followed the grade's own constraints file but not the
       release's file that it sources, so an edit there left stale results.
     - low
     - Both now depend on the sourced files as well.
     - ``make grade-views``, ``make grade-power-ratio``
   * - G10
     - CI never checked the spare cells, because the floorplan check meets
       them only after detailed placement.
     - low
     - CI runs ``make grade-check-placed``, the check on the grade's detailed
       placement with a spare moved into the bank row's band, which must
       fail.
     - ``make ci``
   * - G11
     - CI's time with the grade's steps was an estimate.
     - low
     - Measured on a clean clone, and given in the README.
     - ``make ci``

Release 2.1
-----------

The plan of the update-done ECO was reviewed before it was built (rows H1 to
H4), and its scripts, make rules and checks after the first routed run (rows
H5 to H13). Row H14 is the mapping's failure on the mended grade, after which
release 2.1 became a new layout of its patched sources.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Idle judged from the queue level, the slots in use and the loader's
       link fires before anything is sent. For the first link 1 push after a
       core reset, ``load_link`` still reads 0, the pop empties queue 1 and
       ``load_link`` is written two cycles later, so link 1 reads idle between
       them. The same happens whenever the other link loaded last. A push is
       taken one cycle before the queue level rises, so a last slot freed in
       that cycle reads idle with a descriptor taken.
     - high
     - Busy is the OR of the register file's push stage, the queue level, the
       pop in flight, the loader holding the link's descriptor
       (``load_state[1]`` with ``load_link``) and the slots in use, all
       existing registered nets.
     - bench run ``regs`` (update-done cases): first link 1 push after reset,
       alternating links, ``RECT_HI`` written at every offset around the last
       slot's release, the other link's descriptor in the loader
   * - H2
     - The router's incremental run also moves neighbours and clock trunks,
       so more nets are rerouted than were touched, and moved trunks shift
       the clock at 2.0 flops whose hold margin is +5.1 ps at FF.
     - medium
     - The changed nets are routed in a session of their own from the DEF
       with every other net held as special wiring, and spliced back. The
       route stage fails on any held net that changed. The bound of 140
       rerouted nets comes from the trial's 125. Setup and hold are timed on
       every endpoint after routing.
     - sign-off ``frozen`` (125 nets rerouted, clock tree kept) and ``slack``
       on the 2.1 level until commit 3611445, before release 2.1 was laid out
       afresh; ``runs/eco_update_done.rst``
   * - H3
     - The own checks fail by construction on used spares: the floorplan
       check counts spare flops out of the scan flops and reports a spare
       flop on a chain and a spare input not driven by its tie, and the scan
       preparation reports spare flops on a chain.
     - medium
     - The mapping stage wrote ``spares_used.txt``, and both checks read it:
       a used flop is a scan flop on its chain, a used gate is exempt from the
       tie rule, and unused spares keep every rule of release 2.0.
     - ``make update-done-layout-check`` (with
       ``tests/cases/layout_used_spare_off_chain.tcl``, which must fail) and
       ``make update-done-scan-shift``, until commit 3611445. Release 2.1 is
       now a new layout that uses no spare, and its checks read no list of
       used spares.
   * - H4
     - An idle-history flop that clears to "not idle" sets both bits after
       every core reset, so a driver that enables them after init is
       interrupted before its first update.
     - low
     - The flop holds "busy" and clears to idle, and the specification says
       that no reset sets either bit.
     - bench run ``regs`` (update-done cases): each reset alone in
       mid-update, no bit after any reset
   * - H5
     - The routed database is read back from the spliced DEF, which carries
       neither ``dont_touch`` nor the design's routing layers, so the final
       2.1 database had no ``dont_touch`` on its 440 spare gates and ties, and
       the layout check failed on a correct change.
     - high
     - ``flow/eco_load.tcl`` sets the routing layers as the flow does and puts
       ``dont_touch`` back on every spare gate, tie and tie net.
     - ``make update-done-layout-check`` until commit 3611445, before release
       2.1 was laid out afresh
   * - H6
     - The rule that finds the tapped nets wrote its log into a folder that no
       earlier rule made, so ``make`` and CI stopped on a clean checkout.
     - high
     - The rule makes its log folder.
     - ``make update-done-map-equivalence`` in CI on a clean clone and
       ``make signoff``, until commit 3611445. Release 2.1 is now a new
       layout, and CI runs its flow through global placement (``make
       update-done-place-global``) in place of the mapping.
   * - H7
     - Taps lengthen weakly driven nets (the clock-gate enable of
       ``IRQ_ENABLE`` from about 3 to 64 um, ``load_state[1]`` from 4 to 57 um),
       and each new flop's output ran to a scan buffer beside its chain
       neighbour, up to 56 um away.
     - medium
     - The scan buffer stands beside the new flop. The tapped nets stay: the
       worst paths that they feed keep more than 80 ps, and sign-off's worst
       setup and hold are release 2.0's own paths.
     - sign-off ``slack`` and ``electrical`` on the ECO's 2.1 level until
       commit 3611445, before release 2.1 was laid out afresh;
       ``runs/eco_update_done.rst``
   * - H8
     - A held net without wiring was only counted, so a DEF feature that the
       reader dropped would have left the router a free track through it, and
       no check of the spliced wiring ran inside the flow.
     - medium
     - A held net without wiring stops the route stage. The spliced layout
       is judged by sign-off's routing, antenna, DRC and LVS checks.
     - sign-off ``routing``, ``antenna``, ``drc`` and ``lvs`` on the ECO's
       2.1 level until commit 3611445, before release 2.1 was laid out afresh
   * - H9
     - The specification did not say how a driver clears the bit without
       losing an event: a clear after queuing can land after the event, and
       an idle link raises no second one.
     - medium
     - The specification says to clear the bit while the link is idle and
       before the first ``RECT_HI`` of a batch, and that a bit set while a
       batch is queued can stand for earlier rectangles.
     - bench run ``regs``: a write of 1 from two cycles after the event to
       one cycle before it
   * - H10
     - The reset table missed the cases of release 2.0: a row reported at
       ``ppi_rst_n`` can be sent twice, after the bit is set, an access
       replayed after ``core_rst_n`` can make a link busy or set the enables
       again, and the release probe also writes enable bits 0 to 9.
     - low
     - The reset table and the probe text say so, and the probe is a
       read-modify-write.
     - bench runs ``rst_core`` and ``rst_ppi`` for the replay and the second
       copy. No case combines them with the update-done bits.
   * - H11
     - The own equivalence check's make could rebuild the grade's layout
       beside another make of the same sign-off run.
     - low
     - The netlist with the spare flops under their registers' names was
       written by the layout's rules, which run before the checks.
     - ``make -j2 signoff`` until commit 3611445. Release 2.1 is now a new
       layout, and its own equivalence proves the final netlist.
   * - H12
     - The final timing rule passed on an empty report, its two corners
       wrote one constraint log together, the stages' hashes left out the
       grade's settings, the picture target had no rule and the mapping named
       the spare prefix itself.
     - low
     - Each was fixed in the ECO's rules. The layout check's fault runs still
       accept any miss line, as the earlier releases' do.
     - ``make update-done-layout`` until commit 3611445, before release 2.1
       was laid out afresh
   * - H13
     - The reset tap takes the output of the gate after the reset
       synchronizer and assumes its polarity, which is right only in
       functional mode.
     - low
     - The mapped netlist is proved equal to the patched RTL before any wire
       is drawn, and the route stage waits for the proof.
     - ``make update-done-map-equivalence``, in CI until commit 3611445,
       before release 2.1 was laid out afresh (row H6)
   * - H14
     - After the four RTL mends the spare mapping on the mended grade found
       all five tapped functions and used 68 spares, but its netlist was not
       proved equal to the patched RTL. The checker reported ``csr_irq``,
       ``csr_ack`` and 9,322 more points differing from the fifth frame on,
       with 9 registers more in the candidate than in the reference.
     - high
     - Release 2.1 is laid out afresh from its patched sources at 1.000 ns
       in release 2.0's outline, pins and bumps, with the grade's synthesis
       effort, flow, settings and spare plan. Its sign-off configuration keeps
       release 2.0's outline, pins and pin order and has no metal-only goals.
     - sign-off ``equiv``, ``rtl`` and ``frozen`` on the 2.1 level;
       ``make update-done-own-checks``

Release 3.0
-----------

Rows J1 to J6 are the review of the compact derivative's plan before it was
built, and rows K1 on come from a reading of its new scripts, make rules and
checks after the first routed layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1
     - The outline was scaled from the whole die (37,063 x 53/65 = 30,220
       um2), but the 2.16 um margin does not shrink with it, so rows and sites
       sized for 30,200 um2 give about 65.9%. The spares and the update-done
       logic were said to need room under the ceiling, but the logic is in
       the first netlist and the spares come after the count.
     - high
     - The floorplan stage sizes the core from the derivative's first
       netlist at 65% before the spares: 446 rows of 4,464 sites, 18,868 um2
       over 29,028 um2, a die of 30,608 um2. The 392 um2 under the ceiling
       are for netlist growth.
     - sign-off ``goals`` (``die_area_um2``); the floorplan check's
       utilization at the derivative's floorplan (65.0%, target from the
       make rules)
   * - J2
     - The common configuration included release 1.0's bump list, so a
       derivative that includes the common tables is fed at 1.0's points,
       three of whose pads lie off the new die, or declares its sources twice.
     - high
     - Each level's configuration includes its own bump list, and the
       derivative's is ``views/compact/cocoara_dsi.bumps.toml``, rebuilt by
       its grid step.
     - sign-off ``ir``, ``grid`` and ``rebuilt`` on the derivative
   * - J3
     - Neither released pin stage keeps the pin order on a new outline, and
       the register port's stretch between the DCS queue and the rectangle
       queue shrinks to about 7.4 um for 82 pins.
     - medium
     - ``flow/pins_order.tcl`` places each edge's pins by query in release
       1.0's order, and the rectangle queue moves off the east edge, which
       gives the register port 30.8 um.
     - sign-off ``frozen`` (``pin_order`` against release 1.0's final DEF);
       the floorplan check's pin sides and order, which fails on two east
       pins that trade places
   * - J4
     - The GDS was listed under ``[[rebuilt]]``, though committed GDS is out
       of scope and a rebuilt GDS that records its write time never equals a
       committed one.
     - medium
     - ``[[rebuilt]]`` holds the abstract LEF, both timing models and the
       bump list and centres. The GDS is tied to the database by sign-off's
       DRC.
     - sign-off ``rebuilt`` on the derivative
   * - J5
     - A centred checkerboard has three of each rail's bumps over the bank
       row instead of four, which raises the row's drop at virus power to
       about 2.5%.
     - medium
     - The first column stands at 30 um, so four columns and two rows, 8
       bumps, lie over the row. The plan estimates 2.2% there, and the IR map
       of the first placement set the channels' M5 straps.
     - ``make compact-ir-place``; sign-off ``ir``; ``make compact-ir-map``
   * - J6
     - The plan called for eight ``core_clk`` chains, where releases 1.0 to
       2.1 have six on ``core_clk``, one on ``ppi_clk`` and one on
       ``reg_clk``.
     - low
     - Release 1.0's eight chains by domain.
     - ``make compact-scan-shift``
   * - K1
     - The groups added over the register file were named with a ``d``
       after their row and column (``spare_5d_17d_nand2_1``), which the ECO
       mapping and the spare picture do not read, so 48 spares over the
       register file could never be used, and the check, which matches
       ``spare_*``, passed.
     - high
     - The added points are numbered past the grid's own rows and columns,
       and the floorplan check fails on a spare whose name the mapping cannot
       read.
     - ``make compact-layout-check``
   * - K2
     - The M5 straps over the pin channels run the core's whole height, as
       every core strap does, while the plan said they stood over the
       channels, and a channel narrower than the pitch would have asked the
       grid step for no limit on the number of straps.
     - medium
     - The plan says the straps cross the band too, their cost is in the
       attempt's congestion count, and the grid step fails on a channel
       narrower than the pitch.
     - ``runs/compact.rst`` attempt 5
   * - K3
     - Nothing held the groups over the register file to twice the density
       elsewhere: by open area the first placement had 1.68 times, and a box
       with no open point would have spread every group evenly without a
       word.
     - medium
     - The box takes at least twice the groups that its open area holds at
       the density outside, the spare stage fails with no open point in it,
       and the floorplan check holds the box to 1.8 times.
     - ``make compact-layout-check`` with
       ``tests/cases/layout_spares_off_registers.tcl``
   * - K4
     - The pass-through's channel option counts from 0, while the settings
       and the plan called channel 2 the second channel. Set to 1 after the
       comment, it would have chosen 78.8 to 92.8 um.
     - medium
     - The settings and the plan name it the third channel from the west,
       the option says it counts from 0, and the placement fails on a number
       outside 0 to 3.
     - ``make compact-place``
   * - K5
     - The floorplan check's order test took every pin that is not on the
       west, east or south edge as a north pin, and its abstract reader did
       not end a pin at its ``END`` line.
     - low
     - A pin on no edge is a miss, and the reader ends each pin.
     - ``make compact-check-placed``
   * - K6
     - The pin stage took the first pin's layer for a whole stretch.
     - low
     - It fails on a stretch whose pins lie on two layers.
     - ``make compact-floorplan``
   * - K7
     - Release 1.0's clock stage moves every clock buffer out of the rows
       that hold the pass-through, across the whole width. With the
       pass-through in a channel those rows span 48 to 116 um, and 330 clock
       buffers and the SRAM branch were stacked on one row, where the drop
       reached 3.57% of VSS at 1.25 times the virus power.
     - high
     - The derivative leaves the move out, as its settings have no
       pass-through band.
     - ``make compact-ir-map``; ``runs/compact.rst`` attempts 3 and 4
   * - K8
     - In the derivative's first abstract the writer grew each pin's own
       wiring at the edge into the obstructions, inside the spacing of six
       pins (four ``cmp_data`` bits on the north edge, two ``isp_data`` bits on
       the west edge), and the one-instance top's router found no access to
       them (DRT-0073).
     - medium
     - The derivative's views grow shapes by a factor of 1 where the writer's
       default is 10, and every pin is then reached with no marker. The
       released levels keep their views.
     - ``make compact-top``

Release 3.1
-----------

Rows L1 to L3 are the review of the low-power derivative's plan before it was
built, and rows M1 on come from its trial layouts and from a reading of its
patch, scripts, make rules and checks.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - An SRAM clock gate in the wrapper would drive the macro's 25 fF clock
       pin alone (``ICG*`` is dont_use, so repair cannot size it), which adds
       about 84 ps at FF and turns the SRAM input hold slacks negative at all
       1,261 SRAM input pins; moving the branch earlier costs the ``ce``
       enable setup instead.
     - high
     - No SRAM gate is built in release 3.1. Register gating alone met the
       target, the standard-cell saving of an SRAM gate is about 0.14 mW,
       and the rest of what it removes is the Liberty's charge for clock
       edges, which is not recovered power. The SRAM branch is release
       3.0's.
     - sign-off ``slack`` (hold at FF, setup at SS) and ``electrical`` on the
       new level; ``runs/compact_lp.rst`` (SRAM power apart)
   * - L2
     - Once SRAMs are gated, the locked goal on ``power_mw`` at the virus no
       longer guards the standard cells, and the Liberty's clock energy would
       show as recovered power.
     - medium
     - The second locked goal holds the standard cells at the virus
       (``power_mw`` less ``macro_power_mw``) to release 3.0's 12.77 mW. SRAM
       power is reported apart, by Liberty and by energy per access.
     - sign-off ``goals`` on the new level
   * - L3
     - New gate groups add scan links from one gated branch to another, which
       see the skew between branches at FF against about 15 ps of hold slack,
       with release 3.0's worst hold already +4.8 ps on a scan link.
     - medium
     - The stitch step keeps each clock net's flops together within a lane,
       so the chains follow the new groups. The links were counted (609 to
       825 from one gated branch to another) and the scan hold buffers by
       class (137 to 227 on scan links), and their power is in the other logic of the
       breakdown.
     - sign-off ``slack`` in shift mode at FF; ``make compact-lp-scan-shift``;
       ``make compact-lp-power-reports`` (chain links);
       ``runs/compact_lp.rst`` (hold buffers by class)
   * - M1
     - The write scheduler's picked-row registers and the round-robin
       ``last`` registers were gated on the round-robin's ``found``, whose
       cone is release 3.0's worst path. Detailed placement then missed by
       330 ps over 241 ends and the routed layout by 389 ps at SS, and the
       same flow without these four gates met setup.
     - high
     - These 154 flops stay on the trunk (170 uW in release 3.0's sustained
       run). No earlier enable that saves power exists, since any useful one
       must include the slots' ``safe`` test.
     - sign-off ``slack``; ``runs/compact_lp.rst`` attempts 1 and 2
   * - M2
     - The testbench passes a gate enable that lacks its reset term: the
       registers behind it then keep their value through a reset, and no run
       checks them before they are written again.
     - high
     - ``tests/trace_compare/run.sh`` compares every signal of the design in
       all twelve runs against release 3.0's RTL and fails on that fault
       (``tests/cases/gating_reset_fault.patch``).
     - ``make compact-lp-trace-compare``
   * - M3
     - The patched RTL could not be proved equal to release 3.0's with the
       clock gates read as enables. The equivalence checker takes a reference
       written from RTL only as the golden side, and the final netlist
       against release 3.0's RTL with gates as enables ended with no answer
       (exit 2) after 13.5 minutes, its 47 new gates left without partner.
     - medium
     - ``scripts/gates_as_enables.py`` rewrites every clock gate of both
       RTLs as a load enable (each register block on the gate's own clock
       under its enable or test enable) and refuses any other use of a gated
       clock; the rewritten release 3.1, synthesized without gates, is
       proved equal to the rewritten release 3.0 RTL, and an enable without
       its reset term ends not equivalent. A planted enable without a load
       term (the byte realigner's ``start_enable`` without ``emit``) ends
       with no answer, so the check fails and shows nothing for that kind of
       fault (`runs/open_checks.rst <../runs/open_checks.rst>`_). The rewrite
       itself is a text rule, proved by no tool.
     - ``make compact-lp-enables-proof`` (fails on its planted enable fault);
       sign-off ``equiv``; ``make compact-lp-trace-compare``
   * - M4
     - Repair drove an input (``isp_data[3]``) from a buffer 80 um in, and
       the block's timing model, written with a sharp edge at its pins, read
       13.4 ps early against the netlist on that input. With a large
       ``ppi_clk`` root buffer the link outputs read 10.8 ps off.
     - medium
     - The derivative's settings buffer the inputs before the first repair
       and move each input's first buffer beside its pin, and name a small
       root buffer for the clock trees. The released levels leave both off.
     - ``make compact-lp-top``
   * - M5
     - The power script's sustained figure reads 11% above sign-off's on
       release 3.1, against 7% on release 3.0.
     - low
     - The gap is the logic that the script propagates by probability (0.47
       mW on both layouts), which stays while the clock power falls. The
       target is held to sign-off's figure and the check prints both.
     - ``make compact-lp-power-recovery``
   * - M6
     - Verilator's SAIF counts the time before the idle window opens, which
       dilutes every activity figure of the idle run to 0.70 of its value.
     - medium
     - ``tests/power/saif_table.py`` takes the window's start and subtracts
       it from the duration and from each signal's time at 0.
     - ``make compact-lp-power-recovery`` (idle runs)
   * - M7
     - The recovery check measures release 3.0's layout with the power
       script while release 3.0's own checks may measure it in the same
       folders under ``make -j2 signoff``.
     - medium
     - The power script takes ``POWER_BUILD``, and the recovery runs in
       folders of its own.
     - ``make signoff``
