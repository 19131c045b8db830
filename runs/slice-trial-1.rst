slice-trial-1: the slice on a shorter outline
=============================================

Release 1.1's register clock gates took about 2,400 hold multiplexers out of the slice, and its routed
standard cells fell from 437,196 to 382,477 um². On the 527-row outline of RTL freeze that is 45.7% of
the core less the memories, against the specification's 52%. The derivative keeps the slice 960 um wide
and the memory column as it is, and takes rows out of the two logic bands. One row of 950.4 um is about
half a point of utilization, so 499 rows (52.0% at 1.2's cell area) and its neighbours were built.

Each trial is the committed flow of d01dba9 with ``SLICE_ROWS`` set in the slice's settings, in a clone of
its own at ``THREADS=4``, three side by side, from synthesis to global route. The floorplan is derived by
query as before: each band takes half of what the four memories and the two rows between the middle
pair leave. 499 rows was then built again at ``THREADS=8`` in the main build, to the final database, and
gave the same figures at every stage (slice-route-14). 498 rows was detailed-routed as well.

Results
-------

Placement figures use ideal clocks, so their failing endpoints are almost all reset recovery before the
reset tree is repaired. Overflow is the router's after its timing repair. The routability forecast is
the router's own check on a copy of the database: the share of the die that asks for more than 100% of
the tracks that detailed routing fills with ease, and the tightest 28.8 um square. Power is the
vectorless estimate at global route (``flow/stage_power.tcl``, every input at 0.1 activity, typical
corner) and serves only to compare the outlines. The gcells over 100% come from the congestion map
(``make congestion-slice``).

===============================  ===============  ===============  ===============  ===============
Figure                           527 rows (1.2)   498 rows         499 rows         500 rows
===============================  ===============  ===============  ===============  ===============
Outline (um)                     960 x 1,999.62   960 x 1,890.00   960 x 1,893.78   960 x 1,897.56
Rows in each band                58               44               44               45
Utilization, placed              42.8%            48.8%            48.8%            48.4%
Setup WNS / TNS, placed (ns)     -0.764 / -386.6  -0.622 / -206.6  -0.417 / -55.2   -0.739 / -375.9
Hold, placed (ns)                -0.430           -0.350           -0.334           -0.413
Forecast, placed                 0%, 104%         1%, 115%         0%, 102%         1%, 115%
Utilization, global route        45.7%            52.8%            51.9%            51.3%
Setup WNS / TNS, global (ns)     +0.171 / 0       +0.090 / 0       +0.087 / 0       -0.320 / -75.3
Hold, global (ns)                +0.193           +0.195           +0.204           +0.193
Overflow, global                 0                1 edge           0                1 edge
Track usage, global              18.40%           22.35%           20.79%           21.86%
Forecast, global                 0%, 108%         2%, 118%         1%, 111%         3%, 122%
Gcells over 100%, bands / east   2+3 / 100        45+2 / 242       1+3 / 118        31+4 / 234
Wirelength, global (um)          1,666,111        1,803,995        1,715,250        1,786,873
Power, vectorless (mW)           69.5             75.4             73.1             74.1
Utilization, routed              45.7%            52.8%            51.9%            not routed
===============================  ===============  ===============  ===============  ===============

The 499-row slice is chosen. It is the only trial within half a point of 52% after routing, it has no
overflow, and it meets setup and hold at global route. After the ECO on sign-off's corner extraction it
reads setup +0.323 ns and hold +0.191 ns (functional mode, slow corner) and hold +0.055 ns at the fast
corner. ``make utilization-slice`` reads::

    outline 960.00 x 1893.78 um
    cells 19099, standard-cell area 382069 um2
    utilization 51.9% of the core less the macros (735994 um2), 56.1% of the rows (680569 um2)
    utilization: PASSED, 51.9% within 0.5 points of the target of 52%

498 rows routed clean, with no antenna violation, but at 52.8% it is more than half a point over. 500
rows came out of placement with worse timing than its neighbours, and the repair at global route left
927 reset-recovery endpoints failing, 0.320 ns at worst. That is placement's spread between runs, not
the outline, and at 51.3% it is below the range in any case, so it was not routed.

Congestion
----------

The maps below are drawn from the router's guides (red at 100% of the tracks that the layer
adjustments leave, magenta above 110%). The bands between the memories fill from 25% and 30% of their
tracks on average to 36% and 40%, and the hot spots stay where they were in release 1.2: the east column beside the
memories' east edge, where the bank pipelines meet the memory pins and the north pins come down. No
band congests at 499 rows. At 498 and 500 rows the east end of band 0 and the east column crowd
further (45 and 31 gcells of band 0 over 100%), but placement's spread between runs accounts for the
difference between 499 and 500 as much as the outline does.

.. image:: img/slice-trial-1-527.png
   :width: 19%
.. image:: img/slice-trial-1-498.png
   :width: 19%
.. image:: img/slice-trial-1-499.png
   :width: 19%
.. image:: img/slice-trial-1-500.png
   :width: 19%

From the left: release 1.2 (527 rows), 498, 499 and 500 rows, each at global route.

What was not checked
--------------------

The trials ran once each. A second draw of placement for 498 and 500 rows was not made, so the spread
between runs is estimated from the difference between 499 and 500, not measured. The congestion map
counts a net once on every layer of a one-gcell guide, so it reads high where pins crowd; it ranks the
trials and is not the router's overflow. Power here is vectorless; sign-off's workload figure for the
chosen slice is in the release record.
