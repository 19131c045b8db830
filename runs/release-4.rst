release-4: the release bars on both levels of release 1.2
==========================================================

``signoff run signoff/NAME.toml --release`` ran on both levels in the clean checkout of commit 0978022,
each with its own output folder and six jobs, beside that checkout's ``make signoff`` (signoff-time-7):
the slice's from 04:35 UTC and the top's from 04:36 UTC, once the slice's whole sign-off had passed, so
that the top's ``levels`` check could read it. They judged the layouts that slice-signoff-15 and
top-signoff-18 signed off, release 1.1's slice-route-13 and top-route-24 rebuilt the same. The pending
list held only the project's own rows, which name no sign-off check.

===============  ==========  =======================================  ==========
Run              Level       Verdict                                  Time
===============  ==========  =======================================  ==========
slice-release-6  xcor_slice  SIGNOFF PASS, 30 passed, release bars    26.8 min
top-release-4    xcor_top    SIGNOFF PASS, 31 passed, release bars    39.3 min
===============  ==========  =======================================  ==========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release, with no check left unrun, and both ``record`` checks passed
(17 of 17 and 20 of 20). Their figures equal those of the sign-off runs (setup +0.310 and +0.142 ns,
hold +0.076 and +0.088 ns, 14.73 and 95.07 mW). The mutant bars passed with the new bench: 26 of 30 and
15 of 20 at the slice, 26 of 30 and 16 of 20 at the top.

What the release leaves out, from its notes::

    PASS  rtl          7 of 7 items passed, 508 s     (xcor_slice)
            note: not a full proof: 256 of 11889 compare points rest on 20000 random cycles
    PASS  rtl          7 of 7 items passed, 1654 s    (xcor_top)
            note: not a full proof: 129 of 11279 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2063 s    (xcor_top)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The slice's release gives the same note on the extra rules; its sign-off run (slice-signoff-15) ran
them and passed, and proved every register of the slice, which the release, run beside two other
sign-offs, left partly on random cycles (the lag products). With the release bars passed and every
project check of signoff-time-7 passed, the constraint comparison included, release 1.2 is declared at
commit 0978022.
