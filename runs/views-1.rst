views-1: why the 1.1 candidate's views differed from sign-off
================================================================

``make handoff-check`` failed on the 1.1 candidate (handoff-4 in signoff-time-3, commit e3d0f35, layouts
slice-route-12 and top-route-22) with 11 clock-to-output arcs beyond the 0.25 ns tolerance: eight of the
slice's ``rd_data[9]`` and three of the top's shift-mode ``scan_out[4]`` and ``scan_out[5]``. This record
gives each arc's driver, wire, load and slew, the view's figure against sign-off's, and the two causes.

How it was read
---------------

The port paths were timed again with ``report_checks -fields {slew cap}`` on sign-off's own final
database, its corner parasitics and the level's constraints in the same mode (slice-signoff-10 and
top-signoff-12), and each output's driving cell was located in that database. The view's figure is the
one that ``flow/compare_views.py`` read from the Liberty in handoff-4; the sign-off figure is the one that
the check derived from sign-off's slacks. The same sessions gave the timer's required times for the
output checks, which showed the second cause below.

The failing arcs
----------------

============  =====  ================  =======  ========  ==========  ===========  ==============================
Level         Mode   Corner            Arc      Liberty   Check's     Difference   Port driver, wire, load, slew
                                                ns        sign-off ns  ns           at the slow corner
============  =====  ================  =======  ========  ==========  ===========  ==============================
xcor_slice    func   slow_1p08V_125C   late     2.167     2.822       -0.655       ``output1328`` sg13g2_buf_1 at
xcor_slice    func   slow_1p08V_125C   early    2.157     2.758       -0.601       (415.2, 404.5) um, pin at
xcor_slice    func   typ_1p20V_25C     late     1.356     1.735       -0.378       (752.1, 0.0): 742 um apart;
xcor_slice    func   typ_1p20V_25C     early    1.349     1.687       -0.338       0.171 pF on the port net; slew
xcor_slice    shift  slow_1p08V_125C   late     2.167     2.822       -0.655       1.075 ns at the driver, 0.881
xcor_slice    shift  slow_1p08V_125C   early    2.157     2.758       -0.601       ns at the pin (0.631 and 0.491
xcor_slice    shift  typ_1p20V_25C     late     1.356     1.735       -0.378       typical); the buffer takes
xcor_slice    shift  typ_1p20V_25C     early    1.349     1.687       -0.338       0.884 ns, the wire 0.053 ns
xcor_top      shift  slow_1p08V_125C   early    5.916     6.292       -0.375       ``scan_out[4]``: ``rebuffer1682``
                                                                                   sg13g2_buf_4 at (1653.1, 2181.1)
                                                                                   um, pin at (304.7, 2198.9):
                                                                                   1,366 um; 0.241 pF; slew 0.388
                                                                                   ns at the driver, 0.468 ns at
                                                                                   the pin; wire 0.142 ns
xcor_top      shift  slow_1p08V_125C   early    5.827     6.150       -0.323       ``scan_out[5]``: ``rebuffer1683``
                                                                                   sg13g2_buf_2 at (1315.2, 2173.5)
                                                                                   um: 1,034 um; 0.112 pF; slew
                                                                                   0.362 ns, 0.366 ns at the pin
xcor_top      shift  typ_1p20V_25C     early    3.687     3.948       -0.261       ``scan_out[4]`` as above: slew
                                                                                   0.216 ns at the driver, 0.290
                                                                                   ns at the pin, wire 0.128 ns
============  =====  ================  =======  ========  ==========  ===========  ==============================

The shift views of the slice equal its functional views on these arcs, because the slice's shift clock
is its ``clk_core`` pin. Both top ports leave through ``u_slice2``: ``scan_out[4]`` is the end of its
chain 0 and ``scan_out[5]`` of its chain 1, so each top arc runs through the slice's view of its
``scan_out`` pin and then through the top's own buffers to the top's pin.

Cause 1: the port's own wire is not in the view
-----------------------------------------------

