Second sign-off run
===================

The whole flow was rebuilt from commit 6bf976e, with the outline fixed at RTL
freeze (RTL as of commit d004855), the hold ECO stage between routing and the
final database, and the two low register address bits allowed as unread
inputs. The whole sign-off run then took 30 minutes::

    PASS  structure    7 of 7 items passed, 88 s
    PASS  slack        42 of 42 items passed, 462 s
    PASS  drc          3 of 3 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1306 s
    PASS  clocks       22 of 22 items passed, 1797 s
    OPEN  mutants      1 of 2 items passed, 1301 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF OPEN cocoara_dsi (not signed off): 28 passed; open: mutants

================================  ======================  ======================
Figure                            First run               Second run
================================  ======================  ======================
Setup slack, SS (ps)              +123.1                  +123.1
Hold slack, FF (ps)               -1.3                    +0.9 shift, +2.0 func
Placed cells                      not recorded            50,031
Cell area (um2)                   7,861.5                 7,861.9
Utilization                       not recorded            57.5%
Clock skew (ps)                   not recorded            30.7
Clock latency, SS (ps)            not recorded            235.5
Port register skew (ps)           not recorded            17.4
Router violations                 0                       0
DRC violations                    0                       0
Power, virus run (mW)             94.72                   94.72
Static drop, virus run            2.08% VDD, 1.92% VSS    2.08% worst rail
================================  ======================  ======================

The only open item is the mutant score, 25 of 30 over all modules against 26,
with 19 of 20 in control logic. The five survivors change nothing that the
ports show or change only the round-robin order, which the specification
leaves free (see ``signoff/pending``).

The hold margin at the fast corner is thin (0.9 ps in the shift mode, from an
input port path), because the flow's repair sees port paths a few picoseconds
better than sign-off does: with both corners loaded, the port delays are taken
against a different reference register. The figures in ``runs/signoff.csv``
were recorded by this run.

The project's IR map at 1.25 times the virus power (``make ir-map``, run on
this layout after commit 70da9a6) reads 1.70% on VDD and 1.97% on VSS (11.9
and 13.8 mV) against the 3% of the requirements, with the SRAMs at their
stated 6 and 2 mW times 1.25. Its picture is ``ir_map.png``. The hot spots lie
at the mouths of the pin channels between the bank pairs. At sign-off's own
instance powers the same script reads 2.07% and 1.91%, beside sign-off's 2.08%
and 1.92%.
