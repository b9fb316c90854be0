Rows of a loaded rectangle after a LINES write
==============================================

A scheduler slot reduced its rectangle's first row modulo the ``LINES`` in
force at its load (``frame_row``), and from then on only stepped that place
and wrapped it at the current ``LINES``. A ``LINES`` write while the slot was
loaded left its place as it was:

- A place at or above the new ``LINES`` never came below it, so the upper
  test of the scan window failed for ever and the link hung (case A below).
- A place reduced with another ``LINES`` stood for another row, so a row
  could be issued while the panel scanned it (case B below).

The mend is in commit fe516a6. The register file gives a strobe for each
link's ``LINES`` write. A loaded slot of that link marks its place stale and
offers no row. While the loader is idle, the scheduler takes the lowest stale
slot, reduces its next row modulo the ``LINES`` now in force with the
loader's 11-step reducer, and writes the place and ``ahead_term`` as at a
load, which takes 14 core cycles a slot. A place whose reduction saw a
``LINES`` write of its link at or after it took ``LINES`` stays stale and is
formed again. The compare and the pick gain only the stale bit, so they
still close in one cycle.

Tests
-----

The bench carries two new checks inside te_faults, after its own checks and
from a core reset, because sign-off holds a bench to twelve runs. Each also
runs alone by name (``tests/run_bench.sh lines_write_hang``).

- ``lines_write_hang``: a 229-line panel, ``LINES`` written to 1812 at the
  start of a line, a one-row rectangle pushed at row 1000, and ``LINES``
  written back to 229 once ``STATUS`` shows the slot, all inside that line.
  Link 0 does it at line 84, where the row waits ten lines for the scan, and
  link 1 at line 100, where it is safe at once. The row must leave within
  the bench's allowance of the first time it is buffered and safe, the slots
  must free and, where the release has them, both update-done bits set.
- ``lines_write_scan``: a 1812-line panel with TE on line 950, ``LINES``
  written to 229 at estimate line 996, the rectangle pushed, and ``LINES``
  written back to 1812 within the line. The row must wait until the panel
  has passed row 1000, with no pixel packet under the scan.

The bench's own line estimate now steps through each ``LINES`` write as the
tracker does, and the composer model can hold one link's rows.

==============================  ====================================================================
Sources                         Result
==============================  ====================================================================
7d6134d, before the mend        lines_write_hang fails: "link 0 row 1000 (line 84 of 229) buffered
                                and safe since 191896.0 ns, not sent", and both slots still in use
                                after two frames. lines_write_scan fails: "row 1000 written while
                                the panel scanned it", on both links.
7d6134d with release 2.1's      lines_write_hang also fails on "UPDATE_DONE0 and UPDATE_DONE1 after
patch                           row 1000 was sent ... read 0x00000000"
fe516a6 and later, releases     every bench run passes, both checks alone and inside te_faults;
1.0, 1.1 and 2.1                te_faults grows from 326,259 to 654,424 core cycles
==============================  ====================================================================

Layouts
-------

Every level was laid out again from the new sources. The netlist grew by
little: release 1.0's synthesis gave 43,072 cells of 18,660 um2 (43,323 and
18,654 um2 before), and release 1.0's frozen outline starts at 54.00%.
Three layouts needed a change of flow or settings first.

========================  ===============================  ===========================================
Level and run             Flow timing at SS (routed)       Cause and change
========================  ===============================  ===========================================
Release 3.0, first        -390.0 ps, tracker 1's TE_LINE   Synthesis at the default effort built the
                          into ``in_window``               window compare as a ripple chain of ten
                                                           full adders (estimate -90 ps). Release 3.0
                                                           now synthesizes at high effort, as the
                                                           grade does (commit 282d5b4).
Release 1.1 (ECO), first  -2.2 ps, ``access_word`` into    The ECO put 35 locked loads on one patch
                          tracker 1's ``line_timer[15]``   net, and the repair inserts no buffer in
                                                           front of locked cells. The ECO setup stage
                                                           now moves the slack-rich loads of such a net
                                                           onto a buffer: 34 of 35 moved, +22.0 ps
                                                           (commit bb9fefd).
Release 3.0, second       -4.8 ps, tracker 0's hi_limit    Release 1.0's new pins changed the order
                          into ``issue_fields1[38]``       that release 3.0 keeps. Global routing left
                                                           -116.6 ps, its repair met the period with
                                                           no margin, and detailed routing took 5 ps.
                                                           The repairs now aim 20 ps past the period
                                                           (commit 8bdb80f), and the layout read
                                                           +41.8 ps.
========================  ===============================  ===========================================

Release 1.0's pins are placed by the flow from the netlist, so their
positions and their order on each edge moved. The other levels take their
pins from committed abstracts: releases 2.0 and 2.1 copy release 1.0's from
``views/cocoara_dsi.lef``, release 3.0 keeps its order from the same file, and
release 3.1 copies release 3.0's from ``views/compact/cocoara_dsi.lef``. Each
level was therefore laid out again once the abstract it reads was written
from the new layout and committed (commits 3ad34fe, af1982c and 593f798), and
every pin of releases 1.1, 2.0 and 2.1 now stands where release 1.0 has it.
At the flow's own timing at SS the final layouts read +25.7 ps (1.0),
+22.0 ps (1.1), +12.6 ps (2.0), +18.1 ps (2.1), +41.8 ps (3.0) and +35.3 ps
(3.1).

