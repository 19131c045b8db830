signoff-time-11: make signoff of release 1.4 from a clean checkout
===================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit 7d1f24d in the project's
folder, with an empty build folder, on this machine (15 cores, 47 GB), from 03:24:50 to 03:56:10 UTC on
2026-12-23 (31.3 minutes). CI (``.ci/run`` in another fresh clone of the same commit, 606 s) ran beside
its first ten minutes. It rebuilt both levels from RTL with the reset trees, the spare groups and the
top's clock trunk, ran both sign-offs and every own check, and wrote and checked the hand-off views
and plain constraints (handoff-11). It ended with status 0.

================================================  =====================  =========
Step                                              Start (UTC)            Time
================================================  =====================  =========
Slice from RTL to GDS and its views               03:24:50               1.2 min
Slice sign-off (slice-signoff-22), beside the     03:26:00               12.1 min
top's layout and the own checks
Top sign-off (top-signoff-28), then the hand-off  03:38:06               18.1 min
views and their check (handoff-11)
================================================  =====================  =========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults
    clock_report: PASSED
    utilization: PASSED, 51.6% within 0.5 points of the target of 52%
    scan_shift: PASSED
    scan_shift_top: PASSED
    flat-timing: PASSED
    assertions: PASSED
    feed-points: PASSED
    reset_tree: PASSED (slice and top, each after placement, clock tree, global route and routing)
    spares: PASSED
    compare_constraints: xcor_slice func: 80 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_slice shift: 64 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_top func: 86 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_top shift: 72 slacks, largest difference 0.0000 ns, passed
    handoff-check: PASSED
    signoff: end 2026-12-23T03:56:10Z, status 0

Both ``lock`` checks passed (2 of 2 locked files unchanged) and both ``record`` checks held the
figures to ``runs/signoff.csv``, whose rows slice-signoff-21 and top-signoff-27 wrote on the same
layouts (slice-route-15 and top-route-29). The figures below equal theirs.

=====================================  ==========================  ==========================
Figure                                 xcor_slice                  xcor_top
=====================================  ==========================  ==========================
Setup, slow corner                     +0.282 ns                   +0.072 ns
Hold, all corners and modes            +0.064 ns                   +0.091 ns
Power on the workload, typical         14.54 mW                    96.92 mW (38.75 mW own)
Static IR drop, VDD and VSS            0.093%, 0.086%              0.205%, 0.109%
Cell area                              379,576 um2                 487,504 um2
Wire length                            1.299 m                     3.264 m
Die area                               1,818,029 um2               9,212,632 um2
Logic cells, buffers and ties aside    13,081                      18,653
Sign-off's clock-skew figure           0.177 ns                    0.596 ns (0.850 ns in 1.3)
Coverage, lines and branches           100%, 100%                  100%, 99.6%
Mutants, all and control               26 of 30, 15 of 20          26 of 30, 16 of 20
=====================================  ==========================  ==========================

Excerpts of the top's report::

    PASS  rtl          registers: 3366 of 3500 registers' next states proved equal to the RTL
            note: not a full proof: 134 of 11279 compare points rest on 20000 random cycles
    PASS  drc          ran 590 KLayout rules
            note: black boxes, not checked inside: xcor_slice (passed in .../signoff/xcor_slice/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  ir           drop/VDD 0.20517 % (at most 1.5), 2.46 mV

Excerpts of the slice's report::

    PASS  rtl          registers: 3521 of 3521 registers' next states proved equal to the RTL
    PASS  drc          ran 862 KLayout rules (main and extra)
            note: density was not checked

Own checks of the same run, at the slow corner unless named:

- Flat timing across the hierarchy in both modes at the slow and fast corners: worst setup
  +0.075 ns (``smp_sync``, beyond its widened window), worst hold +0.069 ns (fast corner); the 114
  clock-gate enables keep +0.118 ns of setup and +0.440 ns of hold.
- Insertion delay 2.768 to 3.309 ns at the top (1.226 to 1.436 ns fast), skew 0.384 ns
  (``clk_core``), 0.473 ns (``clk_acc``) and 0.365 ns (``clk_smp``), at most 0.404 ns at the crossing
  flops. The slice's clock report gives 1.159 to 1.608 ns, skew 0.164 and 0.384 ns, 0.383 ns at its
  crossings.
- The ``smp_sync`` window ends 0.275 ns late and 0.225 ns early at the slow corner and 0.655 and
  0.246 ns at the fast corner. At the typical corner sign-off gives 0.521 and 0.246 ns.
- The routed slice's standard cells take 51.6% of the core less the memories (379,576 um2 of
  735,994 um2), the 20 spare groups (3,302 um2) counted.
- The reset trees have 516 buffers in the slice and 400 at the top at every stage, and every spare
  group of both levels is whole, unresized and tied.
- Scan shift through the slice's two chains of 1,760 and the top's eight of 2,189 to 2,198 flops.
- The feed points: 440 of each net on 10 TopMetal2 straps, the committed table.
- The hand-off: every output driven by a buffer within 31.3 um (slice) and 14.3 um (top) of its pin,
  every judged view figure within 0.105 ns (slice, ``seq_gate[3]`` input setup) and 0.113 ns (top,
  ``frm_ready`` input setup) of sign-off, every plain constraint file within 0.0000 ns of the source
  constraints.

``make abstract-compare`` against release 1.3's hand-off (abstracts-6) found the same outlines, the
same 217 slice and 363 top pins with no pin moved, and the same pin order tables.

A first start of this run at 67b23fe was stopped after two minutes, because CI in a clone of that
commit had failed the placed slice's utilization range (48.8% against a floor of 48.8%), which 7d1f24d
moves to 48.3% to 49.3%. That commit changes nothing that ``make signoff`` reads.
