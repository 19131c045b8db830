signoff-time-7: make signoff of release 1.2 from a clean checkout
==================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit 0978022 with an empty build
folder, on this machine (15 cores, 47 GB), from 03:59 to 05:10 UTC on 2026-12-22 (70.1 minutes). CI ran
beside its first 18 minutes, and the release runs of release-4 beside its last 35. It rebuilt both
levels from RTL, ran both sign-offs and every own check, and wrote and checked the hand-off views and
plain constraints (handoff-8). It ended with status 0.

================================================  =====================  =========
Step                                              Start (UTC)            Time
================================================  =====================  =========
Slice from RTL to GDS and its views               03:59:29               2.2 min
Slice sign-off (slice-signoff-15), beside the     04:01:41               30.6 min
top's layout and the own checks
Top sign-off (top-signoff-18), then the hand-off  04:32:19               37.2 min
views and their check (handoff-8)
================================================  =====================  =========

Verdicts::

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults
    compare_constraints: xcor_slice func: 80 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_slice shift: 64 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_top func: 86 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_top shift: 72 slacks, largest difference 0.0000 ns, passed
    constraint-compare: PASSED
    handoff-check: PASSED
    signoff: end 2026-12-22T05:09:32Z, status 0

The layouts are release 1.1's. The final DEF of each level is the same file as signoff-time-5's, and
each GDS holds the same cells and shapes (KLayout's layout comparison), its bytes differing only in
the header's date. The twelve Liberty views, both abstracts, the SPEF and the pin order tables are the
same files as handoff-6's, and ``make abstract-compare`` against release 1.1's hand-off passes
(abstracts-4). Sign-off's figures therefore equal those of signoff-time-5 to the last digit, and both
``record`` checks held them to ``runs/signoff.csv`` (17 of 17 and 20 of 20).

What the new bench changed in sign-off's own checks:

=========================  ======================  ======================
Check                      xcor_slice              xcor_top
=========================  ======================  ======================
bench                      15 of 15 items          16 of 16 items
coverage, lines            100%                    100%
coverage, branches         100%                    99.6%
mutants, all               26 of 30                26 of 30
mutants, control           15 of 20 (14 in 1.1)    16 of 20
gatesim                    24 of 24                24 of 24
=========================  ======================  ======================

Excerpts of the top's report::

    PASS  antenna      1 of 1 items passed, 238 s
    PASS  gatesim      24 of 24 items passed, 949 s
    PASS  power        3 of 3 items passed, 1107 s
            note: each xcor_slice counts with the 14.73 mW of its own run
    PASS  rtl          7 of 7 items passed, 1479 s
            note: not a full proof: 320 of 11279 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed, 1856 s
    PASS  drc          3 of 3 items passed, 2046 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2049 s
            note: survivor 14 (all): rtl/top/xcor_reg_port.sv:108: u_reg_port.access_load stuck at 1
    PASS  record       20 of 20 items passed, 0 s

Excerpts of the slice's report::

    PASS  rtl          6 of 6 items passed, 359 s
    PASS  mutants      2 of 2 items passed, 1148 s
            note: survivor 1 (all): rtl/slice/xcor_beam_history.sv:51: u_history.history_b is never reset
    PASS  drc          3 of 3 items passed, 1834 s
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s

The top's RTL comparison left 320 of its 11,279 compare points (beamformer products) on random cycles,
against 129 in signoff-time-5; the proofs that time out depend on the machine's load, which the
release runs raised. Every register of the slice was proved. The run took 15 minutes longer than
signoff-time-5 for the same reason.

Main figures (ns unless named), the same as release 1.1's:

===============================================  ================  ==================
Figure                                           xcor_slice        xcor_top
===============================================  ================  ==================
Setup, slow corner                               +0.310            +0.142
Hold, both modes and corners                     +0.076            +0.088
Power, typical corner, workload (mW)             14.73             95.07 (36.14 own)
Static IR drop                                   0.097%            0.197%
Logic cells                                      13,081            18,453
Hand-off views against sign-off                  within 0.040      within 0.068
Plain constraints against the source             0.0000            0.0000
===============================================  ================  ==================

Not run in this session: the kit's extra DRC rules at the top (sign-off leaves them out above 10,000
cells; the slice's sign-off ran them) and metal density at either level.
