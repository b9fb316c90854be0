Runs
====

Each row is one run of the flow that decided something. Times are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and the setup
uncertainty, and hold is the worst of all modes and corners. Placement timing
uses ideal clocks and estimated wires, so it has no hold figure. Figures of
routed runs are sign-off's where the stage names a sign-off run, and the
flow's own one-corner timing where they say "flow". From the closure runs on,
the overflow column counts the gcells over the global router's adjusted
capacity, which keeps 25% of the tracks in reserve; every one of those runs
had free tracks and routed without a marker. The records beside this table
give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `Trial at 16 slots <trial_slots16.rst>`_
     - cfeb217
     - detailed placement
     - 0 (+61.5 worst)
     - 0
     - not timed
     - not routed
     - not routed
     - 56,474
     - 8,911
   * - `Trial at 8 slots <trial_slots8.rst>`_
     - f02373a
     - detailed placement
     - 0 (+75.3 worst)
     - 0
     - not timed
     - not routed
     - not routed
     - 43,288
     - 7,298
   * - `First routed layout <first_route.rst>`_
     - 69fd62e
     - GDS and whole sign-off
     - 0 (+123.1 worst)
     - 0
     - -1.3 (2 endpoints)
     - 0
     - 0
     - about 50,000
     - 7,862
   * - `Second sign-off run <second_signoff.rst>`_
     - 6bf976e
     - GDS and whole sign-off, after the hold ECO
     - 0 (+123.1 worst)
     - 0
     - +0.9
     - 0
     - 0
     - 50,031
     - 7,862
   * - `Closure runs <closure.rst>`_, first pass rebuilt
     - 184081a
     - GDS, sign-off slack and clocks
     - 0 (+106.5 flow, +123.1 sign-off)
     - 0
     - +0.9
     - 324 gcells
     - 0
     - 50,031
     - 7,862
   * - `Closure runs <closure.rst>`_, one-corner repair and SRAM branch
     - 8498238
     - GDS, sign-off slack
     - 0 (+98.6 flow, +131.8 sign-off)
     - 0
     - +4.7
     - 348 gcells
     - 0
     - 48,143
     - 7,705
   * - `Closure runs <closure.rst>`_, fences, 8 slots
     - d012b01
     - GDS
     - 0 (+93.0 flow)
     - 0
     - +5.3 flow
     - 264 gcells
     - 0
     - 47,596
     - 7,681
   * - `Closure runs <closure.rst>`_, 9 slots, band kept clear
     - 95035c7
     - GDS and whole sign-off
     - 0 (+75.2 flow, +83.6 sign-off)
     - 0
     - +5.0
     - 433 gcells
     - 0
     - 51,009
     - 8,012
   * - `Closure runs <closure.rst>`_, chains by clock gate
     - d0316fa
     - GDS
     - 0 (+25.6 flow)
     - 0
     - +6.0 flow
     - 783 gcells
     - 0
     - 48,568
     - 7,822
   * - `Sign-off run <final_signoff.rst>`_
     - 214df43
     - GDS, whole sign-off and own checks from a clean checkout, SIGNOFF PASS
     - 0 (+43.8)
     - 0
     - +6.0
     - 783 gcells
     - 0
     - 48,568
     - 7,822
   * - `Release run <release.rst>`_
     - 9fdf3a6
     - GDS, whole sign-off under the release bars and own checks from a clean checkout, SIGNOFF PASS
     - 0 (+43.8)
     - 0
     - +6.0
     - 783 gcells
     - 0
     - 48,568
     - 7,822

   * - `TE edge ECO <eco_te_edge.rst>`_, cones copied gate by gate
     - none
     - ECO to GDS
     - -675.6 flow
     - -29,384.7 flow
     - not read
     - 783 gcells
     - 0
     - not counted
     - not read
   * - `TE edge ECO <eco_te_edge.rst>`_, substitutions chosen by simulation
     - none
     - ECO to GDS, whole sign-off: ``equiv`` and ``gatesim`` fail on tracker 1
     - 0 (+25.1 flow)
     - 0
     - +6.0 flow
     - 783 gcells
     - 0
     - not counted
     - not read
   * - `TE edge ECO <eco_te_edge.rst>`_, substitutions and reuses proved
     - de0bd14
     - ECO to GDS, both releases' whole sign-off and own checks from a clean checkout, SIGNOFF PASS at both
     - 0 (+42.4)
     - 0
     - +6.0
     - 783 gcells
     - 0
     - 48,591
     - 7,825

   * - `1 GHz grade <grade_1ghz.rst>`_, start: release 1.1's database at 1.000 ns
     - 8a0a2f2
     - timing of the final database
     - -87.6 flow
     - -3,338.4 flow
     - +15.6 flow (SS)
     - 783 gcells
     - 0
     - 48,591
     - 7,825
   * - `1 GHz grade <grade_1ghz.rst>`_, synthesis at the default effort
     - none
     - synthesis; the floorplan refuses 53.52% utilization
     - -19 by the synthesis estimate
     - not timed
     - not timed
     - not routed
     - not routed
     - 41,735 synthesized
     - not placed
   * - `1 GHz grade <grade_1ghz.rst>`_, run 1: high effort, pins by the placer
     - none
     - GDS, sign-off ``slack`` and ``frozen``: ``frozen`` fails on 902 pins
     - 0 (+44.1 flow, +50.4 sign-off)
     - 0
     - +5.3 flow
     - not read
     - 0
     - 47,347
     - 7,775
   * - `1 GHz grade <grade_1ghz.rst>`_, run 2: pins of release 1.0, spare cells
     - none
     - GDS and whole sign-off: ``sdc`` fails on the shift bounds
     - 0 (+26.8 flow, +36.6 sign-off)
     - 0
     - +5.1
     - not read
     - 0
     - 47,758
     - 7,814
   * - `1 GHz grade <grade_1ghz.rst>`_, run 3: shift bounds at 1.000 ns
     - 47f9ed7
     - GDS, whole sign-off of the three levels and own checks from a clean checkout, SIGNOFF PASS at all three
     - 0 (+36.6)
     - 0
     - +5.1
     - 1,116 gcells
     - 0
     - 47,758
     - 7,814
   * - `Update-done ECO <eco_update_done.rst>`_, first mapping: decodes from scratch, nearest spare to the inputs
     - none
     - spare mapping, timing with placement wires
     - -713.6 (through the spares)
     - not read
     - not read
     - not routed
     - not routed
     - 47,758, 84 spares used
     - 7,814
   * - `Update-done ECO <eco_update_done.rst>`_, complex gates as two-input gates
     - none
     - spare mapping, timing with placement wires
     - -156.9 (through the spares)
     - not read
     - not read
     - not routed
     - not routed
     - 47,758, 84 spares used
     - 7,814
   * - `Update-done ECO <eco_update_done.rst>`_, existing nets for five functions, moves and swaps
     - none
     - routed with every other net held, flow timing: hold -1.0 at FF on a scan link
     - 0 (+27.0 flow)
     - 0
     - -1.0 flow
     - not rerun
     - 0
     - 47,758, 61 spares used
     - 7,814
   * - `Update-done ECO <eco_update_done.rst>`_, a spare buffer on each new scan link
     - 55bf1aa
     - GDS, whole sign-off of the four levels and own checks from a clean checkout, SIGNOFF PASS at all four
     - 0 (+36.7)
     - 0
     - +5.1
     - not rerun (2.0: 1,116 gcells)
     - 0
     - 47,758, 67 spares used
     - 7,814
   * - `Compact derivative <compact.rst>`_, attempt 1: release 1.0's arrangement in the smaller band, 1.0's grid
     - none
     - detailed routing stopped at 6,428 markers after three passes
     - -67.4 at global route
     - -292.2 at global route
     - not read
     - 3,457 gcells
     - not routed
     - 46,523 placed
     - 7,610 placed
   * - `Compact derivative <compact.rst>`_, attempt 2: links in the whole band, pass-through in the third channel
     - none
     - global route
     - -26.0
     - -296.5
     - not read
     - 3,947 gcells
     - not routed
     - 47,310 placed
     - 7,680 placed
   * - `Compact derivative <compact.rst>`_, attempt 2b: pass-through in the fourth channel
     - none
     - global route
     - -96.4
     - -2,858.0
     - not read
     - 6,451 gcells
     - not routed
     - 47,315 placed
     - 7,684 placed
   * - `Compact derivative <compact.rst>`_, attempt 3: banks' M6 straps at 5.4 um
     - none
     - routed, flow timing, IR map at 1.25 x: 3.57% VSS
     - 0 (+26.9 flow)
     - 0
     - +5.9 flow
     - 1,795 gcells
     - 0
     - 50,444
     - 8,016
   * - `Compact derivative <compact.rst>`_, attempt 3b: banks' M6 straps at 8.1 um
     - none
     - global route
     - -6.8
     - -22.2
     - not read
     - 2,014 gcells
     - not routed
     - 47,304 placed
     - 7,671 placed
   * - `Compact derivative <compact.rst>`_, attempt 4: no clock buffer move out of a pass-through band
     - none
     - routed, flow timing, placed IR map 2.50% VSS
     - 0 (+76.5 flow)
     - 0
     - +5.1 flow
     - 2,215 gcells
     - 0
     - 50,413
     - 7,986
   * - `Compact derivative <compact.rst>`_, attempt 5: M5 straps at 2.16 um over the pin channels
     - none
     - routed, flow timing, placed IR map 1.86% VSS
     - 0 (+44.1 flow)
     - 0
     - +5.2 flow
     - 2,390 gcells
     - 0
     - 49,716
     - 7,932
   * - `Compact derivative <compact.rst>`_, spare groups renamed and counted by open area, abstract growth at 1
     - 4b5e783
     - GDS, whole sign-off of the five levels and own checks from a clean checkout, SIGNOFF PASS at all five
     - 0 (+77.1)
     - 0
     - +4.8
     - 2,221 gcells
     - 0
     - 49,681
     - 7,918
   * - `Low-power derivative <compact_lp.rst>`_, trial: the packetizers' 20 gates alone
     - none
     - routed, flow timing, sustained power by sign-off 7.225 mW (87.3%)
     - 0 (+26.9 flow)
     - 0
     - not read
     - not read
     - 0
     - not read
     - not read
   * - `Low-power derivative <compact_lp.rst>`_, attempt 1: all 51 gates of both patches
     - none
     - routed, flow timing
     - -388.9 flow (-329.9 placed)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - `Low-power derivative <compact_lp.rst>`_, attempt 2: 47 gates, the gates on found left out
     - none
     - GDS, sign-off of the level alone (all 30 checks but ``record``), sustained 5.491 mW (66.3%)
     - 0 (+28.2)
     - 0
     - +5.2
     - 1,198 gcells
     - 0
     - 50,264
     - 7,986
   * - `Low-power derivative <compact_lp.rst>`_, attempts 3 to 4: input buffers and clock roots
     - none
     - routed, flow timing, one-instance top
     - 0 (+34.3 to +67.2 flow)
     - 0
     - not read
     - not read
     - 0
     - not read
     - not read
   * - `Low-power derivative <compact_lp.rst>`_, attempt 5: each input's first buffer at its pin, BUFx4f clock roots
     - da00e1c
     - GDS, sign-off of the level with --record on this build, SIGNOFF PASS; own checks, top, recovery and trace comparison passed
     - 0 (+48.3)
     - 0
     - +0.8
     - 1,839 gcells
     - 0
     - 49,975
     - 7,983
   * - `Low-power derivative <compact_lp.rst>`_, release: clean sign-off of the six levels
     - 11cc011
     - GDS, whole sign-off of the six levels and own checks from a clean checkout, SIGNOFF PASS at all six; release 3.1 rebuilt equal to da00e1c's
     - 0 (+48.3)
     - 0
     - +0.8
     - 1,839 gcells
     - 0
     - 49,975
     - 7,983
   * - `Four RTL mends <mends.rst>`_: every level laid out again, clean sign-off of the six levels
     - 4eb01f3
     - GDS, whole sign-off of the six levels and own checks from a clean checkout, SIGNOFF PASS at all six; release 2.0's one-instance top failed after it
     - 0 (+21.5 to +94.8)
     - 0
     - +1.0 to +5.7
     - 527 to 2,596 gcells
     - 0
     - 49,598 to 52,216
     - 7,994 to 8,215
   * - `Four RTL mends <mends.rst>`_: the grade laid out again with inputs buffered at their pins and keepouts above them
     - 92ed2f9
     - GDS, sign-off of the grade with --record, SIGNOFF PASS; own checks and one-instance top passed
     - 0 (+21.7)
     - 0
     - +5.8
     - 895 gcells
     - 0
     - 50,750
     - 8,064
   * - `LINES write <lines_write.rst>`_: every level laid out again from the new scheduler
     - bb2395c
     - final timing of the flow; release 3.0 and the 1.1 ECO stopped there
     - -390.0 (3.0, flow), -2.2 (1.1, flow); +8.2 to +32.8 elsewhere
     - not read
     - +5.0 to +5.6 (flow, FF)
     - not counted
     - 0
     - 49,372 (1.0)
     - 7,992 (1.0)
   * - `LINES write <lines_write.rst>`_: ECO loads split onto a buffer, release 3.0 at high synthesis effort
     - 282d5b4
     - final timing of the flow, every level met
     - 0 (+22.0 for 1.1, +26.0 for 3.0, flow)
     - 0
     - +5.3 (flow, FF)
     - not counted
     - 0
     - 49,400 (1.1)
     - 7,995 (1.1)
   * - `LINES write <lines_write.rst>`_: release 3.0 on release 1.0's new pin order
     - 3ad34fe
     - final timing of the flow, failed
     - -4.8 (3.0, flow)
     - not read
     - +5.1 (flow, FF)
     - not counted
     - 0
     - not read
     - not read
   * - `LINES write <lines_write.rst>`_: release 3.0 with a 20 ps setup margin, release 3.1 on it
     - 8bdb80f
     - final timing of the flow, met; views committed
     - 0 (+41.8 for 3.0, +35.3 for 3.1, flow)
     - 0
     - +5.2 (flow, FF)
     - not counted
     - 0
     - not read
     - not read
   * - `LINES write <lines_write.rst>`_: clean sign-off run from an empty build
     - 593f798
     - all six layouts equal to their pinned hashes, own checks of releases 1.0, 2.0, 2.1 and 3.0 passed; stopped at release 3.0's one-instance top (``isp_data_in`` 13.9 ps beyond the boundary terms, limit 10)
     - not run
     - not run
     - not run
     - not counted
     - 0
     - not read
     - not read
   * - `LINES write <lines_write.rst>`_: release sign-off of the six levels
     - 25cd0cb, 2b10782
     - GDS, whole sign-off runs with --record; SIGNOFF PASS at 1.0, 2.0, 2.1, 3.0 and 3.1, FAIL on equiv alone at 1.1 (tool row); own checks passed but the enables proof's planted enable fault
     - 0 (+27.8 to +46.8)
     - 0
     - +1.1 to +5.9
     - 268 to 4,344 gcells
     - 0
     - 49,372 to 52,743
     - 7,992 to 8,246
   * - `Open checks <open_checks.rst>`_: the six levels rebuilt from an empty build on a new machine, release 1.0 and 1.1 sign-off again
     - b9ff301
     - all six layouts equal to their pinned hashes; SIGNOFF PASS at 1.0, SIGNOFF OPEN at 1.1 (equiv, tool row); the enables proof's planted enable fault still without an answer
     - 0 (+42.0 for 1.0, +38.7 for 1.1)
     - 0
     - +5.1 and +4.9
     - not counted
     - 0
     - not read
     - 7,992 and 7,995
