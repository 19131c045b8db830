release-5: the release bars on both levels of release 1.3
==========================================================

``signoff run signoff/NAME.toml --release`` ran on both levels in the clean checkout of commit 1782b53,
each with its own output folder: the slice's with six jobs from 22:06:51 to 22:15:42 UTC (8.9 minutes),
once that checkout's ``make signoff`` (signoff-time-10) had passed the slice's whole sign-off and while
its top sign-off ran, and the top's with eight jobs from 22:21:31 to 22:33:40 UTC (12.2 minutes), after
signoff-time-10 had ended with status 0. They judged the layouts that slice-signoff-19 and
top-signoff-23 signed off, slice-route-14 and top-route-26 on the shorter outlines. The pending list
held only the project's own rows, which name no sign-off check.

===============  ==========  =======================================  ==========
Run              Level       Verdict                                  Time
===============  ==========  =======================================  ==========
slice-release-7  xcor_slice  SIGNOFF PASS, 30 passed, release bars    8.9 min
top-release-5    xcor_top    SIGNOFF PASS, 31 passed, release bars    12.2 min
===============  ==========  =======================================  ==========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release, with no check left unrun; both ``lock`` checks passed, and both
``record`` checks passed (17 of 17 and 20 of 20). Their figures equal those of the sign-off runs (setup
+0.342 and +0.073 ns, hold +0.049 and +0.083 ns, 14.64 and 94.93 mW). The mutant bars passed: 26 of 30
and 15 of 20 at the slice, 26 of 30 and 16 of 20 at the top.

What the release leaves out, from its notes::

    PASS  rtl          7 of 7 items passed, 561 s     (xcor_top)
            note: not a full proof: 132 of 11279 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 613 s     (xcor_top)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

The slice's release gives the same note on the extra rules; its sign-off run (slice-signoff-19) ran
them and passed. The slice's release proved every register of the slice. The top's report also gives
a clock skew figure of 0.850 ns, which none of its checks judges and whose make-up was not analysed;
the specification's skew targets are read from flat timing (at most 0.664 ns within a clock and
0.623 ns at the crossing flops, signoff-time-10). With the release bars passed and every project check
of signoff-time-10 passed, release 1.3 is declared at commit 1782b53.
