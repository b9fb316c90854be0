Low-power compact derivative
============================

Release 3.1 (``cocoara_dsi_compact_lp``) is release 3.0 with 47 more clock
gates, laid out afresh in release 3.0's outline with its pins, bumps,
floorplan, grid and spare plan (`doc/plan.rst <../doc/plan.rst>`_, section
"Release 3.1"). The gates come from ``derivatives/compact_lp/gating.patch``
on release 2.1's sources. This record gives the power before and after, the
gate groups, the attempts and the final layout beside release 3.0's. Figures
of both releases come from one build of commit da00e1c unless a line names
another run.

Power
-----

Sign-off's power check ran on the sustained workload in a run of its own for
each layout (``make compact-power-sustained compact-lp-power-sustained``),
with activity from a simulation of the final netlist. The power script
(``tests/power/run.sh``, activity of the RTL run propagated through the
logic) ran beside it, and on the idle stimulus ``tests/power/idle_top.sv``.
``make compact-lp-power-recovery`` runs all of them and holds release 3.1's
sustained figure to 85% of release 3.0's:

::

   recovery: sign-off, gate-level activity: standard cells 8.279 -> 5.507 mW (66.5%), macros 82.31 -> 82.32 mW
   recovery: power script, RTL activity: standard cells 8.887 -> 6.119 mW (68.9%), macros 28.07 -> 28.07 mW
   recovery: note: on the later layout the power script differs from sign-off by +11.1%
   FIGURE sustained_cell_power_ratio 0.6651
   pass: the sustained standard-cell power is 66.5% of the earlier layout's, at most 85%
   compact_lp: release 3.0 against itself, which must fail
   FAIL: the sustained standard-cell power is 100.0% of the earlier layout's, over 85%

=============================  ===========  ===========  ==========
Standard cells (mW), TT        Release 3.0  Release 3.1  Ratio
=============================  ===========  ===========  ==========
Sustained, sign-off            8.279        5.507        66.5%
Sustained, power script        8.887        6.119        68.9%
Virus, sign-off                12.762       10.387       81.4%
Virus, power script            13.845       11.519       83.2%
Idle, power script             5.837        2.933        50.2%
=============================  ===========  ===========  ==========

The power script reads 11.1% above sign-off on release 3.1 (7.3% on release
3.0). The gap is the logic that no register name annotates: 2.196 against
1.711 mW on release 3.1 and 2.141 against 1.681 mW on release 3.0. The
script propagates the registers' activity through that logic by
probability, which counts more transitions than the netlist simulation
sees, and the gap of about 0.47 mW stays while the flops and the tree fall,
so its share grows. Flops, gates and tree buffers agree within 5%.

By group, sustained run, sign-off's instance power
(``scripts/power_breakdown.py``):

===================  ===================  ===================
Group (mW)           Release 3.0          Release 3.1
===================  ===================  ===================
Flops                4.121 (10,985)       1.954 (10,985)
Clock gates          0.035 (91)           0.055 (138)
Clock tree buffers   2.441 (915)          1.787 (1,194)
Other logic          1.681 (37,690)       1.711 (37,658)
Standard cells       8.279                5.507
SRAMs, Liberty       28.310               28.322
===================  ===================  ===================

By unit, with logic counted with the register or macro pin that its cone
feeds:

=======================  ===========  ===========
Unit (mW)                Release 3.0  Release 3.1
=======================  ===========  ===========
Link 0 packetizer        1.888        1.268
Link 1 packetizer        1.801        1.297
Line fill                1.299        0.741
Output ports             0.712        0.706
Write scheduler          0.691        0.539
Line banks (wrappers)    0.792        0.406
Trackers                 0.282        0.261
Register file            0.419        0.142
Rectangle queue          0.246        0.039
Register bridge          0.071        0.029
=======================  ===========  ===========

The idle block falls by half, since in release 3.0 the ungated registers
drew their clock power whether or not anything moved (flops 3.382 to
1.133 mW, tree 2.296 to 1.608 mW, by the power script).

Gate groups
-----------

The register activity report of the final netlist and the patched RTL's
sustained run (``make compact-lp-power-reports``, file
``build/compact_lp/reports/release_3.1.registers.tsv``) names the registers
behind each gate and the enable's share of time, which the commit that added
the patch lists gate by gate. ``scripts/gate_savings.py`` sums sign-off's
instance power of each new gate's flops in both layouts, and charges the
gate and the buffers of its subtree against them (``gates.tsv`` in the same
folder). The trunk above the gates is left out. Power in uW:

=========================================  =====  =====  ===========  ======  =====  =========  ======
Group                                      Gates  Flops  Duty         Before  After  Gates and  Saved
                                                                                     subtrees
