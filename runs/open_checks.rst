Release 1.1's equiv and the enables proof's planted enable fault
================================================================

After the ``LINES`` write change (`lines_write.rst <lines_write.rst>`_), two
checks that had passed no longer did: sign-off's ``equiv`` at release 1.1,
which leaves five CRC registers undecided, and the planted enable fault of
``make compact-lp-enables-proof``, which ends without an answer. This record
gives the runs made to restore them and why neither was restored. No flow
script, setting, layout, limit, check or test changed.

The build
---------

On a new machine, ``make -j2 all`` from an empty ``build/`` at commit b9ff301,
whose sources are those of the release commit 2d0d3e5, synthesized and laid
out all six levels in 20 minutes (the layout stages alone, by the sums of
each level's ``logs/*.time``: 229 s for release 1.0, 60 s for the 1.1 ECO,
315 s for the grade, 309 s for release 2.1, 347 s for release 3.0 and 319 s
for release 3.1), and ``scripts/released_check.sh`` found all
20 listed files of releases 1.0 to 3.0 equal to their pinned hashes. Every
run below reads that build.

Release 1.1's equiv
-------------------

Sign-off's ``equiv`` check, run again on that build by ``signoff run
signoff/cocoara_dsi_te_edge.toml --only equiv``, gave the same answer as in
the release sign-off:

::

    OPEN  equiv        5 of 6 items passed, 395 s
            error registers: 5 of 11108 registers' next states are undecided:
            u_packetizer0.u_builder.u_checksum.crc[10], u_packetizer0.u_builder.u_checksum.crc[5],
            u_packetizer0.u_builder.u_checksum.crc[7], u_packetizer0.u_builder.u_checksum.crc[8],
            u_packetizer1.u_builder.u_checksum.crc[8]

The check compares the ECO's final netlist with the patched RTL synthesized
anew (``build/te_edge/synth/cocoara_dsi.v``). The ECO keeps release 1.0's
gates for the CRC, and synthesis builds the same, unchanged CRC logic with
other gates once the rest of the netlist has changed. Counted from the
netlists' text, the next-state cone of ``u_packetizer0``'s ``crc[5]`` has 129
gates in release 1.0's final netlist and 110 in the resynthesized one, with
other mixes of full adders, XOR gates and AND-OR gates; release 1.0's own
synthesized netlist has a third form, of 118 gates.

Two ways to make the check decide were weighed:

- Synthesizing the patched RTL with the synthesis tool's setting that builds
  each unchanged operator as an earlier run did, with release 1.0's
  synthesis as that run (tried in a scratch clone, not committed). The tool
  built 253 of 273 operators as release 1.0's run had, but mapped the CRC
  cones anew all the same (110 gates for ``crc[5]``). The ECO that followed
  missed setup by 18.7 ps on ``u_tracker0.line_timer[15]`` in the flow's
  final timing, and ``equiv`` left six registers undecided. Not taken.
- Copying the CRC cones of the new netlist into the ECO. Each cone holds 110
  to 127 gates, so five of them would make the ECO several times its present
  52 added cells (goal 60) for no change of function. Not done.

The item therefore stays in ``signoff/pending`` with its ``tool:`` reason,
and the documents state it as a miss. What proves release 1.1's netlist is
``make te-edge-equivalence``, which proves the final netlist equal to the
patched RTL (run again on this build: EQUIVALENT, 44 s), and sign-off's
``rtl`` check, which passes on it (see `Sign-off on this build`_).

The enables proof's planted enable fault
----------------------------------------

The planted fault (``tests/cases/gating_enable_fault.patch``) drops ``emit``
from the byte realigner's ``start_enable``. Each run below takes release
3.1's patched sources with the fault, rewrites both RTLs with
``scripts/gates_as_enables.py`` and runs the proof as the make rule does,
by hand, in a folder of its own:

==========================================  ==============  ======  ============================================
Run                                         Verdict         Time    Checker's diagnosis
==========================================  ==============  ======  ============================================
This build, 4 threads (the check's count)   INCONCLUSIVE    968 s   no relation between the registers found; no
                                                                    run reaches a case in which the designs part
This build, 8 threads                       INCONCLUSIVE    1014 s  the same
This build, resets named (diagnostic)       INCONCLUSIVE    2642 s  the search for a relation ran out of budget
Sources of commit 7d6134d, before the       NOT-EQUIVALENT  857 s   ``ppi1_data[12]`` differs in frame 3818
``LINES`` change, 4 threads
This build, the register file's ``LINES``   NOT-EQUIVALENT  251 s   the first line bank's ``ce_in`` differs in
write strobe tied to 0 in both designs                              frame 2234
(diagnostic)
==========================================  ==============  ======  ============================================

In the runs that end INCONCLUSIVE the checker names the faulted register
(``u_packetizer0.u_realigner.start[0]``) as the suspect and lists the start
registers among the points that differ, but finds no run in which a port or
an SRAM pin shows the difference, with 5,311 of the reference's registers
left unknown. Before the change it found such a run of 3,818 frames. The last
row is a copy in which ``assign lines_write = lines_strobe;`` of
``csr_regs.v`` reads ``2'b00`` in both release 3.0's and the faulty release
3.1's sources: the fault then ends not equivalent in 251 s. So the cause is
the ``LINES`` write path: while a ``LINES`` write can reach the scheduler,
which holds off every loaded row of its link until the row is placed again,
the checker's search no longer reaches a run that sends a row through the
realigner. How the search drives the register port is not documented, so the
mechanism inside the checker is not known beyond that.

Neither diagnostic is a way to restore the check. Tying the strobe off,
naming the resets or holding more inputs changes what the proof of the real
designs claims, so the check stays as it is. The proof of release 3.1's RTL
against release 3.0's passes (EQUIVALENT in 33 s, run again on this build
by hand as above), its planted reset fault ends not equivalent (NOT-EQUIVALENT
at ``csr_rdata[0]`` in frame 222, 259 s), and its planted enable fault ends
INCONCLUSIVE, so ``make compact-lp-enables-proof`` fails and stays in as a
listed miss: nothing shows that the proof would catch a gate enable without
its load term.

Sign-off on this build
----------------------

The whole sign-off runs of releases 1.0 and 1.1 ran again on this build, one
at a time, with a CI run (``make ci`` on a clean clone of commit b9ff301: 26
passed, 0 failed, 51.0 minutes) beside them. Neither was run with
``--record``, so the ``record`` check held their figures to
``runs/signoff.csv``:

::

    SIGNOFF PASS cocoara_dsi: 30 passed; not applicable: frozen, antenna, levels, faults
    (2123 s; setup +42.0 ps, hold +5.1 ps, power 95.171 mW)

    OPEN  equiv        5 of 6 items passed, 910 s
    PASS  rtl          7 of 7 items passed, 1314 s
            note: not a full proof: 31 of 35070 compare points rest on 20000 random cycles
            (u_packetizer0.u_builder.u_checksum.crc[0], u_packetizer0.u_builder.u_checksum.crc[10],
            u_packetizer0.u_builder.u_checksum.crc[12] and 28 more)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN cocoara_dsi_te_edge (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
    (1629 s; setup +38.7 ps, hold +4.9 ps, power 95.173 mW)

Release 1.1's run ends SIGNOFF OPEN, with exit status 0, since its one failed
check is on the pending list. Its ``rtl`` check rests 31 of its 32 CRC
registers on random cycles, and release 1.0's rests 33 compare points on
them (``u_packetizer0.u_builder.u_checksum.crc[0]``, ``crc[10]``, ``crc[11]``
and 30 more), so at both levels the CRC is proved against the RTL only by
the project's own equivalence checks (``make equivalence-final`` at release
1.0, not run again on this build, and ``make te-edge-equivalence`` at release
1.1). The runs of the other four levels were not made on
this build.

The own checks read again on this build: ``make te-edge-equivalence``
(EQUIVALENT, 44 s) and ``make compact-lp-power-recovery`` (release 3.1's
sustained standard-cell power 5.583 mW against release 3.0's 8.515 mW, 65.6%;
idle 6.042 and 2.968 mW), whose power runs also gave the reports of ``make
compact-lp-power-reports`` that the plan's power tables quote. The README's
picture is byte for byte the one that ``make unit-picture`` draws from this
build's release 1.0 layout.
