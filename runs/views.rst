Hand-off views
==============

The block is handed to the top level as an abstract LEF and a functional
timing model at each corner, with the final netlist, the parasitics and the
resolved constraints beside them. ``make views`` writes all of them from
``build/layout/6_final.odb`` into ``build/views/`` in about 30 seconds of
sessions on 4 threads, and ``make views-commit`` copies the LEF and the two
models into ``views/``. Every figure below comes from the database of the
sign-off run of commit 214df43 (``final_signoff.rst``), whose ``make signoff``
wrote the views. The committed copies in ``views/`` equal them byte for byte,
and sign-off's ``rebuilt`` check passed 4 of 4 items on them.

=================================  ===================================================  =========
File in ``build/views/``           Content                                              Committed
=================================  ===================================================  =========
``cocoara_dsi.lef``                abstract: outline, pins, obstructions                yes
``cocoara_dsi_ss.lib``             functional model at SS (0.63 V, 100 C)               yes
``cocoara_dsi_ff.lib``             functional model at FF (0.77 V, 0 C)                 yes
``cocoara_dsi.v``                  final netlist with the scan chains                   no
``cocoara_dsi.gds``                final GDS                                            no
``cocoara_dsi_CORNER.spef``        parasitics, extracted in each corner's session       no
``cocoara_dsi_MODE_CORNER.sdc``    func and shift constraints, resolved by write_sdc    no
=================================  ===================================================  =========

The LEF has the outline, 970 signal pins on M4 and M5, VDD and VSS pins on M8
and M9, and obstructions on M1 to M7 that keep 2 um of detail along the edge.
CORNER is ``ss`` or ``ff``, and MODE is ``func`` or ``shift``.

Each model is written in a session of its own that loads only that corner's
libraries and SPEF. It reads ``constraints/func.sdc`` without its
``set_driving_cell`` line (``build/views/func_model.sdc``). Otherwise the
driver would be counted into every arc. The SDCs are written per corner,
because the reference register of each port budget is chosen at the corners
that are loaded, and sign-off loads one at a time.

Runs and checks
---------------

The writer's abstract has VDD and VSS pins on M9 alone, since the grid makes
its pins there, and it puts M8 and M9 into the obstructions.
``flow/views_lef.tcl`` therefore adds the M8 straps of the special wires to
each supply pin and drops the obstructions above M7. On the final database
it printed::

    views: added 16 M8 straps to pin VDD from the special wires
    views: added 17 M8 straps to pin VSS from the special wires
    views: dropped the M8 obstruction
    views: dropped the M9 obstruction
    views: north M5      135 signal pins
    views: east M4       372 signal pins
    views: west M4       309 signal pins
    views: south M5      154 signal pins

The script then checks the LEF against the database: the size, every signal
pin's shape and layer, supply pins on M8 and M9, and no obstruction above M7.
It passed. It was seen to fail on the writer's own abstract (4 faults) and on
a copy with one pin moved by 0.1 um, on an earlier database. Those two faults
were not rerun on the final one.

``flow/views_check.tcl`` wants the SS model at 0.63 V and 100 C, the same
timing groups in both models (1,934 here), and every FF clock-to-output arc
and minimum period at most 0.85 of the SS one. It passed::

    views: 482 clock-to-output arcs at 4 fF, worst 645.8 ps slow and 369.2 ps fast, fast at most 0.62 of slow
    views: core_clk minimum period 1085.4 ps slow and 622.5 ps fast
    views: ppi_clk  minimum period 960.2 ps slow and 544.7 ps fast
    views: reg_clk  minimum period 757.1 ps slow and 527.5 ps fast

Given the final SS model twice, it failed with 486 faults. An FF model written
once, for comparison, in a session with both corners loaded had the SS
minimum period of every clock, and the check failed on it with those three
faults. That comparison was made on an earlier database and was not
repeated.

The resolved SDCs contain no ``source`` and no path of the machine, which
``make views`` checks with grep. Read back in a session of the views at func
SS and shift FF, they gave the same worst slack as the committed constraints:

===============  ============  ==========
Mode and corner  Setup (ps)    Hold (ps)
===============  ============  ==========
func, SS         +25.55        +15.81
shift, FF        +561.80       +5.95
===============  ============  ==========

These sessions time on the views' own extraction. Sign-off, on its own
parasitics, reads +43.8 ps of setup at func SS and +18.6 ps of hold, and the
flow's final timing reads +25.6 and +15.8 ps (``final_signoff.rst``).

A second ``make views`` on the same database, into ``build/views_again`` and
on 2 threads, gave byte-identical LEF, Liberty, SPEF and SDC files. Sign-off's
``rebuilt`` check was seen to fail on a LEF with one pin moved, and on an SS
model with one ``csr_ack`` value raised by 5%, on the earlier database::

    fail views/cocoara_dsi_ss.lib: 1 entries differ from build/views/cocoara_dsi_ss.lib:
      cocoara_dsi/csr_ack/timing/cell_rise/values (146.58 against 139.6)

Model against the database
--------------------------