Sign-off
--------

A ``make -j3 signoff SIGNOFF_FLAGS=--record`` ran in a clone that started
from an empty ``build/`` at commit 593f798. It synthesized and laid out all
six levels, and its builds of releases 1.0 to 3.0 equalled the hashes that
``signoff/released.sha256`` had taken from the main build of the same
inputs, so the layouts rebuild byte for byte. It ran the own checks of
releases 1.0, 2.0, 2.1 and 3.0 (all passed) and stopped at release 3.0's
one-instance top:

::

    MISS isp_data_in setup at ss: 13.9 ps left over beyond the boundary
    MISS isp_data_in hold at ss: -11.7 ps left over beyond the boundary
    compare: FAIL in 2 of 36 rows

Releases 2.0, 2.1 and 3.1 had met the same symptom before and buffer their
inputs at their pins, so release 3.0 now does too (commit 25cd0cb). On the
main build release 3.0 was laid out again (flow +33.0 ps at SS), its top
passed with every row within 10 ps, and release 3.1, laid out again on the
unchanged abstract, gave the same views as before (commit 2b10782).

The clone, at commit 25cd0cb, then ran the own checks of releases 1.0 to 2.1
and the sign-off runs of releases 1.0 and 1.1. Release 1.1's run failed, and
make's chain of sign-off runs stops at a failed one, so the runs of releases
2.0 and 2.1 were started by their make rules' commands. The first attempt at
them, beside the runs of releases 3.0 and 3.1 and a CI run, was killed by the
kernel for want of memory and was run again. Releases 3.0 and 3.1 ran their
sign-off, own checks, tops and release 3.1's power, trace and enables checks
on the main build. The enables proof itself passed and its planted reset
fault was shown not equivalent, but its planted enable fault (the byte
realigner's ``start_enable`` without ``emit``) ended INCONCLUSIVE in both of
two runs: the checker found no run that reaches a case in which the designs
part, with 5,311 registers of the reference left unknown. The same fault
was shown not equivalent on the sources before this change. The check
therefore fails and stays in as a listed miss; its cause was not found.

==================  ========  ===============================  ===============  ==========  =======
Level               Verdict   Checks                           Setup (SS)       Hold (FF)   Placed
==================  ========  ===============================  ===============  ==========  =======
Release 1.0         PASS      29 passed, 5 not applicable      +42.0 ps         +5.1 ps     49,372
Release 1.1 (ECO)   FAIL      29 passed, equiv failed          +38.7 ps         +4.9 ps     49,400
Release 2.0         PASS      30 passed, 4 not applicable      +27.8 ps         +1.1 ps     51,825
Release 2.1         PASS      30 passed, 4 not applicable      +33.2 ps         +5.1 ps     49,762
Release 3.0         PASS      30 passed, 4 not applicable      +46.8 ps         +4.1 ps     50,913
Release 3.1         PASS      30 passed, 4 not applicable      +42.7 ps         +5.9 ps     52,743
==================  ========  ===============================  ===============  ==========  =======

Release 1.1's only failed check is ``equiv``:

::

    ERROR equiv        5 of 6 items passed, 940 s
    registers: 5 of 11108 registers' next states are undecided:
    u_packetizer0.u_builder.u_checksum.crc[10], u_packetizer0.u_builder.u_checksum.crc[5],
    u_packetizer0.u_builder.u_checksum.crc[7], u_packetizer0.u_builder.u_checksum.crc[8],
    u_packetizer1.u_builder.u_checksum.crc[8]

The ECO keeps release 1.0's gates for the CRC, while the netlist that
``equiv`` compares against builds the same function anew, and the check's
remaining problem (``abc.rest.aig``) gave no answer in 10 minutes at 20
times the conflict limit that the check uses. ``make te-edge-equivalence``
proves the final netlist equal to the patched RTL, and sign-off's ``rtl``
check passed on the same netlist, so the item stands in ``signoff/pending``
with a reason that starts with ``tool:``. The ECO added 52 cells, swept 24
and rerouted 172 nets (goals 60, 25 and 250).

Overflow in the last global route (``scripts/congestion_map.py``): 268
gcells in releases 1.0 and 1.1, 992 in the grade, 2,341 in release 2.1,
4,344 in release 3.0 and 2,054 in release 3.1, all with free tracks; the
detailed router left no marker at any level. Release 3.1's sustained
standard-cell power is 5.583 mW against release 3.0's 8.515 mW (65.6%, at
most 85%), and its virus run 92.78 mW (at most 95.17) with 10.36 mW of
standard cells. The one-instance tops of releases 2.0, 2.1, 3.0 and 3.1
passed, every port path within 7.7, 8.3, 6.0 and 6.7 ps of the boundary
terms. Mutant survivors are the known ones: 0, 11 and 23 at releases 1.0,
1.1 and 2.0, and 0 and 23 at releases 2.1, 3.0 and 3.1. CI passed 26 of 26
on a clean clone of commit 2b10782 in 50.6 minutes, with release 3.1's
sign-off beside it.

Not run: a whole sign-off of all six levels in one make invocation at one
commit, and CI beside nothing else. Release 3.1's one-instance top and
power checks ran once more after its sign-off run had been killed for want
of memory and run again.
