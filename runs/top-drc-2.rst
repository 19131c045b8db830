top-drc-2: the top's DRC on top-route-19
========================================

The top's DRC had never finished on its final layout. top-signoff-8 stopped it after 72 minutes, and
top-drc-1 was still running at the end of its session. top-drc-2 ran the DRC alone on the same layout
(``signoff run signoff/xcor_top.toml --only drc``, its own ``--out``, six cores), after slice-signoff-7
had signed off the slice's GDS as it now stands. Layout runs in another folder shared the machine for
part of the time. It finished in 22 minutes::

    PASS  drc          3 of 3 items passed, 1306 s
            note: black boxes, not checked inside: xcor_slice (passed in build/signoff/xcor_slice/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

Cause
-----

Sign-off checks a hardened block inside the top only when nothing shows that the block is clean. The
slice's GDS counts as clean when a passing run of the slice read that same file. In top-signoff-8 and
top-drc-1 the slice's GDS had been written again by a re-run of its ECO stage, so no run vouched for
it. The four slices were then flattened into the top's check, 1.9 mm2 of dense logic each, and the
check ran far beyond an hour. With slice-signoff-7 in place the slices are black boxes, and the
top's own cells, wires and fill are checked. The front-end log shows it: 418,227 poly shapes in
this run, against 3,673,679 in the run that top-drc-1 left unfinished.

The kit's main deck ran as three jobs on the flattened top (the slices removed):

=========================  =========  ========================================
Job                        Time       What it holds
=========================  =========  ========================================
wells (deep mode)          614 s      NW.b and NBL.f, whole nets
front end (tiled)          515 s      active, contact, poly and latch-up tables
back end (tiled)           442 s      metal and via rules
=========================  =========  ========================================

The top's GDS keeps the slice as one cell placed four times, and its own fill is 272,643 two-site
filler cells over the channels and strips.

Fix
---

No change to the layout was needed. ``make signoff`` signs off the slice before the top, and the top's
sign-off must run on the slice GDS that the slice's run read. A re-run of the slice's ECO stage (any
change to ``flow/eco.tcl``, which both levels share) writes a new slice GDS, and the slice's sign-off
must then run again before the top's.
