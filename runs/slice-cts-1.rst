slice-cts-1: first clock tree of the slice
==========================================

The placed slice of slice-place-1 went through clock tree synthesis, and the constraints were read
again once the tree was built, so that the port budgets count from the registers' mean clock arrival.
Timing repair then ran against both corners with a hold margin of 0.1 ns.

The tree has one root for ``clk_core`` and the gated ``clk_acc`` branch, 3,352 sinks (four memories
with two clock pins each) and 521 buffers::

    [INFO CTS-0901]  Latency 1170.5 - 1806.2 ps, skew 635.7 ps, largest slew at a register 97.7 ps

At the slow corner, with propagated clocks and placement parasitics::

    clock clk_core setup    WNS   -0.213 ns  TNS     -1.135 ns  failing endpoints 12
    clock clk_core recovery WNS    0.022 ns  TNS      0.000 ns  failing endpoints 0
    clock clk_acc  setup    WNS    0.805 ns  TNS      0.000 ns  failing endpoints 0
    design setup WNS -0.213 ns  TNS -1.135 ns  hold WNS 0.174 ns

At the fast corner the worst hold slack is 0.074 ns (``rd_data[22]`` and ``rd_data[4]``), and setup
has 0.987 ns to spare.

Cause
-----

The twelve failing endpoints are products of the lag multipliers, from the shared operand register
``u_lags.operand_a`` into ``u_lags.g_lag[*].u_mac.product_i`` and ``product_q``. The path is 5.48 ns of
logic through 24 cells, and the tree launches it 0.23 ns late against its capture register. The
operand fans out to all eight lag multipliers.

Fix
---

The miss is 3.7% of the core period, inside the 5% allowed at this stage. A copy of the operand
register for each lag multiplier, or a register between the partial products and their sum, would
remove it in the RTL. Bounding the tree's skew (0.636 ns, against the 0.7 ns limit) is the layout's
part.

======================  =========  ==========
Figure                  Placement  Clock tree
======================  =========  ==========
Setup WNS (ns)          -0.622     -0.213
Setup TNS (ns)          -189.226   -1.135
Recovery WNS (ns)       -0.622     0.022
Cells                   22,456     23,167
Utilization             41.5%      43.2%
======================  =========  ==========

Not checked: routing and extraction, scan and the shift mode.
