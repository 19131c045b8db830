signoff-time-2: make signoff from a clean checkout, both levels signed off
==========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit 26a5d06 with an empty build
folder, on this machine (15 cores, 47 GB). The three builds of flow-rc-3 ran beside it from 12:38 to
13:20, in another folder. It rebuilt both levels, ran both sign-offs and every own check, and
wrote and checked the hand-off views in 67.0 minutes (4,021 s), with exit status 0:

================================================  =====================  =========
Step                                              Start (UTC)            Time
================================================  =====================  =========
Slice from RTL to GDS and its views               12:36:26               1.9 min
Slice sign-off (slice-signoff-9), beside the      12:38:17               36.0 min
top's layout and the own checks
Top sign-off (top-signoff-11)                     13:14:17               28.4 min
Hand-off views and their check (handoff-3)        13:42:42               0.8 min
================================================  =====================  =========

The layouts are those of signoff-time-1 at eight threads, slice-route-11 and top-route-21: both
sign-offs' ``record`` checks hold the run's figures to ``runs/signoff.csv``, where the figures of
slice-signoff-8 and top-signoff-10 stand, and both passed.

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

Excerpts of the top's report::

    PASS  slack        42 of 42 items passed, 257 s
            note: timed by the project's Liberty views as given, not flat: xcor_slice
    PASS  ir           2 of 2 items passed, 1335 s
            note: static, with ideal supplies: VDD at the 484 points of power.sources; VSS at the 484 points of power.sources
    PASS  lvs          10 of 10 items passed, 1506 s
            note: black boxes, not checked inside: xcor_slice (passed in build/signoff/xcor_slice/report.json)
    PASS  drc          3 of 3 items passed, 1606 s
            note: black boxes, not checked inside: xcor_slice (passed in build/signoff/xcor_slice/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    figures: ... power_mw=197.99 period_ns=5.714 setup_slack_ns=0.1277 hold_slack_ns=0.091457 timed_endpoints=18003 ...

Excerpts of the slice's report::

    PASS  ir           2 of 2 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 2156 s
            note: density was not checked
    figures: ... power_mw=38.318 period_ns=5.714 setup_slack_ns=0.11671 hold_slack_ns=0.051647 timed_endpoints=18184 ...

Main figures (ns unless named):

===============================================  ================  ================
Figure                                           xcor_slice        xcor_top
===============================================  ================  ================
Setup, slow corner                               +0.117            +0.128
Hold, worst of both modes and corners            +0.052            +0.091
Static IR drop, VDD and VSS                      0.115%, 0.063%    0.238%, 0.170%
Power of the sustained workload, typical         38.32 mW          198 mW (slices
                                                                   included)
Die area                                         1,919,635 um2     9,678,328 um2
DRC rules                                        862 (main and     main rules; slices
                                                 extra)            as black boxes
===============================================  ================  ================

The own checks in the same run all passed::

    clock_report: PASSED                          (slice: insertion delay and skew)
    scan_shift: PASSED                            (slice, 2 chains)
    utilization: PASSED, 52.3% within 0.5 points of the target of 52%
    scan_shift_top: PASSED                        (top, 8 chains)
    flat_timing: PASSED (func, slow)
    flat_timing: PASSED (func, fast)
    flat_timing: PASSED (shift, slow)
    flat_timing: PASSED (shift, fast)
    four_state: 1 passed, 0 failed
    assertions: PASSED                            (24 runs, 9 assertion sites)
    feed-points: PASSED                           (484 feed points a net)
    handoff-check: PASSED

Flat timing across the hierarchy, functional mode at the slow corner: worst setup +0.082 ns (inside
``u_slice0``), skew within ``clk_core`` 0.525 ns, ``clk_acc`` 0.507 ns and ``clk_smp`` 0.588 ns, and
at crossing flops at most 0.438 ns (``clk_smp`` to ``clk_core``), each against 0.7 ns.

The hand-off check (handoff-3) found both abstracts equal to their routed DEFs (215 and 361 signal
pins in side, layer and position; 9 and 10, 44 and 44 supply straps), the slice's views equal to those
that the top's sign-off and flat timing read, and each Liberty view's port timing within 0.055 ns of
slice-signoff-9 and within 0.13 ns of top-signoff-11 at all three corners, the model the more
pessimistic where they differ most.