``make views-compare`` times each port group on the final database in one
session a corner, with the model's constraints, and reads the worst arc of
each group from the ``.lib``. Clock uncertainty is set to 0 for the
comparison, since the model leaves it to the top's constraints. Inputs are
read at ideal transitions and outputs at the 4 fF load of the constraints.
Setup and hold are the time that an input needs before and after the clock
edge at the clock pin. Clock to output is the arrival at the pin. The model's
clock-to-output arcs carry no OCV derate, while its checks and the database's
timing do, so the compare applies the block's 5% cell derate to them (late
arcs times 1.05, early arcs times 0.95). The difference is the derated model
less the database. Times are in ps.

=================  ======================  =======  ==========  ========  ====  =======  ==========  ========  ====
Ports              Arc                     SS       SS          SS        SS    FF       FF          FF        FF
                                           .lib     derated     database  diff  .lib     derated     database  diff
=================  ======================  =======  ==========  ========  ====  =======  ==========  ========  ====
``cmp_*``          setup                   176.7    176.7       176.7     0.0   62.6     62.6        62.6      0.0
``cmp_*``          hold                    176.0    176.0       176.0     0.0   123.2    123.2       123.2     0.0
``isp_*``          setup                   152.0    152.0       152.0     0.0   55.7     55.7        55.7      0.0
``isp_*``          hold                    210.2    210.2       210.2     0.0   124.3    124.3       124.3     0.0
``csr_*``          setup                   310.6    310.6       310.5     0.0   141.8    141.8       141.8     0.0
``csr_*``          hold                    39.1     39.1        39.1      0.0   38.0     38.0        38.0      0.0
``ppi*_hs_ready``  setup                   631.3    631.3       631.3     0.0   298.6    298.6       298.6     0.0
``ppi*_hs_ready``  hold                    -177.2   -177.2      -177.2    0.0   -62.6    -62.6       -62.6     0.0
``cmp_ready``      clock to output, late   607.0    637.3       637.9     -0.6  369.2    387.6       388.0     -0.4
``cmp_ready``      clock to output, early  506.8    481.5       482.6     -1.1  300.0    285.0       285.7     -0.7
``isp_ready``      clock to output, late   534.3    561.0       561.0     0.0   315.3    331.1       331.2     -0.1
``isp_ready``      clock to output, early  487.4    463.0       463.7     -0.7  281.1    267.1       267.5     -0.4
``fab_*``          clock to output, late   645.8    678.1       678.2     -0.2  353.2    370.9       370.9     -0.1
``fab_*``          clock to output, early  389.7    370.2       370.6     -0.4  228.4    217.0       217.4     -0.3
``ppi*_data``      clock to output, late   366.8    385.1       385.6     -0.5  197.3    207.1       207.4     -0.3
``ppi*_data``      clock to output, early  270.6    257.0       257.9     -0.9  154.5    146.8       147.5     -0.8
``csr_rdata``      clock to output, late   241.7    253.8       254.7     -0.9  128.3    134.8       135.2     -0.4
``csr_rdata``      clock to output, early  206.3    196.0       196.9     -0.9  115.8    110.0       110.4     -0.5
``csr_ack``        clock to output, late   335.0    351.7       351.8     -0.1  195.6    205.4       205.5     -0.1
``csr_ack``        clock to output, early  231.6    220.0       220.4     -0.3  128.9    122.5       122.7     -0.2
=================  ======================  =======  ==========  ========  ====  =======  ==========  ========  ====

Setup and hold agree to 0.1 ps. The derated clock-to-output arcs come within
1.1 ps of the database (0.6% or less), always a little early, and without the
derate they would be up to 32.4 ps early (``fab_*``, late, at SS). Both
corners passed the compare target, which holds every group to 1% or 1 ps::

    views: the ss model agrees with the database within 1% or 1 ps in every group
    views: the ff model agrees with the database within 1% or 1 ps in every group

The same port stands at both ends of every row but one. For ``ppi*_data``,
early at SS, the model's worst arc is ``ppi0_data[24]`` and the database's
``ppi1_data[57]``. On an earlier database the target failed, as it must, on
a model written from the database after clock tree repair, with estimated
wires (16 groups off by up to 108 ps). The residual of up to 1.1 ps was not
traced. On the earlier database a residual of the same kind stayed the same
at a load on a table point (2.88 fF), so it did not come from
interpolation, and that test was not repeated on the final one.

Not checked
-----------

No top level has read these views yet, so neither the LEF's pin access nor
the models were tried in a top's placement, routing or timing. The models
cover the functional mode only. The writer leaves out exceptions with
``-through`` or ``-to`` (here the ``set_max_delay`` to the scan outputs), and
warns that the model may then be too tight. The comparison leaves out
paths between clocks and the asynchronous inputs. Each corner's extraction
uses the single set of ASAP7 rules, so the two SPEF files differ only in the
last digits of some values (329 of 3,190,309 lines). The GDS is a copy of the
flow's and is not checked against the LEF. In the model sessions, without
driving cells, the worst hold slack is +5.68 ps at SS and +4.06 ps at FF
(``build/views/logs/lib_ss.log`` and ``lib_ff.log``), and the worst setup
slack +25.55 ps at SS. That is the model's constraint set, not the block's
own timing.
