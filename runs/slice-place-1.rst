slice-place-1: first placement of the slice
===========================================

The first synthesized slice (18,980 cells, 3,344 registers, four memories) was placed on the planned
floorplan: a 960 x 2003.4 um die, the four memories in a column along the west edge with two bands of
59 rows (223 um) between each bank's I and Q macros, and the pins on the north and south edges of the
east column. Global placement, port buffers, ``repair_design`` and detailed placement ran without
error in under a minute. Timing was read at the slow corner in functional mode, with ideal clocks and
placement parasitics.

Every data path meets its clock. All failing endpoints are recovery checks on the reset pins::

    clock clk_core setup    WNS    0.017 ns  TNS      0.000 ns  failing endpoints 0
    clock clk_core recovery WNS   -0.622 ns  TNS   -166.579 ns  failing endpoints 1282
    clock clk_acc  setup    WNS    1.550 ns  TNS      0.000 ns  failing endpoints 0
    clock clk_acc  recovery WNS   -0.500 ns  TNS    -22.647 ns  failing endpoints 117

Cause
-----

``rst_n`` enters the slice with the same budget as every other port (60% of the core period to the
top), so the slice has 2.29 ns to spread the release to 3,344 reset pins across 2 mm. The worst path
runs through fifteen buffers, 2.47 ns, into ``u_lags.g_lag[6].u_mac.gate_sum_i[15]``, whose recovery
time is a further 0.26 ns.

Fix
---

None in this run. Two changes in the RTL would give the reset a whole core cycle inside the slice:
a register stage for the reset inside the slice (released one core cycle after the top, which the
phase copy must allow for), or no reset on registers that only carry data (history, products, gate
sums), which shrinks the tree. The clock tree run (slice-cts-1) shows that repair closes it as it
stands, with 22 ps to spare, so the change can wait for routed figures.

===========================  =========  ===========
Figure                       Synthesis  Placement
===========================  =========  ===========
Cells                        18,980     22,456
Standard-cell area (um2)     320,094    348,514
Utilization of free core     \-         41.5%
Global placement overflow    \-         0.099
===========================  =========  ===========

Not checked: hold (ideal clocks), routing, scan (the flops are not yet swapped or stitched), and the
fast corner.
