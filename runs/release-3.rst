release-3: the release bars on both levels of release 1.1
==========================================================

``signoff run signoff/NAME.toml --release`` ran on both levels in the clean checkout of commit 3acbd08,
each with its own output folder and six jobs, beside that checkout's ``make signoff`` (signoff-time-5):
the slice's from 01:18 UTC, once the slice was built, and the top's from 01:47 UTC, once the slice's
whole sign-off had passed, so that the top's ``levels`` check could read it. CI ran beside them for 17
minutes. They judged the layouts that slice-signoff-13 and top-signoff-16 signed off, slice-route-13 and
top-route-24. The pending list held only the project's own rows, which name no sign-off check.

===============  ==========  =======================================  ==========
Run              Level       Verdict                                  Time
===============  ==========  =======================================  ==========
slice-release-5  xcor_slice  SIGNOFF PASS, 30 passed, release bars    18.2 min
top-release-3    xcor_top    SIGNOFF PASS, 31 passed, release bars    30.1 min
===============  ==========  =======================================  ==========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release, with no check left unrun, and both ``record`` checks passed
(17 of 17 and 20 of 20). Their figures equal those of the sign-off runs (setup +0.310 and +0.142 ns,
hold +0.076 and +0.088 ns, 14.73 and 95.07 mW).

What the release leaves out, from its notes::

    PASS  rtl          7 of 7 items passed, 1017 s
            note: compared only with scan_en = 0, u_slice*/scan_in* = 0
    PASS  drc          3 of 3 items passed, 1402 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The slice's release gives the same note on the extra rules; its sign-off run (slice-signoff-13) ran
them and passed. With the release bars passed and every project check of signoff-time-5 passed, the
hand-off check included, release 1.1 is declared at commit 3acbd08.
