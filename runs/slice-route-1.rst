slice-route-1: clock tree, routing and first sign-off of the slice
==================================================================

The scan-inserted slice of slice-scan-1 was taken through the clock tree, global and detailed
routing, antenna repair, fill and the GDS merge. Four global-route settings were tried before the
standing one. Each was judged at global route with the flow's timing report and, once routed, with
``signoff run --only timing,layout``.

Clock tree
----------

The tree builder now gets ``-max_skew 0.45`` (CTS_ARGS), because it otherwise spends skew on slack.
``clk_core`` and the gated ``clk_acc`` branch come from one root with 3,353 sinks::

    [INFO CTS-0901]  Latency 1256.3 - 1629.0 ps, skew 372.8 ps, largest slew at a register 94.9 ps

``make clock-slice`` (``flow/clock_report.tcl``) lists the late insertion delay at the slow corner of
every register, latch and macro clock pin, and checks it against 5.1 ns, the skew within each clock
against 0.7 ns, and the skew of every pair of registers that exchange data between ``clk_core`` and
``clk_acc`` against 0.7 ns. On the routed slice, with extracted parasitics::

    clock_report: clk_acc   226 clock pins, insertion delay 1.205 to 1.565 ns (limit 5.1) ok
    clock_report: clk_acc  skew 0.360 ns (limit 0.7) ok
    clock_report: clk_core 3127 clock pins, insertion delay 1.447 to 1.586 ns (limit 5.1) ok
    clock_report: clk_core skew 0.140 ns (limit 0.7) ok
    clock_report: crossing 6338 register pairs, skew 0.366 ns (limit 0.7) ok

The skew in ``clk_acc`` and across the crossing is set by the memories' clock pins, which the tree
clocks about 0.25 ns before the registers. Sign-off agrees: a mean latency of 1.58 ns, register skew
0.128 ns and clock slew 61 ps. With a delay cell put in the ``clk_acc`` branch
(``tests/cases/clock/late_acc_branch.tcl``) the script fails with a skew of 1.684 ns.

Global route
------------

The shared layer adjustments (0.65 on Metal2, 0.5 on Metal3) left 205 gcell edges over capacity in
the east column. Less reserve cleared the first route, but the incremental routes after timing repair
left one edge over by one track beside the bank 0 Q macro. A full route after repair
(``flow/xcor_slice/reroute.tcl``) clears it, and a second, small repair on its parasitics follows.

=====================  ======================  ======================  ======================
Figure                 Metal2 0.65, Metal3 0.5  Metal2 0.45, Metal3 0.35  Metal2 0.40, Metal3 0.30, rerouted
=====================  ======================  ======================  ======================
Gcell edges over       205                     1                       0
Setup WNS at route     -0.245 ns               -0.495 ns               -0.232 ns
Recovery WNS at route  -0.076 ns               -0.258 ns               +0.084 ns
Sign-off setup         not routed              -0.255 ns (15)          -0.120 ns (5)
Sign-off recovery      not routed              -0.238 ns (755)         met
=====================  ======================  ======================  ======================

Detailed routing ends with no violation, and antenna repair with none left (11 diodes at global route,
88 jumpers and one diode after detailed routing). Fill uses ``sg13g2_fill_1`` and ``_2`` only.

Remaining setup miss
--------------------

Sign-off of the rerouted slice fails only one item::

    fail setup/func/slow_1p08V_125C: -0.12016 ns (at least 0), u_lags.operand_b[68]$_DFFE_PN0P_/Q to
        u_lags.g_lag[5].u_mac.product_i[12]$_DFFE_PN0P_/D; 5 of 6914 endpoints miss, by 0.2337 ns in all

The path is the lag multiplier of slice-cts-1: the operand register (a ``sg13g2_sdfrbpq_1`` driving
96 fF at a slew of 0.61 ns) and 19 cells of multiplier logic take 5.18 ns. The flow's repair reads
these paths about 0.15 ns better than extraction does, so it stopped short. The fix belongs in the
RTL: a register between the partial products and their sum, or a copy of the operand registers for
each lag. slice-route-2 follows with such a change.

Standing figures
----------------

=========================  ==========================
Figure                     Value
=========================  ==========================
Cells (sign-off count)     25,503
Standard-cell area         433,384 um2
Utilization (cells only)   51.6% of the core less macros
Wire length                1,668,902 um, 199,033 vias
Router violations          0
Hold WNS                   +0.061 ns (fast corner)
Static IR drop             1.68 mV (0.14%)
Power                      36.0 mW
=========================  ==========================

Not checked in this run: DRC and LVS of the GDS, equivalence, and the rest of the full sign-off.
