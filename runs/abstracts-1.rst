abstracts-1: the 1.1 candidate's abstracts against release 1.0's
================================================================

Chip integration holds release 1.0's abstracts, so release 1.1 must keep each level's outline, pins
and pin order. ``make abstract-compare OLD_HANDOFF=DIR`` holds the abstract (LEF) and the pin order
table of each level in ``build/handoff`` to those of an earlier release's hand-off folder, with
``flow/compare_abstracts.py``: the outline, every pin's direction, use, layers and shapes, the order in
which the abstract lists its pins, and every row of the pin order table must be the same.

The earlier side is release 1.0's hand-off, written by ``make handoff`` in signoff-time-2 (commit
26a5d06, handoff-3). The later side is the 1.1 candidate's, written by ``make signoff`` in
signoff-time-3 from slice-route-12 and top-route-22 (commit e3d0f35, handoff-4).

=============  ====================  ===============  ===============  ==============================
Level          Outline               Pins             Shapes           Pin order table
=============  ====================  ===============  ===============  ==============================
xcor_slice     960 x 1,999.62 um     217, 0 differ    272, 0 differ    236 rows, the same
xcor_top       4,400 x 2,199.62 um   363, 0 differ    777, 0 differ    451 rows, the same
=============  ====================  ===============  ===============  ==============================

From the run::

    compare_abstracts: xcor_slice: 217 pins in both, 272 shapes, 0 differ
    compare_abstracts: xcor_slice: PASSED, outline, pins and pin order unchanged
    compare_abstracts: xcor_top: 363 pins in both, 777 shapes, 0 differ
    compare_abstracts: xcor_top: PASSED, outline, pins and pin order unchanged

The pins count the supply straps (VDD and VSS) with the signal pins. The signal pins stay because both
levels place each one where release 1.0's routed DEF has it (``flow/pin_places.py`` writes the places,
the pin scripts source them). Before that, the gated RTL had moved 133 of the slice's 215 signal pins
(gating-1).

``make abstract-compare-case`` moves one pin of the slice's abstract by 2 um, and the comparison
fails on it as it must::

    compare_abstracts: FAIL pin seq_gate[3] differs: ... 705.98 ... against ... 707.98 ...
    compare_abstracts: xcor_slice: FAILED with 1 differences
    abstract-compare-case: the moved pin fails the comparison, as it must

Not compared: the Liberty views, whose timing changed with the layout (handoff-4 holds them to their
own sign-off), and the GDS beyond its abstract.
