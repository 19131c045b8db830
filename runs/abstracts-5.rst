abstracts-5: release 1.3's abstracts against release 1.2's
=========================================================

``make abstract-compare`` held the hand-off abstracts and pin order tables of the 1.3 candidate
(slice-route-14 and top-route-26, in the clean checkout of signoff-time-8) against those of release
1.2, which ``make handoff`` wrote in a checkout of 0978022 built at ``THREADS=4``. The pins and the
outline of a level come from its pin and floorplan scripts, not from the placement, so the thread
count does not move them; that build's other views were not used.

The comparison wants each level's outline to be the planned one, which follows the slice's row count
(499 rows: 960 x 1,893.78 um and 4,400 x 2,093.78 um), every pin to keep its name, edge, layer, size
and place along the north and south edges, and the west and east pins their order. Excerpt::

    compare_abstracts: xcor_slice: outline 960 x 1999.62 um became the planned 960 x 1893.78 um
    compare_abstracts: xcor_slice: 217 pins in both, 272 shapes, 0 differ in edge, size or place along the edge
    compare_abstracts: xcor_slice: pin order table of 236 rows the same in edge, order and place along the edge
    compare_abstracts: xcor_slice: PASSED, planned outline, and pins in the same edges, order and places along the edges
    compare_abstracts: xcor_top: outline 4400 x 2199.62 um became the planned 4400 x 2093.78 um
    compare_abstracts: xcor_top: 363 pins in both, 777 shapes, 0 differ in edge, size or place along the edge
    compare_abstracts: xcor_top: 167 pins on the east edge in the same order
    compare_abstracts: xcor_top: 130 pins on the west edge in the same order
    compare_abstracts: xcor_top: PASSED, planned outline, and pins in the same edges, order and places along the edges

``make abstract-compare-case`` moves one north pin of the slice's abstract by 2 um and fails, as it
must::

    move_pin: seq_gate[3] moved from x = 706.08 to 708.08 um
    compare_abstracts: FAIL pin seq_gate[3] differs: INPUT [('Metal2', 'north', 705.98, 706.18, 0.72)] against INPUT [('Metal2', 'north', 707.98, 708.18, 0.72)]
    abstract-compare-case: the moved pin fails the comparison, as it must

Not run: the comparison against the release 1.2 hand-off of the 8-thread release build itself, whose
build folder is no longer on this machine.
