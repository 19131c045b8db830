signoff-time-6: make signoff with the plain hand-off constraints, before the new bench
=====================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit d9de928 with an empty build
folder, from 02:56 to 03:59 UTC on 2026-12-22 (62.4 minutes), beside the mutant runs of the new bench
(bench-mut-3 and bench-mut-4 on four threads). The commit has the plain hand-off constraints and their
comparison, and release 1.1's bench. It ended with status 0:

    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults
    compare_constraints: xcor_slice func: 80 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_slice shift: 64 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_top func: 86 slacks, largest difference 0.0000 ns, passed
    compare_constraints: xcor_top shift: 72 slacks, largest difference 0.0000 ns, passed
    handoff-check: PASSED

Both layouts came out equal to release 1.1's (signoff-time-5, commit 3acbd08): the final DEF of each
level is the same file, and each GDS holds the same cells and shapes (KLayout's layout comparison), its
bytes differing only in the header's date. The twelve Liberty views are the same files as 1.1's, and the
abstracts and pin order tables equal them (``make abstract-compare``). Sign-off's figures equal those
of signoff-time-5 to the last digit: setup +0.310 and +0.142 ns, hold +0.076 and +0.088 ns, 14.73 mW
and 95.07 mW. The hand-off netlist of this commit still lacked the antenna diodes (fixed at 9a44f79),
and OpenSTA's sessions reported the SPEF's diode pins as missing. At that commit the check failed only
on warnings that named the constraints file, so it passed.

This run is not the release run: the bench changed after it (b492700). signoff-time-7 is.
