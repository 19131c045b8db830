signoff-time-13: make signoff of release 1.5 from a clean checkout
===================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit 6befb10 in the project's
folder, with an empty build folder, from 16:49:54 to 17:19:39 UTC on 2026-12-23 (29.8 minutes). CI
(``.ci/run`` in another fresh clone of the same commit, 678 s, ci-16) ran beside its first eleven
minutes. It rebuilt both levels from RTL, ran both sign-offs and every own check, and wrote and
checked the hand-off views and plain constraints (handoff-14). It ended with status 0. The slice's
layout is release 1.4's (the same synthesized netlist and DEF), and the top's is top-route-35.

================================================  =====================  =========
Step                                              Start (UTC)            Time
================================================  =====================  =========
Slice from RTL to GDS and its views               16:49:54               1.2 min
Slice sign-off (slice-signoff-27), beside the     16:51:05               13.9 min
top's layout and the own checks
Top sign-off (top-signoff-33), then the hand-off  17:04:59               14.7 min
views and their check (handoff-14)
================================================  =====================  =========

Verdicts and figures::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults
    utilization 51.6% of the core less the macros (735994 um2), 55.8% of the rows (680569 um2)
    scan_shift_top: 8 of 8 chains passed
    flat_timing: smp_sync window ends, late 0.243 ns, early 0.208 ns, at least 0.200 ns ok
    flat_timing: smp_sync window ends, late 0.486 ns, early 0.239 ns, at least 0.200 ns ok
    flat_timing: smp_sync window ends, late 0.647 ns, early 0.234 ns, at least 0.200 ns ok
    flat-timing: PASSED
    assertions: 24 of 24 runs passed, 0 assertions not shown to be evaluated
    four_state: 1 passed, 0 failed
    feed-points: PASSED
    reset_tree: PASSED (slice and top, each after placement, clock tree, global route and routing)
    spares: PASSED
    func   slow_1p08V_125C  clk_core insertion, max   3508  +0.112  +0.112  clk_core (3.296, 3.184)
    handoff-check: PASSED
    signoff: end 2026-12-23T17:19:39Z, status 0

The sign-offs give the figures of slice-signoff-26 and top-signoff-32 (slice setup +0.282 ns, hold
+0.064 ns, 14.54 mW; top setup +0.069 ns, hold +0.019 ns, 98.52 mW), so the layouts were rebuilt the
same. The three window ends above are flat timing's at the slow, typical and fast corners.

signoff-time-12, the same target on commit 7fc04b6 (top-route-34), passed both sign-offs and every
other own check but failed the hand-off check on the top's maximum insertion delay (0.274 ns over
the sign-off's, limit 0.25 ns), which top-route-35 mends.

``make abstract-compare`` against release 1.4's hand-off, rebuilt from 7d1f24d on this machine,
found the planned outlines and every pin of both levels in the same edge, order and place
(abstracts-7).
