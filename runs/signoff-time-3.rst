signoff-time-3: make signoff of the 1.1 candidate from a clean checkout
=======================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit e3d0f35 with an empty build
folder, on this machine (15 cores, 47 GB), from 19:31 to 20:29 UTC (58.0 minutes). It rebuilt both
levels (slice-route-12, top-route-22), ran both sign-offs and every own check, and wrote and checked
the hand-off views (handoff-4). Both sign-offs passed. The run ended with status 1, because the
hand-off check failed.

================================================  =====================  =========
Step                                              Start (UTC)            Time
================================================  =====================  =========
Slice from RTL to GDS and its views               19:31:01               2.0 min
Slice sign-off (slice-signoff-10), beside the     19:32:59               29.8 min
top's layout and the own checks
Top sign-off (top-signoff-12)                     20:02:48               25.3 min
Hand-off views and their check (handoff-4)        20:28:12               0.8 min
================================================  =====================  =========

An earlier clean run of commit 8c99e65 was stopped during the slice's sign-off, after its electrical
check had found seven slice inputs without a buffer (port_buffers). Commit 5f54368 buffers such ports
again after repair at global route, and f4cddb9 keeps the pulse-sync pin's one cell for the ECO's
centring step. The figures in ``runs/signoff.csv`` were then written by ``signoff run --record`` on the
same layouts that this run built again (commit e3d0f35), and both ``record`` checks here held the run
to them: 17 of 17 and 20 of 20 figures within 2%.

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

Excerpts of the top's report::

    PASS  slack        42 of 42 items passed, 338 s
    PASS  power        3 of 3 items passed, 795 s
            note: each xcor_slice counts with the 14.64 mW of its own run
    PASS  rtl          7 of 7 items passed, 1125 s
            note: not a full proof: 132 of 11279 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1216 s
            note: static, with ideal supplies: VDD at the 484 points of power.sources
    PASS  drc          3 of 3 items passed, 1497 s
            note: black boxes, not checked inside: xcor_slice (passed in build/signoff/xcor_slice/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  record       20 of 20 items passed, 0 s

Excerpts of the slice's report::

    PASS  equiv        6 of 6 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1784 s
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s

Main figures (ns unless named):

===============================================  ================  ==================
Figure                                           xcor_slice        xcor_top
===============================================  ================  ==================
Setup, slow corner                               +0.136            +0.110
Hold, worst of both modes and corners            +0.057            +0.060
Static IR drop, VDD and VSS                      0.087%, 0.066%    0.165%, 0.135%
Power of the sustained workload, typical         14.64 mW          96.03 mW (slices
                                                                   included), 37.48 mW
                                                                   own
Die area                                         1,919,635 um2     9,678,328 um2
Coverage, lines and branches                     100%, 100%        100%, 99.6%
Mutants, all and control                         26 of 30,         26 of 30,
                                                 14 of 20          16 of 20
Logic cells                                      13,081            18,639
===============================================  ================  ==================

The own checks in the same run::

    clock_report: PASSED                          (slice: insertion 1.24 to 1.69 ns, skew 0.191 and 0.353 ns)
    scan_shift: PASSED                            (slice, 2 chains of 1,760)
    scan_shift_top: PASSED                        (top, 8 chains of 2,189 to 2,198)
    flat_timing: PASSED (func, slow)
    flat_timing: PASSED (func, fast)
    flat_timing: PASSED (shift, slow)
    flat_timing: PASSED (shift, fast)
    four_state: 1 passed, 0 failed
    assertions: PASSED                            (24 runs, 9 assertion sites)
    feed-points: PASSED                           (484 feed points a net)
    utilization: 45.1%, the 52% of RTL freeze missed (a listed miss)
    handoff-check: FAILED

Flat timing across the hierarchy, functional mode at the slow corner: worst setup +0.069 ns and hold
+0.112 ns, both at the pulse-sync capture beyond the constraints' widening of its window; skew within
``clk_core`` 0.512 ns, ``clk_acc`` 0.485 ns and ``clk_smp`` 0.643 ns, and at crossing flops at most
0.495 ns, each against 0.7 ns. The 110 clock-gate enables keep +0.242 ns of setup.

The hand-off check (handoff-4) found both abstracts equal to their routed DEFs and the slice's views
equal to those that the top read, but 11 Liberty arcs more than 0.25 ns from sign-off::

    FAIL slow_1p08V_125C clock to output, late: rd_data[9] 2.167 ns in the Liberty, 2.822 ns from the sign-off
    FAIL typ_1p20V_25C clock to output, late: rd_data[9] 1.356 ns in the Liberty, 1.735 ns from the sign-off
    FAIL shift slow_1p08V_125C clock to output, early: scan_out[4] 5.916 ns in the Liberty, 6.292 ns from the sign-off
    FAIL shift slow_1p08V_125C clock to output, early: scan_out[5] 5.827 ns in the Liberty, 6.150 ns from the sign-off

The slice's ``rd_data[9]`` leaves through a buf_1 output buffer that drives 0.169 pF of wire with a
1.06 ns slew at the slow corner, and the timing view reads that arc 0.655 ns early, the optimistic
side. Its other 65 outputs stay within 0.06 ns. The top's shift views read two ``scan_out`` early arcs
up to 0.375 ns before sign-off, the pessimistic side for the chip's hold. The items stay open in
``signoff/pending`` (``handoff_views``), so release 1.1 is not declared.
