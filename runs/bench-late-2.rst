bench-late-2: mismatch strobes one to five periods after an integration
========================================================================

Up to release 1.3 the bench's model took a mismatch strobe launched one to three sample periods after
the last sample of an integration's last window as a realignment in the drain wait. The model
classified the strobe at its E0, after it had already closed the window at the last sample's launch
edge L. The specification had the window still running for such strobes, and no run used these
spacings.

Cause and fix
-------------

The interface specification, Pulse sync outcomes, now states the outcome at each spacing. A
mismatched strobe reaches the sequencer at E8, because the held count puts the block's next sample
edge there, and the sequencer judges a strobe by its state in the period before the edge that takes
it. The window ends at L + 5, so a strobe whose E0 is L + k is taken at the block's edge L + k + 2.
Spacings of one to three abandon the integration, the third on the edge at which the window
ends, and four and five find the drain wait and only realign the clocks. The model now applies that
rule (``WINDOW_END_EDGES`` and ``MISMATCH_TAKEN_EDGES``), drops the expected frames of an abandoned
integration and keeps its BSN. A new pulse kind, ``abandon``, shows the outcome in the log.

The new ``late`` run takes a list entry of its own. The sign-off command allows twelve entries, so
the ``release`` sequence now follows the ``reset`` sequence in the ``reset`` run, and ``late`` takes
the release run's place and start state (random, seed 5, at the top). The ``phase`` run's first
mismatch falls inside an integration, and it is now planned as ``abandon``.

=======  =============  ==================================  ===========  ===========
E0       Move (cycles)  Specification                       Model        RTL
=======  =============  ==================================  ===========  ===========
L + 1    2              abandoned, taken at L + 3           abandon      abandoned
L + 2    3              abandoned, taken at L + 4           abandon      abandoned
L + 3    1, 2 and 3     abandoned, taken at L + 5           abandon      abandoned
L + 4    3              kept, taken at L + 6                realign      kept
L + 5    2              kept, taken at L + 7                realign      kept
=======  =============  ==================================  ===========  ===========

The RTL agrees with the specification at every spacing, so no RTL line changed. In each abandoned
case ``STATUS`` read 0x0002 (aligned, not integrating), BSN stayed 0, ``MISMATCH_COUNT`` rose by one
and no frame appeared up to L + 60. The integration that followed five abandoned ones was read out
with BSN 0, and every frame matched the model, which shows that its first window overwrote the
accumulators. The two kept readouts sent 1,024 frames each with BSN 0 and 1. From the log of
bench-late-2::

    late: pulse sync at edge 6722, 6.0 ns, 2 cycles wide: abandon
    late: pulse sync at edge 13260, 10.3 ns, 2 cycles wide: realign
    late: readout of BSN 0 starts at edge 13299
    late: readout complete at edge 22514: 1024 frames in 9216 periods, 0 gaps
    late: 33645 beams and 16384 lag words checked, 2 readouts, 139 register accesses
    BENCH PASS

In both kept cases the first header was offered at L + 42, as without a mismatch. The bench does not
check that edge after a realignment, so this is seen in the log, not checked.

The check failing on bad inputs
-------------------------------

Two damaged copies of the repository, outside it and not committed, ran the same twelve runs:

- bench-late-3: the sequencer lets the window's end win over an abandon on the same edge. The ``late``
  run fails at the first strobe three periods after the last sample, and the other eleven runs pass::

      late: pulse sync at edge 6722, 6.0 ns, 2 cycles wide: abandon
      ERROR register 02 STATUS reads 0006, expected 0002
      ERROR frm_valid high in cycle 27053 with no frame due

- bench-late-4: the model's rule moved by one edge, so that it keeps the integration at three
  periods. The run fails on the plan and on the RTL's status::

      ERROR bench: pulse sync at edge 6722 taken as realign, planned as abandon
      ERROR register 02 STATUS reads 0002, expected 0006

Both end in the watchdog after 40 errors.

The ``late`` run also passed from bench seeds 2 to 6 with zeros, random values and all ones at the
start, and every test of the new list passed from three more random starts (bench-start-2, 39 runs).

Mutants and coverage
--------------------

``signoff run --only lock,design,bench,mutants,coverage -j 4`` ran on each level with the new list
(bench-run-4, bench-cov-4, bench-mut-5). Every run passes at both levels, and the figures are those of
release 1.3, with the same survivors:

==============  ====================  ====================  ====================  ====================
Level           Lines, 1.3 / 1.4      Branches, 1.3 / 1.4   All, 1.3 / 1.4        Control, 1.3 / 1.4
==============  ====================  ====================  ====================  ====================
``xcor_top``    100% / 100% (708)     99.6% / 99.6%         26 / 26 of 30         16 / 16 of 20
                                      (273 of 274)
``xcor_slice``  100% / 100% (209)     100% / 100% (61)      26 / 26 of 30         15 / 15 of 20
==============  ====================  ====================  ====================  ====================

The 1.3 figures are bench-cov-3 and bench-mut-4. The bars are 90% of lines and branches, 26 of 30 and
14 of 20. The top's one uncovered branch is still the mismatch count held at 65,535. No mutant of
either draw was first caught by the ``late`` run, which comes eleventh in each list. ``make
assertions`` passed all 24 runs of the new list with every assertion on (assertions-1), and ``make
assertion-cases`` tripped its three assertions (assertion-cases-1).

What was not run
----------------

The RTL did not change, so synthesis, layout, the four-state check and the gate-level runs were not
repeated. Sign-off's gate-level runs take the new list at the next whole sign-off, so the ``late`` run
has not yet run on a netlist. The model still refuses an aligned strobe from two periods before to
sixteen after a window's last sample as unspecified, as before, and no run uses one there.