Every failing arc ends in a driver that stands far from its pin: 742 um on the slice, 1,034 and 1,366 um
on the top. The timing model writes each clock-to-output arc up to the driving cell and characterizes
that cell into the external load alone; the wire from the driver to the pin, and its capacitance, belong
to the port's net and are left out. So the view loses the wire's delay (0.053 to 0.142 ns here) and the
driver's extra delay into the wire's load (0.171 pF for a buf_1 on the slice, against the 0.02 pF of the
constraints). The loss grows with the wire, and it makes the view early on both sides: optimistic for
setup at the level above.

No output port was driven from its pin. Output buffering leaves a buffer beside the register, and repair
then sizes or splits the long net behind it wherever it likes; release 1.0's views passed only because
its registers happened to lie nearer their pins. This is review finding R11.

Cause 2: the check read sign-off's output arrival with the wrong derate
-----------------------------------------------------------------------

The check derives sign-off's data arrival at an output from the slack and the reference register's clock
arrival R, to which the port budgets refer. It took R with the derate opposite to the data path, as for
a capture clock. The timer takes the reference arrival on the same side as the data path: for
``scan_out[4]`` in shift mode at the typical corner, the hold check's required time is 2.616 ns =
0.95 x 2.701 + 0.050 (early derate on R, plus the hold uncertainty), and the setup check's is 25.636 ns
= 40 - 16 + 1.05 x 2.701 - 1.2. So the check read every early figure (1.05 - 0.95) x R later than
sign-off had it, and every late figure as much earlier: 0.27 ns at the typical corner and 0.375 ns at the
slow one for the top's shift clock.

It also compared the nominal Liberty (the model carries no derate) with sign-off's derated arrivals. The
level above derates the view's arcs as it does any cell's, as top-signoff-12 does to the slice's view
(1.496 ns for the slice's nominal 1.575 ns early arc). The two errors partly cancelled on most ports,
which is why the reported spread looked small, and left the top's ``scan_out[4]`` early arcs looking
pessimistic (view early) where in fact its late arcs were optimistic.

The check now takes R on the data path's side and compares the view's arcs with the sign-off derate of
their side (``flow/compare_views.py``). On the same candidate views it then reads:

=========================================  ================================  ===============================
Figure                                     As in handoff-4 (Liberty less     With the corrected reading
                                           sign-off, ns)
=========================================  ================================  ===============================
Top, func, slow, clock to output late      -0.165 to +0.112                  -0.059 to +0.033
Top, func, slow, clock to output early     -0.129 to -0.047                  -0.059 to +0.022
Top, shift, slow, late (worst scan_out[4])  -0.165 to +0.191                  -0.291 to +0.040
Top, shift, slow, early (worst scan_out[4]) -0.375 to -0.071                  -0.239 to +0.023
Top, shift, typ, early (worst scan_out[4])  -0.261 to -0.049                  -0.175 to +0.014
Slice, func, slow, late (worst rd_data[9])  -0.655 to +0.059                  -0.706 to +0.016
Slice, func, slow, early (worst rd_data[9]) -0.601 to -0.025                  -0.549 to +0.008
=========================================  ================================  ===============================

Away from the two long port nets, every output now agrees with sign-off within 0.06 ns at every corner,
against 0.19 ns before. The corrected check still fails the candidate, with nine findings: the eight
``rd_data[9]`` arcs and the top's ``scan_out[4]`` late arc at the slow corner (-0.291 ns), all on the
optimistic side and all from cause 1. The damaged-view cases of ``make handoff-cases`` still fail as they
must.

What follows
------------

Cause 1 is fixed in the layout: every output of both levels is driven by a buffer beside its pin, sized
for the constraints' port load, and the net behind it is repaired like any other
(``buffer_outputs_at_pins`` in ``flow/port_buffers.tcl``, run after global placement at both levels).
``make output-drive`` reports each output's driver, its distance to the pin and its slew, and fails where
an output is not driven so. The chain order at the chain's end was not the cause and is unchanged.
