release-6: the release bars on both levels of release 1.4
==========================================================

``signoff run signoff/NAME.toml --release`` ran on both levels in the clean checkout of commit 7d1f24d,
each with its own output folder: the slice's with six jobs from 03:55:26 to 04:08:36 UTC (13.2 minutes),
once that checkout's ``make signoff`` (signoff-time-11) had passed the slice's whole sign-off and while
its hand-off check ran, and the top's with eight jobs from 03:56:33 to 04:13:29 UTC (16.9 minutes),
after signoff-time-11 had ended with status 0. They judged the layouts that slice-signoff-22 and
top-signoff-28 signed off, slice-route-15 and top-route-29. The pending list held only the project's
own rows, which name no sign-off check.

===============  ==========  =======================================  ==========
Run              Level       Verdict                                  Time
===============  ==========  =======================================  ==========
slice-release-8  xcor_slice  SIGNOFF PASS, 30 passed, release bars    13.2 min
top-release-6    xcor_top    SIGNOFF PASS, 31 passed, release bars    16.9 min
===============  ==========  =======================================  ==========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``lock`` checks passed (2 of 2) and both ``record`` checks passed (17 of 17 and 20 of 20), so
their figures equal those of the sign-off runs (setup +0.282 and +0.072 ns, hold +0.064 and +0.091 ns,
14.54 and 96.92 mW). The mutant bars passed: 26 of 30 and 15 of 20 at the slice, 26 of 30 and 16 of 20
at the top.

What the release leaves out, from its notes::

    PASS  drc          3 of 3 items passed, 907 s     (xcor_top)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

The slice's release gives the same note on the extra rules; its sign-off run (slice-signoff-22) ran
them and passed. With the release bars passed and every project check of signoff-time-11 passed,
release 1.4 is declared at commit 7d1f24d.
