spares-1: spare cell groups at both levels
==========================================

Neither level of release 1.3 could take a metal-only ECO, because no gate stood free in the layout.
``flow/spares.tcl`` now places spare groups right after global placement, from each level's global
placement hook. A group holds two ``inv_1``, two ``nand2_1``, two ``nor2_1``, an ``a21oi_1``, an
``xor2_1``, a ``mux2_1``, a ``buf_2`` and a ``dfrbp_1``, with its 22 inputs tied low on three
``tielo`` cells (165.1 um² in all). The groups are shared among the standard-cell regions by free row
area, at least one to a region, and the count is one setting of each level (``SPARE_GROUPS``).

Each build is the flow of this branch at ``THREADS=4``. The slice starts from 1.3's synthesized netlist,
and the top is synthesized again, because it reads the slice's new timing views. The slice was built
with 20 groups (spares-1-slice-20) and, in a second build folder, with 16 (spares-1-slice-16). The top
was built with 40 groups on the 20-group slice (spares-1-top-40).

Placement
---------

In the slice the groups came out as follows::

    spares: a group has 22 inputs on 3 tie cells, 43.68 um wide, 165.1 um2
    spares: region band_0 (4.8, 1345.7) to (690.3, 1489.3) um, 98464 um2 of rows, 4 groups
    spares: region band_1 (4.8, 400.7) to (690.3, 544.3) um, 98464 um2 of rows, 3 groups
    spares: region east (690.3, 3.8) to (955.2, 1890.0) um, 483641 um2 of rows, 13 groups

At the top the first build put one group inside each of the four north-strip pockets, which the beam
register copies fill to 173% to 194% of their rows after global placement. Detailed placement then
spread each of those groups over 200 um of the strip, and the later placement steps moved them further
(group 27 ended about 950 um west of its pocket). A region that is more than 90% full now takes its
groups in a free gap of the rows beside it, held in place (FIRM), and the four groups stand whole right
above their pockets::

    spares: region north_0 is 179% full, so its groups stand in free rows beside it
    spares: group 27 in north_0 at (1186.56, 2041.20) um

The slice's regions are about half full, so its placement did not change. In the routed databases each
slice group lies within 63 um and five rows, and each top group within 59 um and ten rows. The
generated tables in the integration notes (``make spares``) give the groups by region and kind. Both
levels' routed databases hold every spare cell, unresized and tied as placed: 280 in the slice and 560
at the top. The global-route repair, the ECO's repair on the routed wires and fill changed none of
them.

Results
-------

===============================  ===============  ===============  ===============  ===============
Figure                           slice 1.3        spares-1-16      spares-1-20      top, 40 groups
===============================  ===============  ===============  ===============  ===============
Spare groups, area (um²)         0                16, 2,642        20, 3,302        40, 6,604
Utilization, placed              48.8%            49.2%            49.3%            23.6%
Setup / hold, global (ns)        +0.087 / +0.204  +0.063 / +0.197  +0.150 / +0.195  -0.372 / -0.171
Setup / hold, ECO slow (ns)      +0.323 / +0.191  +0.084 / +0.260  +0.237 / +0.198  +0.036 / +0.180
Hold, ECO fast (ns)              +0.055           +0.069           +0.064           +0.084
Standard-cell area, routed       382,069          387,474          387,864          481,139
Utilization, routed              51.9%            52.6%            52.7%            25.7%
Router violations                0                0                0                0
===============================  ===============  ===============  ===============  ===============

The slice 1.3 column is slice-trial-1-499 and slice-route-14. The top's setup at the end of its ECO is
the ``smp_sync`` window (late end 0.236 ns, early end 0.289 ns, slow corner), and the top's global route
left 171 gcells over capacity on the north strip, between x = 500 and 1,200 um (40 in the first top build),
which detailed routing cleared.

Utilization
-----------

``make utilization-slice`` fails with either count::

    cells 19402, standard-cell area 387864 um2
    utilization 52.7% of the core less the macros (735994 um2), 57.0% of the rows (680569 um2)
    utilization: FAILED, 52.7% is 0.7 points from the target of 52%

The spares themselves add 0.36 points (16 groups) or 0.45 points (20 groups) to 1.3's 51.9%, which would
stay under 52.5%. The rest comes from timing repair, which built the reset net differently on the new
placement. The buffers on ``rst_n`` grew from 16,259 um² in 1.3 to 19,160 um² with 20 groups and 16,819
um² with 16, and those on ``scan_en`` by 1,059 and 851 um². The 16-group build also took 960 um²
more inverters. The reset tree of release 1.4 replaces the repair's chains on ``rst_n``, so the count of
slice groups has to be set on its trial, from the area that remains under 52.5%.

Other checks
------------

On the 20-group slice and the 40-group top, ``make scan-slice`` and ``make scan-top`` passed with the
chain lengths of 1.3 (1,760 in each slice chain, 2,189 to 2,198 at the top). The spare flops are placed
after stitching and are no scan flops, so no chain takes them. ``make equiv-slice`` proved the placed
slice, spares included, equal to the RTL. ``make flat-timing`` passed in
both modes at both corners (flat ``clk_core`` skew 0.438 ns, ``clk_smp`` 0.637 ns, slow corner), and the
slice's clock report and ``make four-state`` passed.

The whole sign-off of the 20-group slice (spares-1-slice-signoff) gave SIGNOFF PASS with 30 checks,
setup +0.249 ns, hold +0.059 ns and 14.56 mW. It needed no entry for the spares: LVS compared 102,410
instances with the open outputs in both netlists, the structure check found no unlisted constant output
or undriven net, the constrained check found no register clock pin without a clock (the spare flops'
clocks are constant), and the final netlist equals the synthesized one and the RTL.

The top's first sign-off (spares-1-top-signoff) passed 30 checks and failed the record alone, because
the figures moved more than 2% from those of 1.3::

    fail cell_area_um2: 4.8114e+05, recorded as 4.7151e+05 (within 9.43e+03)
    fail excepted_endpoints: 4939, recorded as 4951 (within 0.02)
    fail wire_length_um: 3.1555e+06, recorded as 3.2768e+06 (within 6.55e+04)

The area is the spares' 6,604 um² and about 3,000 um² more of repair. The top was synthesized again
because the slice's timing views changed, and the register port's inputs now reach 37 flops under their
maximum-delay bound instead of 40. The three figures were renewed in ``runs/signoff.csv`` by a run of
the placement, routing and exception checks with ``--record`` (spares-1-top-record), and the whole
sign-off then gave SIGNOFF PASS with 31 checks (spares-1-top-signoff-2), setup +0.063 ns, hold +0.079
ns and 94.55 mW, of which 36.30 mW is the top's own. The slice's figures stayed within 2% of 1.3 and
were not renewed.

The equivalence script also proved the routed slice's netlist equal to the RTL. Its checker dropped the
cells that drive nothing (83,004 instances, fill and spares among them). ``make handoff handoff-check``, judged against
the two sign-offs above (spares-1-handoff), passed the output drive, constraint and view comparisons of
both levels, and the hand-off netlists keep the spares with their outputs unconnected. ``make
check-cases``, ``make slice-cases``, ``make spares-case`` and the early sign-off of the placed slice
passed as well.

What was not checked
--------------------

``make four-state`` simulates the RTL, which has no spares. The spare flop's held reset is what defines
its state in a netlist simulation, and sign-off's gate-level runs of the bench on the final netlist,
which start from random and all-ones states, passed. Each build ran once, so the spread of the repair's
area between placements is estimated from two draws, not measured. The 16-group slice was not signed
off. The top was not built on a 16-group slice.
