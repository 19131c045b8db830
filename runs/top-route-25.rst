top-route-25: the top on the 4,400 x 2,093.78 um outline
========================================================

The top of release 1.3 holds four slices of 499 rows (slice-route-14) and is 106 um shorter than
release 1.2's: 4,400 x 2,093.78 um, the slice's height plus the 100 um strips south and north. The
floorplan, the grid, the straps over the slices and the feed points follow by query. The west and east
pins keep the order of release 1.0, spread over the shorter edges (``flow/release_pins.tcl``); the
north and south pins keep their x positions.

The layout was built at ``THREADS=8`` from the committed flow. Built again from a clean checkout of
7b607fa in signoff-time-8, it gave the same figures at every ECO step, and the figures below are that
build's.

What the shorter outline changed
--------------------------------

The first build of the derivative top met setup, hold and the ``smp_sync`` window, but flat timing
failed on skew: ``clk_core`` read 1.012 ns against 0.7 ns. The paths and the clock arrivals gave the
cause. Registers of the register file's pair and active groups that the placer left along the north
strip, away from the rest of their group, hang on long branches of the gated trees and came up to
0.6 ns after the median of the top's registers. The ECO's ``clk_smp`` balance step, which delays early
``clk_smp`` leaves toward the latest register, then delayed the whole of ``clk_smp`` toward them, and
``clk_core``'s early leaves (the read port and the multiply-accumulators) fell more than 0.7 ns before
them.

Four remedies were judged on the routed top before one was kept:

===========================================  ====================================================
Attempt                                      Outcome
===========================================  ====================================================
Hold every clock sink fixed through the      Global route overflowed at the north-east corner
tree step                                    (the router's congestion error); not routed further
Hold only the gated groups' sinks fixed      The same skew, within 0.02 ns
Gather the strays to their groups at         Another tree came out, with the beam register
placement                                    copies late instead
Centre the slice clock pins in a 0.05 ns     The pin buffers escalated round by round; dropped
window                                       
Speed up the late branches in the ECO        Kept (commit c5f7989): flat timing passes
===========================================  ====================================================

The kept step, in the ECO's clock stage, works on the routed layout with the corner extraction:

- each tree buffer of which at least half the registers are more than 0.3 ns after the median grows
  one size, round by round: 47, 19, 2 and 2 cells, and the latest register came from 3.684 to
  3.286 ns with the median at 2.781 ns;
- the ``clk_smp`` balance then finds 56, 7 and 0 early leaf nets (registers from 2.492 to 3.341 ns,
  then 2.722 to 3.341 ns);
- a buffer goes in front of each top ``clk_core`` leaf net that stands more than 0.65 ns before the
  latest flop: 12 nets, after which the top's ``clk_core`` flops start at 2.721 ns against 3.367 ns;
- each slice's clock pin gets a buffer while the slice's registers, at its view's mean latency, would
  stand more than 0.65 ns before that flop: the four pins from 0.939 to 1.152 ns to 1.242 to 1.375 ns.

The ``smp_sync`` capture keeps its one data cell, since sign-off's electrical check wants a buffer
between every input and its logic (an attempt with the pin wired straight to the flop failed it). The
centre step chose ``sg13g2_buf_1`` on the data and ``sg13g2_dlygate4sd1_1`` on the capture clock.

Results
-------

ECO figures are on sign-off's corner extraction; flat timing is ``make flat-timing`` of signoff-time-8.

================================================  =======================  =======================
Figure                                            release 1.2              top-route-25
================================================  =======================  =======================
Outline                                           4,400 x 2,199.62 um      4,400 x 2,093.78 um
Top's own placed utilization                                               23.1%
Setup, functional, slow (ECO)                     +0.142 ns                +0.150 ns
Hold, functional, slow / fast (ECO)               +0.088 ns                +0.072 / +0.083 ns
Flat timing, worst setup / hold                   +0.113 / +0.079 ns       +0.150 / +0.055 ns
``smp_sync`` beyond its widened window, slow      +0.133 / +0.114 ns       +0.150 / +0.072 ns
(setup / hold)
``smp_sync`` window ends, slow (late / early)      0.333 / 0.214 ns         0.350 / 0.172 ns
Skew clk_core / clk_smp / clk_acc, slow           0.439 / 0.662 / 0.534    0.664 / 0.646 / 0.491
Skew at the slice edges / worst crossing          0.419 / 0.534 ns         0.419 / 0.623 ns
Insertion delay, slow                             2.39 to 3.19 ns          2.60 to 3.39 ns
Clock-gate enables, setup / hold (110)            +0.894 / +0.425 ns       +0.178 / +0.440 ns
================================================  =======================  =======================

The 1.2 column is top-route-24 (signoff-time-7). The constraints widen the ``smp_sync`` window by
0.2 ns at its late end and 0.1 ns at its early end, so an end is that widening plus the slack beyond it.

The early end misses review R10
--------------------------------

Flat timing passes, because the constraints hold 0.1 ns at the early end, but design review R10 asks
for 0.2 ns at both ends at every corner. top-route-25 keeps 0.172 ns at the slow corner (hold +0.072 ns
beyond the widened window) and 0.194 ns at the fast corner (+0.094 ns). The cause is the centre step's
choice: it picked the capture-clock cell that left the two slacks nearest each other, as if both ends
were widened by the same 0.2 ns. Of the cells that it tried, ``sg13g2_buf_2`` on the capture clock
gave setup +0.054 ns and hold +0.178 ns at the slow corner, ends of 0.254 and 0.278 ns, where the chosen
``sg13g2_dlygate4sd1_1`` gave +0.151 and +0.071 ns. The step now maximises the shorter of the two ends
(see the layout that follows this one in ``runs/runs.csv``).

What remains thin
-----------------

Every other figure meets its limit, but with less margin than release 1.2 in three places: the
``clk_core`` skew (0.664 against 0.7 ns), the ``clk_smp`` skew (0.646 ns) and the worst crossing
(0.623 ns, the register file's reset into ``active_pairs[38]``, one of the strays). The strays themselves stay where
the placer put them; a placement that keeps each gated group together was tried once and not kept.