=========================================  =====  =====  ===========  ======  =====  =========  ======
Packetizers: builder, assembler, checksum  12     722    0.1% to 34%  805.8   59.7   29.1       717.0
Packetizers: realigner and reader          6      108    10.5%-11%    120.3   18.5   11.2       90.6
Packetizers: sent report                   2      16     0.14%        17.3    0.1    0.7        16.5
Line fill                                  8      396    0.1%, 14%    440.1   12.6   12.5       415.0
Line banks, read outputs                   2      256    10.4%        276.6   42.2   15.3       219.1
Register file and bridge                   9      203    0.02%-0.14%  228.1   0.7    3.4        224.0
Write scheduler: loader and guard          3      172    0.1%         194.3   0.7    1.5        192.1
Rectangle queue                            3      143    0.1%         161.6   0.5    1.3        159.8
Trackers                                   2      50     0.15%        54.5    0.2    0.8        53.5
Total                                      47     2,066               2298.6  135.2  75.7       2087.6
=========================================  =====  =====  ===========  ======  =====  =========  ======

A flop behind a closed gate draws about 4 nW in the sustained run, less than
the plan's 0.09 uW, so the groups saved 2.09 mW against the plan's estimate
of about 1.9 mW. The gates with the highest duty save least per flop: the
builder's row registers (34%), the checksum state (21%), the line fill's
word counters (14%) and the realigner and reader counters (11%).

Attempts
--------

Each attempt ran the whole flow on the patched sources with release 3.0's
settings and was judged at detailed placement before its routed figures were
read. Setup is the flow's own one-corner figure at SS after routing.

========  ====================================  ==============  ============  ============================================
Attempt   Change                                Placement WNS   Routed setup  Outcome
========  ====================================  ==============  ============  ============================================
Trial     the packetizers' 20 gates alone       met             +26.9 ps      7.225 mW sustained (87.3%), not kept
1         all 51 gates of both patches          -329.9 ps, 241  -388.9 ps     the four gates on ``found`` take the
                                                ends                          round-robin cone's slack
2         47 gates, ``found`` left on the       +119.0 ps       +15.4 ps      5.491 mW (66.3%); sign-off passed its 30
          trunk                                                               checks but ``record``; the top failed on
                                                                              ``isp_data[3]`` by 13.4 ps
3         input buffers kept at the tree stage  not read        +34.3 ps      ``isp_data[3]`` still driven from 80 um in
                                                                              (14.5 ps): its first buffer came with
                                                                              placement repair
3b        inputs buffered before the first      not read        +67.2 ps      inputs pass; ``ppi0_data`` 10.8 ps off with
          repair                                                              a BUFx12 ``ppi_clk`` root
4         and a BUFx4f root on every clock      not read        +46.8 ps      ``isp_data[3]`` 13.6 ps off: global
                                                                              placement had put a buffer on it, which port
                                                                              buffering passes over
5         and each input's first buffer moved   not read        +29.8 ps      the top within 5.9 ps; signed off (below)
          to its pin
========  ====================================  ==============  ============  ============================================

The trial showed that the packetizers alone reach 87%, short of the target,
so both patches were needed. In attempt 1, detailed placement missed setup
by 329.9 ps over 241 ends, most of them in the write scheduler (the slots'
``addr`` and ``buffered`` counters, ``issue_fields0`` and ``issue_fields1``)
and the trackers' window registers, and the routed layout by 388.9 ps. The
picked-row and round-robin gates take their enable from ``found``, whose
cone is release 3.0's worst path, and with those four gates left on the
trunk (attempt 2) placement met with +119.0 ps. Attempts 3 to 5 keep the
gates and fix the views: the one-instance top compares the block's timing
model with its netlist at nine port paths, and the model, written with a
sharp edge at every pin, drifted from the netlist wherever a port's first
load stood far from the pin or a clock pin saw a large root buffer.

Final layout
------------

Figures are sign-off's where the check is named (sign-off run of commit
da00e1c with ``--record``, on this build), and the flow's, the reports' or the
own checks' otherwise:

===========================================  ====================  ====================
Figure                                       Release 3.0           Release 3.1
===========================================  ====================  ====================
Die area (sign-off ``goals``)                30,608 um2            30,608 um2
Placed cells (sign-off ``placement``)        49,681, 480 spares    49,975 placed, 480 spares
Standard-cell area                           7,918 um2             7,983 um2
Setup, func SS (sign-off ``slack``)          +77.1 ps              +48.3 ps
Hold, FF (sign-off ``slack``)                +4.8 ps               +0.8 ps (shift)
Power of the virus run, TT                   95.17 mW              92.81 mW
Standard cells of the virus run              12.77 mW              10.39 mW
Drop at virus power (sign-off ``ir``)        1.29% VDD, 2.00% VSS  1.30% VDD, 1.91% VSS
Drop at 1.25 times (``make *-ir-map``)       1.21% VDD, 1.49% VSS  1.23% VDD, 1.76% VSS
Virus against sustained, power script        1.558 x               1.882 x
Gcells over the router's adjusted capacity   2,221                 1,839
Routed wire length                           673,920 um            697,460 um
Clock gates                                  91                    138
Clock-tree buffers                           915                   1,194
Hold buffers: scan, port, register           137, 287, 29          227, 368, 112
Links from one gated branch to another       609                   825
===========================================  ====================  ====================

