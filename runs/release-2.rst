release-2: the release bars on both levels of the 1.1 candidate
================================================================

``signoff run signoff/NAME.toml --release`` ran on both levels in the clean checkout of commit e3d0f35
right after its ``make signoff`` (signoff-time-3), each with its own output folder and six jobs, side
by side, with CI running beside them for 18 minutes. They judged the layouts that slice-signoff-10 and
top-signoff-12 had signed off, slice-route-12 and top-route-22. The pending list held only the
project's own rows, which name no sign-off check.

===============  ==========  =======================================  ==========
Run              Level       Verdict                                  Time
===============  ==========  =======================================  ==========
slice-release-3  xcor_slice  SIGNOFF PASS, 30 passed, release bars    about 1,220 s
top-release-2    xcor_top    SIGNOFF PASS, 31 passed, release bars    about 1,870 s
===============  ==========  =======================================  ==========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release, with no check left unrun, and both ``record`` checks passed
(17 of 17 and 20 of 20). Their figures equal those of the sign-off runs (setup +0.136 and +0.110 ns,
hold +0.057 and +0.060 ns, 14.64 and 96.03 mW).

What the release leaves out, from its notes::

    PASS  drc          3 of 3 items passed, 1501 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1615 s
            note: not a full proof: 132 of 11279 compare points rest on 20000 random cycles

The slice's release gives the same note on the extra rules; its sign-off run (slice-signoff-10) ran
them and passed. The release bars pass, but the project's hand-off check failed in signoff-time-3
(handoff-4), so release 1.1 is not declared.
