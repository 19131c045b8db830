slice-route-2: routed slice with the registered lag products
=============================================================

The lag multiply-accumulator now registers its four real products and leaves their sums to the
accumulator's adder, so the multiplier stage holds one multiply. Synthesis gives 19,496 cells and
3,520 registers (18,980 and 3,344 before). The slice went through the whole flow again, with two
changes to the layout settings:

* Repair aims 0.2 ns past zero for setup (SETUP_SLACK_MARGIN), because it read the multiplier paths
  about 0.15 ns better than extraction did in slice-route-1.
* After global routing and repair, ``flow/xcor_slice/reroute.tcl`` routes every net, repairs timing
  on those routes, and routes every net once more. An incremental route after that repair had left
  two gcell edges over capacity. The layer reserve is 0.35 on Metal2, 0.30 on Metal3, 0.05 on Metal4
  and 0.10 on Metal5.

The chains are now 1,760 flops each, with the lockup latch where chain 0 enters the ``clk_acc``
branch. The scan shift and the four damaged cases pass again on the routed netlist.

Flow figures
------------

Timing at the slow corner in functional mode, from the flow's own report:

==============  ==========  ==========  ===========  =========  ========
Stage           Setup WNS   Recovery    Hold WNS     Cells      Area um2
==============  ==========  ==========  ===========  =========  ========
Placement       -0.177      -1.390      ideal        23,828     413,150
Clock tree      -0.039      +0.080      +0.206       25,071     429,401
Global route    +0.041      +0.264      +0.164       25,237     432,900
Routed          +0.164      +0.334      +0.132       25,242     432,927
==============  ==========  ==========  ===========  =========  ========

The tree has a latency of 1.119 to 1.489 ns and a skew of 0.370 ns as built. The last global route ends
with no gcell edge over capacity, detailed routing with no violation, and antenna repair with none left.

Sign-off
--------

``signoff run --only timing,layout`` passes all 15 checks (SIGNOFF PARTIAL, the rest not run). Worst
slack by capturing clock:

=========  ========  ==========  ==========  ==========  ==========
Mode       Clock     Slow setup  Slow hold   Fast setup  Fast hold
=========  ========  ==========  ==========  ==========  ==========
func       clk_core  +0.099      +0.356      +1.475      +0.080
func       clk_acc   +1.084      +0.185      +2.190      +0.054
func       reset     +0.291      +0.643      +1.178      +0.240
shift      scan_clk  +13.052     +0.185      +14.160     +0.054
=========  ========  ==========  ==========  ==========  ==========

No endpoint fails, so every TNS is zero. The tightest hold is at the memories' data pins at the fast
corner.

==========================  ===================================
Figure                      Value
==========================  ===================================
Cells (sign-off count)      25,242
Standard-cell area          432,927 um2
Utilization                 51.5% of the core less the macros
Wire length                 1,569,020 um, 191,345 vias
Router violations           0
Clock latency, skew         1.404 ns (mean), 0.099 ns
Clock slew at registers     63 ps
Port skew                   0.059 ns
Static IR drop              1.50 mV (0.125%)
Power                       38.5 mW
==========================  ===================================

``make clock-slice`` on the routed database::

    clock_report: clk_acc   226 clock pins, insertion delay 1.059 to 1.450 ns (limit 5.1) ok
    clock_report: clk_acc  skew 0.391 ns (limit 0.7) ok
    clock_report: clk_core 3303 clock pins, insertion delay 1.330 to 1.428 ns (limit 5.1) ok
    clock_report: clk_core skew 0.098 ns (limit 0.7) ok
    clock_report: crossing 6338 register pairs, skew 0.389 ns (limit 0.7) ok

The skew in ``clk_acc`` and across the crossing comes from the memories' clock pins, which are clocked
about 0.3 ns before the registers. The limit still holds with 0.3 ns to spare.

The whole sign-off of this database is recorded in slice-signoff-1.