The worst setup path at SS runs from a scheduler slot's ``link``
(``slot[8]``) into ``issue_fields0[46]``, with +48.3 ps, the same path as
release 3.0's worst (+77.1 ps into ``issue_fields0[14]``), which the gates
leave ungated. The worst hold is a shift-mode
input path at FF, from ``scan_in[1]`` into the first flop of a new gated
branch (``u_line_fill.lane[0].order[2][4]``), with +0.8 ps, where release
3.0's worst was +4.8 ps on a scan link. The hold buffers rose from 453 to
707: the inputs now drive a buffer beside their pins, which leaves less wire
on the port paths to hold them (287 to 368 buffers), and the new gated
branches add 90 on scan links and 83 between registers. Their power is part
of the other logic in the breakdown above. The clock-tree buffers rose from
915 to 1,194, of which 193 drive the new gates' subtrees, and the tree's
power still fell from 2.441 to 1.787 mW.

The gates over the placed layout are in ``compact_lp_gates.png``: each new
gate (red) stands inside the cluster of its flops (orange).

.. image:: compact_lp_gates.png

Own checks
----------

On the final layout of this build (``make compact-lp-own-checks``,
``make compact-lp-top``, ``make compact-lp-trace-compare``):

=================================  ==========================================
Check                              Result
=================================  ==========================================
Scan shift                         8 of 8 chains, 10,945 flops, 30 spares off
Four-state reset                   25 passed
TE pin to decision                 5 core cycles, both edges, both links
SLVT share                         16.1% (8,067 cells)
Floorplan and spares               passed, with its four planted faults
Equivalence, final netlist         proved
Virus against sustained            1.882 x
IR map at 1.25 x virus             1.23% VDD, 1.76% VSS
One-instance top                   within 5.9 ps at SS, 2.1 ps at FF
Trace comparison with release 3.0  12 runs, 4,561 signals each, 0 differ;
                                   the planted fault differs in 1 of 1 runs
Gates as enables, release 3.0 RTL  proved (17 s); both planted faults not
                                   equivalent (run of 1d57fb9, after the
                                   others)
=================================  ==========================================

SRAM power
----------

No SRAM clock gate is built (`doc/plan.rst <../doc/plan.rst>`_, row L1 of
`doc/design_review.rst <../doc/design_review.rst>`_), so the SRAMs draw what
they drew in release 3.0, reported apart. By their Liberty, which charges
every clock edge, they draw 28.33 mW in the sustained run and the same at the
virus. By the specification's energy per access and the access rates of the
RTL runs (``make compact-lp-power-reports``, ``release_3.1.*.sram.tsv``) they
draw 2.49 mW in the sustained run (each line bank 5.19% of cycles, the
queues idle) and 3.53 mW at the virus. A gate on each macro would have taken
most of the Liberty figure away in the sustained run (the banks are idle in
95% of its cycles), but that is the model's charge for edges that a real
macro gates inside, not power that the block recovers.

Sign-off
--------

