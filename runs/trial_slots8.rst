Trial at 8 slots
================

The same flow with ``SLOTS`` at 8, from commit f02373a, which also holds the reset
synchronizer's bypass written as an OR term.

============================  ==============  ==============
Figure                        16 slots        8 slots
============================  ==============  ==============
Synthesized cells             49,802          40,233
Registers                     12,102          10,784
Core (um)                     274.8 x 137.2   265.6 x 132.8
Placed cells                  56,474          43,288
Placed cell area (um2)        8,911           7,298
Utilization after placement   56.7%           56.0%
SLVT share                    5.7%            3.1%
core_clk worst slack (ps)     +61.5           +75.3
============================  ==============  ==============

The worst core_clk path runs from the link 0 tracker's line counter through
the TE window compare into ``u_tracker0.in_window``, 974.6 ps of arrival
against 1,049.9 ps required::

    Startpoint u_tracker0.line[0]  (SDFHx1_ASAP7_75t_L, clocked by core_clk)
    Endpoint   u_tracker0.in_window (SDFHx1_ASAP7_75t_L)
      974.6   data arrival time
     1049.9   data required time
       75.3   slack (MET)

With the clock tree (about 1,500 cells) and the SRAM hold buffers still to
add, the placed count lands near 50,000 at 8 slots. The first routed layout
will check that choice. The placed layout is shown in ``placed_slots8.png``.
Hold, routing, overflow and DRC were not run at this stage.
