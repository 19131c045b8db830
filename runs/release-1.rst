release-1: the release bars on both signed-off levels
=====================================================

``signoff run signoff/NAME.toml --release`` ran on both levels in the clean checkout of commit 26a5d06
right after its ``make signoff`` (signoff-time-2), each with its own output folder and six jobs, side by
side, with CI running beside them for the first 21 minutes. They judged the layouts that
slice-signoff-9 and top-signoff-11 had signed off, slice-route-11 and top-route-21, with the pending
list empty.

===============  ==========  =======================================  ==========
Run              Level       Verdict                                  Time
===============  ==========  =======================================  ==========
slice-release-2  xcor_slice  SIGNOFF PASS, 30 passed, release bars    1,684 s
top-release-1    xcor_top    SIGNOFF PASS, 31 passed, release bars    2,261 s
===============  ==========  =======================================  ==========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release, with no check left unrun. Their figures equal those of the
sign-off runs (setup +0.117 and +0.128 ns, hold +0.052 and +0.091 ns, 38.32 and 198 mW).

What the release leaves out, from its notes::

    PASS  drc          3 of 3 items passed, 1932 s
            note: black boxes, not checked inside: xcor_slice (passed in build/signoff/xcor_slice/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

The slice's release gives the same note on the extra rules; its sign-off run (slice-signoff-9) ran
them and passed. Under the load of the two runs and CI, the top's comparison of RTL and netlist left
320 of 11,279 compare points on random cycles instead of 88 in top-signoff-11, and passed.
