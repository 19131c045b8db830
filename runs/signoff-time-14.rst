signoff-time-14: make signoff of release 1.6 from a clean checkout
===================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit 175132e in the project's
folder, with an empty build folder, from 20:43:18 to 21:14:09 UTC on 2026-12-23 (30.9 minutes). CI
(``.ci/run`` in another fresh clone of the same commit, 664 s, ci-17) ran beside its first eleven
minutes. It rebuilt both levels from RTL, ran both sign-offs and every own check, and wrote and
checked the hand-off views and plain constraints (handoff-15). It ended with status 0. The slice's
layout is release 1.5's (slice-route-15, the same synthesized netlist and DEF), and the top's is
top-route-39.

================================================  =====================  =========
Step                                              Start (UTC)            Time
================================================  =====================  =========
Slice from RTL to GDS and its views               20:43:18               1.3 min
Slice sign-off (slice-signoff-29), beside the     20:44:36               14.1 min
top's layout and the own checks
Top sign-off (top-signoff-35), then the hand-off  20:58:42               15.5 min
views and their check (handoff-15)
================================================  =====================  =========

Verdicts and figures::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    utilization: PASSED, 51.6% within 0.5 points of the target of 52%
    scan_shift_top: PASSED
    flat_timing: smp_sync window ends, late 0.257 ns, early 0.275 ns, at least 0.200 ns ok
    flat_timing: smp_sync window ends, late 0.501 ns, early 0.274 ns, at least 0.200 ns ok
    flat_timing: smp_sync window ends, late 0.655 ns, early 0.260 ns, at least 0.200 ns ok
    flat-timing: PASSED
    assertions: PASSED
    feed-points: PASSED
    reset_tree: PASSED
    spares: PASSED
    output_drive: xcor_top: PASSED, 191 outputs, see build/handoff/xcor_top/output_drive.rpt
    handoff-check: PASSED
    signoff: end 2026-12-23T21:14:09Z, status 0

The sign-offs give the figures of slice-signoff-28 and top-signoff-34 (slice setup +0.282 ns, hold
+0.064 ns, 14.54 mW; top setup +0.076 ns, hold +0.067 ns, 95.32 mW), so the layouts were rebuilt the
same. The three window ends above are flat timing's at the slow, typical and fast corners. The
hand-off views keep within 0.105 ns (slice) and 0.098 ns (top) of the sign-off's judged figures.
