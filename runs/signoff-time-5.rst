signoff-time-5: make signoff of release 1.1 from a clean checkout
==================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit 3acbd08 with an empty build
folder, on this machine (15 cores, 47 GB), from 01:15 to 02:11 UTC on 2026-12-22 (55.4 minutes). It
rebuilt both levels from RTL (slice-route-13, top-route-24), ran both sign-offs and every own check,
and wrote and checked the hand-off views (handoff-6). It ended with status 0. The release runs of
release-3 and CI ran beside it in the same machine.

================================================  =====================  =========
Step                                              Start (UTC)            Time
================================================  =====================  =========
Slice from RTL to GDS and its views               01:15:41               1.9 min
Slice sign-off (slice-signoff-13), beside the     01:17:36               28.0 min
top's layout and the own checks
Top sign-off (top-signoff-16), then the hand-off  01:45:34               25.5 min
views and their check (handoff-6)
================================================  =====================  =========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``record`` checks held the run to ``runs/signoff.csv``: 17 of 17 figures of the slice and 20 of 20
of the top within 2%. The top's figures were written with ``--record`` on trial T18 of outputs-1
(commit d877f66), whose layout top-route-24 repeats with the four nets of ``scan_out[6]`` and ``[7]``
renamed and 16 buffers beside slice inputs; every figure of this run lies within 0.04% of them.

Excerpts of the top's report::

    PASS  antenna      1 of 1 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  power        3 of 3 items passed, 710 s
            note: each xcor_slice counts with the 14.73 mW of its own run
    PASS  rtl          7 of 7 items passed, 1012 s
            note: not a full proof: 129 of 11279 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1098 s
            note: static, with ideal supplies: VDD at the 484 points of power.sources
    PASS  lvs          10 of 10 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 1412 s
            note: black boxes, not checked inside: xcor_slice (passed in build/signoff/xcor_slice/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1477 s
    PASS  record       20 of 20 items passed, 0 s

Excerpts of the slice's report::

    PASS  equiv        6 of 6 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1795 s
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s

Main figures (ns unless named):

===============================================  ================  ==================
Figure                                           xcor_slice        xcor_top
===============================================  ================  ==================
Setup, slow corner                               +0.310            +0.142
Hold, worst of both modes and corners            +0.076            +0.088
Static IR drop                                   0.097%            0.197%
Power of the sustained workload, typical         14.73 mW          95.07 mW (slices
                                                                   included), 36.14 mW
                                                                   own
Die area                                         1,919,635 um2     9,678,328 um2
Coverage, lines and branches                     100%, 100%        100%, 99.6%
Mutants, all and control                         26 of 30,         26 of 30,
                                                 14 of 20          16 of 20
Logic cells                                      13,081            18,453
===============================================  ================  ==================

The own checks in the same run::

    clock_report: PASSED                          (slice: insertion 1.20 to 1.67 ns, skew 0.180 and 0.388 ns)
    scan_shift: PASSED                            (slice, 2 chains of 1,760)
    scan_shift_top: PASSED                        (top, 8 chains of 2,189 to 2,198)
    flat_timing: PASSED (func, slow)
    flat_timing: PASSED (func, fast)
    flat_timing: PASSED (shift, slow)
    flat_timing: PASSED (shift, fast)
    four_state: 1 passed, 0 failed
    assertions: PASSED
    feed-points: PASSED
    utilization: 45.7%, the 52% of RTL freeze missed (a listed miss)
    output_drive: xcor_slice: PASSED, 66 outputs
    output_drive: xcor_top: PASSED, 191 outputs
    compare_views: xcor_slice: PASSED
    compare_views: xcor_top: PASSED
    handoff-check: PASSED

Flat timing across the hierarchy: worst setup +0.113 ns and hold +0.114 ns at the slow corner, hold
+0.079 ns at the fast corner; insertion 2.39 to 3.19 ns at the slow corner; skew within ``clk_core``
0.439 ns, ``clk_acc`` 0.534 ns and ``clk_smp`` 0.662 ns, across the slices' edges 0.454 ns and at
crossing flops at most 0.534 ns, each against 0.7 ns. The 110 clock-gate enables keep +0.894 ns of setup
and +0.425 ns of hold. The pulse-sync capture keeps +0.133 and +0.114 ns of setup and hold beyond the
constraints' widened window at the slow corner, +0.465 and +0.151 ns at the fast corner, and +0.339 and
+0.161 ns at the typical corner in top-signoff-16: the window keeps at least 0.214 ns for the neighbor's
clock at its early end and 0.333 ns at its late end at every corner, as review finding R10 asks.

The hand-off check (handoff-6) found both abstracts equal to their routed DEFs and the slice's views equal
to those that the top read; every view agrees with sign-off within 0.068 ns and every clock-to-output
arc within 0.039 ns. Every output is driven by a buffer beside its pin: the slice's 66 by buf_2, 11 to
30 um from their pins, the top's 191 by buf_1, within 15.2 um. ``make abstract-compare`` against release
1.0's hand-off (abstracts-3) found the same outline, 217 and 363 pins, 272 and 777 shapes and 236 and 451
pin order rows, none different.
