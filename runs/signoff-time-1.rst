signoff-time-1: make signoff from a clean checkout
==================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 13e21b0 with an empty build folder, on this
machine (15 cores, 47 GB), beside other layout runs and CI for part of the time. It rebuilt both levels
and ran both sign-offs and the own checks in 72.6 minutes (4,355 s):

================================================  =====================  =========
Step                                              Start (UTC)            Time
================================================  =====================  =========
Slice from RTL to GDS and its views               10:27:36               3.5 min
Slice sign-off, beside the top's layout           10:31:04               37.5 min
and own checks (clock, scan, utilization, flat
timing, four-state, assertions, feed points)
Top sign-off                                      11:08:36               31.6 min
Hand-off views                                    11:40:11               stopped
================================================  =====================  =========

The top's layout and the own checks took 30 minutes of the slice's sign-off and all passed. The layouts
repeat those of the scratch builds exactly: the slice's DEF equals slice-route-10's and the top's equals
the last build of top-route-20. They are named slice-route-11 and top-route-21 here.

Results::

    SIGNOFF PASS xcor_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  record       14 of 20 items passed, 0 s
    SIGNOFF FAIL xcor_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    make[1]: *** No rule to make target 'build/handoff/xcor_slice/xcor_slice.lef', needed by 'handoff'.  Stop.

Every check of the top's layout passed: setup +0.128 ns, hold +0.091 ns, DRC in 3.4 minutes of the run
(1,824 s after its start, with the slices as black boxes), LVS, IR 0.238% on VDD at the TopMetal2 feed
points, mutants 28 of 30 and 17 of 20. The one failure, ``record``, holds the run's main figures to
``runs/signoff.csv``, whose top rows were still those of top-signoff-4 (setup -0.078 ns, 3,663
excepted endpoints). The figures are recorded with the top's release run, so that the next clean run
compares with this layout. The hand-off had no rule for its abstract, which a build folder that already
held one had hidden. Both are fixed in fe621dc and the runs after it.

The slice's lock check read N/A because the clone stood in a folder without the specification's lock
beside it; the top's, run later, compared it and passed.

CI (``.ci/run`` in a fresh clone of 13e21b0, four threads, beside this run) passed in 1,210 s.
