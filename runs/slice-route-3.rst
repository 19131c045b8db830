slice-route-3 to slice-route-9: the slice outline at RTL freeze
================================================================

RTL freeze sets the slice outline so that the routed standard cells (fill left out) take 52% of the
core less the four memories. slice-route-2 measured 51.5% on 528 rows. Each run below took the same
netlist (19,496 cells, 3,520 registers) through the whole flow on eight threads with only the number
of rows changed, and in two of them with the reset tree rebuilt before each timing repair. The
utilization comes from ``make utilization-slice``, and the timing from the flow's own report at the
slow corner after extraction.

======================  ======  ==================  ===========  ==========  ============
Run                     Rows    Reset tree          Utilization  Setup WNS   Recovery WNS
======================  ======  ==================  ===========  ==========  ============
slice-route-3           526     as repaired         51.3%        -0.090      -0.074
slice-route-4           523     rebuilt             53.5% (GR)   +0.102 (GR)  +0.166 (GR)
slice-route-5           529     rebuilt             50.4%        -0.243      -0.609
slice-route-6           524     as repaired         53.1%        +0.071      +0.265
slice-route-7           528     as repaired         51.5%        +0.164      +0.334
slice-route-8           525     as repaired         53.2%        +0.072      +0.304
slice-route-9           527     as repaired         52.3%        +0.119      +0.335
======================  ======  ==================  ===========  ==========  ============

slice-route-4 was stopped after global routing (GR), to free the cores. The standard-cell area moves
by up to 3% from one outline to the next (425,575 to 439,502 um2), because placement, the tree and
repair take different turns. A run therefore can't be aimed at 52% closer than about a point.

The sign-off's own timing (``--only slack,electrical``) on slice-route-3 read recovery -0.117 ns at
the accumulator banks and setup -0.078 ns at a lag multiplier. The reset port feeds about 3,500 reset
pins through one buffer tree, and timing repair had strung it into a chain of 14 large buffers
across the slice. Taking those buffers out and letting the fan-out repair build the tree again
(slice-route-4 and slice-route-5) looked well at global route, but the fan-out repair also built a
chain, of 19 buffers, which lost 0.6 ns once routed. That rebuild was taken out again.

slice-route-7 reproduces slice-route-2 exactly (the same 25,242 cells and 432,927 um2), since the
flow runs the same on the same thread count. Its 51.5% was first kept, 0.5 points short of 52%.
slice-route-8 and slice-route-9 then completed the search from 523 to 529 rows. The 527-row outline
gives 52.3% (437,189 um2 over 836,585 um2), the nearest to 52% of all seven, and meets timing. Timed
on the corner parasitics that sign-off extracts, with the platform's cell Liberty, it reads setup
+0.082 ns and fast-corner hold +0.056 ns, against +0.070 ns and +0.058 ns for the 528-row slice
timed the same way. The slice is therefore 960 x 1,999.62 um at RTL freeze.
