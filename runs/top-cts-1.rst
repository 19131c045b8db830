top-cts-1: clock tree of the top and the slices' latency
========================================================

The top's clock tree was built on the scan-inserted placement of top-scan-1, with the slice's views
written from its routed database (slice-route-2). ``clk_core`` and the gated ``clk_smp`` branch come
from one root: the root mux and the ``clk_smp`` gate are fixed in the floorplan at the middle of the
north edge, right below the ``clk_core`` pin.

Slice latency
-------------

The slice's slow view gives its ``clk_core`` pin a clock tree path of 0.93 ns (earliest) to 1.33 ns
(latest) at a sharp input edge, 1.42 ns at a slew of 0.5 ns. The tree builder takes that as the
insertion behind each slice pin and balances the top's registers against the slices' own::

    u_slice0..3/clk_core   arrival 1.089 to 1.110 ns
    top registers          arrival 2.432 to 2.646 ns (clk_core and clk_smp)

The bound on skew is ``-max_skew 0.35``, so that the 0.7 ns between top and slice registers leaves room
for routing. ``make flat-timing`` measures the routed result across the hierarchy (top-route-1).

Repair after the tree
---------------------

The constraints are read again once the tree is built and timing is repaired, as in the slice. Two
things held that repair back.

In the flow's own mode the constraints give ``scan_en`` half a core period of input delay. Its tree reaches
3,013 scan flops across the die and the four slices, whose views ask for it well ahead of the edge,
and the repair spent its effort there: ``scan_en`` into ``u_slice3`` led with -1.29 ns, and functional paths
were left 1 ns short. Both sign-off modes hold ``scan_en`` constant, so the hook times it from the
clock edge instead.

The reset release then missed recovery by up to 2.5 ns after one pass. The synchronizer in the west
region reaches the east region and the slices' ``rst_n`` pins through chains of 40 to 50 buffers, each
about 100 um apart. A second pass in the same session gained little, but a pass that starts from a
legal placement with new estimates rebuilds the chains, so the hook runs three legalized passes.

=========================================  ===========  ===========  ===========
Clock tree stage, slow corner              One pass     Three, not   Three,
                                                        legalized    legalized
=========================================  ===========  ===========  ===========
Setup WNS ``clk_core`` (ns)                -1.139       -1.199       -0.620
Recovery WNS (ns)                          -2.537       -1.351       +0.265
Setup WNS ``clk_smp`` (ns)                 -0.496       -0.727       -0.017
Outputs (ns)                               -0.286       -0.897       -0.210
Hold WNS (ns)                              +0.255       +0.247       +0.253
=========================================  ===========  ===========  ===========

All three columns have ``scan_en`` timed from the edge and the same netlist. The remaining setup misses
are the register read mux (``u_reg_port.access_addr`` to ``u_reg_file.read_scalar``) and ``scan_out[4:7]``,
whose slice chains end 2.5 ns after the slice's clock pin.

Not checked here: the fast corner after the tree (the flow repairs hold at both corners) and the shift
mode, which the flow does not time.