``signoff run signoff/cocoara_dsi_compact_lp.toml --record`` on this build
of commit da00e1c, in 17.7 minutes (excerpt)::

   PASS  frozen       3 of 3 items passed, 296 s
   PASS  slack        42 of 42 items passed, 283 s
   PASS  power        5 of 5 items passed, 671 s
   PASS  ir           2 of 2 items passed, 844 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=30608 ... power_mw=92.812 ... setup_slack_ns=0.048253
     hold_slack_ns=0.000789 ... stdcell_power_mw=10.387
   SIGNOFF PASS cocoara_dsi_compact_lp: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` holds outline, pins and pin order to release 3.0's final DEF,
``rebuilt`` holds the bump list and centres to release 3.0's and the views
to ``views/compact_lp``, and ``goals`` holds the virus power (92.81 mW, at
most 95.17) and its standard-cell part (10.39 mW, at most 12.77). The
mutants caught 28 of 30 over all modules and 20 of 20 in control logic.
Two of the proved-equivalent mutants are in the new gated blocks: ``req``
stuck at 1 in the register file's access block (control mutant 91) and
``take_desc`` stuck at 1 in the scheduler's loader (control mutant 98). Each
forces the load condition inside a gated block, whose gate already opens
only on that condition, so they change neither a value nor, here, the power,
and the checker proved them equal to the design. The two survivors over all
modules (0, a bit of a slot's window sum, and 23, a lane byte of the link 0
FIFO) lie in code that the patch does not touch. Branch coverage is 94.2%
(release 3.0: 98.1%, bar 90%). Most of the 37 branches not taken are the hold
arms of load conditions inside the new gated blocks (``else if (emit)``,
``if (put)`` and the like): the gate opens only when the condition holds or
the reset is on, so the arm is taken only in scan shift, which no run
drives. The patch keeps the conditions so that every register holds its
value in any cycle that its gate opens.

Clean sign-off of the six levels
--------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit 11cc011 on a fresh
checkout, with its build folder inside the checkout and nothing else running,
ended in 118 minutes (wall clock) with SIGNOFF PASS at every level and
make's exit 0. It rebuilt release 3.1's synthesized netlist, final DEF and
final netlist byte for byte equal to the build of da00e1c that the sections
above measured, and its GDS equal record for record apart from the time
stamps in its library and structure headers; held releases 1.0 to 3.0 to
their 20 pinned hashes (``released: every file equals its pinned hash``,
and the planted DEF change failed); and passed the own checks of all six
final layouts, the one-instance tops of releases 2.1, 3.0 and 3.1, the
power recovery and the trace comparison. ``--record`` rewrote
``runs/signoff.csv`` for all six levels and left it unchanged: every
recorded figure equalled the rows already there, from the runs of 4b5e783
and da00e1c. Excerpt of the log::

   released: checking 20 files against signoff/released.sha256
   released: every file equals its pinned hash
   released: the changed DEF failed, as it must
   recovery: sign-off, gate-level activity: standard cells 8.279 -> 5.507 mW (66.5%), macros 82.31 -> 82.32 mW
   recovery: power script, RTL activity: standard cells 8.887 -> 6.119 mW (68.9%), macros 28.07 -> 28.07 mW
   pass: the sustained standard-cell power is 66.5% of the earlier layout's, at most 85%
   FAIL: the sustained standard-cell power is 100.0% of the earlier layout's, over 85%
   idle      standard cells    2.933 mW, macros  28.052 mW, 14752 of 217467 pins annotated
   FIGURE virus_power_ratio 1.882
   FIGURE ir_drop_pct_VDD 1.23
   FIGURE ir_drop_pct_VSS 1.76
   SLVT share 16.1% against a limit of 25%: pass
   compact_lp own checks: every check passed
   te_edge        same  4561 signals compared, 0 differ, runs 14 s, comparison 24 s in 224 MB
   SIGNOFF PASS cocoara_dsi: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cocoara_dsi_te_edge: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cocoara_dsi_1ghz: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cocoara_dsi_1ghz_update_done: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cocoara_dsi_compact: 30 passed; not applicable: antenna, levels, faults, record
   PASS  slack        42 of 42 items passed, 173 s
   PASS  power        5 of 5 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 505 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoara_dsi_compact_lp: 30 passed; not applicable: antenna, levels, faults, record

The last six lines are release 3.1's run (10.6 minutes by its own clock).
The gates-as-enables proof joined ``make signoff`` after this run, in commit
1d57fb9, and ran alone (``make compact-lp-enables-proof``, about seven
minutes with both faults).

Not run
-------

- The equivalence checker could not prove the patched RTL equal to release
  3.0's with the clock gates read as enables in one step: it reads an RTL
  reference only as the golden side, and the final netlist against release
  3.0's RTL with gates as enables ended with no answer (exit 2) after 13.5
  minutes (``tools/equiv.tcl`` with the checker's setting that reads clock
  gates as enables added by hand). ``make compact-lp-enables-proof`` (commit 1d57fb9, after the clean
  run) closes that step another way: ``scripts/gates_as_enables.py``
  rewrites each of the 54 gate instances in release 3.1's text (25 in
  release 3.0's) as a load enable on its register blocks (63 and 26 blocks),
  the rewritten release 3.1 is synthesized without gates, and that netlist
  is proved equal to the rewritten release 3.0 RTL in 17 s; the enable
  without its reset term and an enable without its ``emit`` term
  (``tests/cases/gating_enable_fault.patch``) both end not equivalent, and
  the rewrite refuses a gated clock that clocks a submodule. The rewrite is
  a text rule that no tool proves; the trace comparison stands beside it.
- No SRAM clock gate was built, and no ECO on the routed database was needed.
- Attempts 3 to 4 were not judged at placement, since they changed only the
  ports and the clock roots of attempt 2, whose placement met.
