signoff-time-10: make signoff of release 1.3 from a clean checkout
===================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit 1782b53 with an empty build
folder, on this machine (15 cores, 47 GB), from 21:40 to 22:09 UTC on 2026-12-22 (28.6 minutes). CI
(``.ci/run`` in another fresh clone, 586 s) ran beside its first ten minutes, and the slice's release
run of release-5 beside its last two. It rebuilt both levels from RTL on the shorter outlines, ran
both sign-offs and every own check, and wrote and checked the hand-off views and plain constraints
(handoff-10). It ended with status 0.

================================================  =====================  =========
Step                                              Start (UTC)            Time
================================================  =====================  =========
Slice from RTL to GDS and its views               21:40:14               1.7 min
Slice sign-off (slice-signoff-19), beside the     21:41:53               12.1 min
top's layout (4.2 min) and the own checks
Top sign-off (top-signoff-23), then the hand-off  21:54:01               14.8 min
views and their check (handoff-10)
================================================  =====================  =========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults
    utilization: PASSED, 51.9% within 0.5 points of the target of 52%
    clock_report: PASSED
    scan_shift: PASSED
    scan_shift_top: PASSED
    flat-timing: PASSED
    assertions: PASSED
    feed-points: PASSED
    compare_constraints: xcor_slice func: 80 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_slice shift: 64 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_top func: 86 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_top shift: 72 slacks, largest difference 0.0000 ns, passed
    handoff-check: PASSED
    signoff: end 2026-12-22T22:08:49Z, status 0

Both ``lock`` checks passed (3 of 3 items) and both ``record`` checks held the figures to
``runs/signoff.csv`` (17 of 17 and 20 of 20), whose rows slice-signoff-17 and top-signoff-22 wrote on
the same layouts. The layouts are slice-route-14 and top-route-26: the final DEF of each level, the
pin order tables, the hand-off views compared here and the flat timing's clock-pair table are the same
files as those of signoff-time-9 (6d990b3), which differs from 1782b53 only in records.

The figures of release 1.3, from the two reports:

=====================================  ==========================  ==========================
Figure                                 xcor_slice                  xcor_top
=====================================  ==========================  ==========================
Setup, slow corner                     +0.342 ns                   +0.073 ns (``smp_sync``)
Hold, all corners and modes            +0.049 ns                   +0.083 ns
Power on the workload, typical         14.64 mW                    94.93 mW (36.37 mW own)
Static IR drop, VDD and VSS            0.102%, 0.053%              0.195%, 0.118%
Cell area                              382,069 um2                 471,512 um2
Wire length                            1.335 m                     3.277 m
Die area                               1,818,029 um2               9,212,632 um2
Logic cells, buffers and ties aside    13,081                      18,711
Coverage, lines and branches           100%, 100%                  100%, 99.6%
Mutants, all and control               26 of 30, 15 of 20          26 of 30, 16 of 20
=====================================  ==========================  ==========================

Excerpts of the top's report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 530 s
            note: not a full proof: 132 of 11279 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  record       20 of 20 items passed, 0 s

Excerpts of the slice's report::

    PASS  rtl          registers: 3521 of 3521 registers' next states proved equal to the RTL
    PASS  drc          ran 862 KLayout rules (main and extra)
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s

Own checks of the same run, at the slow corner unless named:

- Flat timing across the hierarchy in both modes at the slow and fast corners: worst setup
  +0.050 ns (``smp_sync``, beyond its widened window), worst hold +0.055 ns (a slice's SRAM data
  input, fast corner); the 110 clock-gate enables keep +0.178 ns of setup and +0.440 ns of hold.
- Insertion delay 2.597 to 3.389 ns at the top (1.135 to 1.662 ns fast), skew 0.664 ns
  (``clk_core``), 0.646 ns (``clk_smp``) and 0.491 ns (``clk_acc``), and at most 0.623 ns at the
  crossing flops; the slice's clock report 1.229 to 1.697 ns, skew 0.211 and 0.390 ns, 0.386 ns at
  its crossings.
- The routed slice's standard cells take 51.9% of the core less the memories (382,053 um2 of
  735,994 um2).
- Scan shift through the slice's two chains of 1,760 and the top's eight of 2,189 to 2,198 flops.
- The feed points: 440 of each net on 10 TopMetal2 straps, the committed table.
- The hand-off: every output driven by a buffer within 27.5 um (slice) and 14.3 um (top) of its pin,
  every judged view figure within 0.120 ns of sign-off, every plain constraint file within
  0.0000 ns of the source constraints.

A first start of the same run in a clone outside the project's folder (21:24 to 21:40) was stopped
after its slice sign-off had passed, because sign-off found no lock there to compare (``lock`` not
applicable). The runs signoff-time-8 and signoff-time-9 and the record runs slice-signoff-17 and
top-signoff-22 ran so as well; their figures equal this run's, which compared the lock.
