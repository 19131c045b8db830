signoff-time-4: make signoff with every output driven from its pin, stopped at the top's sign-off
====================================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit d877f66 with an empty build
folder, on this machine (15 cores, 47 GB), from 23:44 UTC on 2026-12-21. It rebuilt both levels from
RTL (slice-route-13 and trial T19 of outputs-1), ran the slice's sign-off beside the top's layout and
every own check, and started the top's sign-off at 00:16 UTC. That sign-off was stopped after about six
minutes, once its structure and equivalence checks had failed; ``make signoff`` therefore did not reach
the hand-off views, and the run has no status. ``signoff run --release`` ran on the slice in the same
clone beside it (slice-release-4, 18.3 minutes).

The slice
---------

Both runs gave ``SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
and both ``record`` checks held the run to ``runs/signoff.csv`` (17 of 17 items). Excerpts of
slice-signoff-12::

    PASS  equiv        6 of 6 items passed, 254 s
    PASS  power        3 of 3 items passed, 457 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  lvs          10 of 10 items passed, 660 s
    PASS  gatesim      24 of 24 items passed, 692 s
    PASS  mutants      2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1795 s
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s

Setup +0.310 ns and hold +0.076 ns, 14.73 mW on the workload, static IR drop 0.097% (1.16 mV),
coverage 100% of lines and branches, mutants 26 of 30 (86.7%) and 14 of 20 in control logic (70%, on the
bar), 13,081 logic cells.

The own checks
--------------

Every own check of ``make signoff`` passed on these layouts::

    clock_report: PASSED      (slice: insertion 1.20 to 1.67 ns; skew 0.180 ns clk_core, 0.388 ns clk_acc,
                               0.468 ns at crossing flops)
    scan_shift: PASSED        (slice, 2 chains of 1,760)
    scan_shift_top: PASSED    (top, 8 chains of 2,189 to 2,198)
    flat_timing: PASSED (func, slow), (func, fast), (shift, slow), (shift, fast)
    four_state: 1 passed, 0 failed
    assertions: PASSED
    feed-points: PASSED
    utilization: 45.7%, the 52% of RTL freeze missed (a listed miss)

Flat timing across the hierarchy, functional mode: worst setup +0.113 ns and hold +0.114 ns at the slow
corner, hold +0.079 ns at the fast one; insertion 2.39 to 3.19 ns at the slow corner; skew within
``clk_core`` 0.439 ns, ``clk_acc`` 0.534 ns and ``clk_smp`` 0.662 ns, across the slices' edges 0.454 ns
and at crossing flops at most 0.534 ns, each against 0.7 ns. The 110 clock-gate enables keep +0.894 ns
of setup and +0.425 ns of hold. The pulse-sync capture keeps +0.133 ns of setup and +0.114 ns of hold
beyond the constraints' widened window at the slow corner, and +0.465 and +0.151 ns at the fast corner.

The top
-------

The top's sign-off failed two checks before it was stopped::

    FAIL  structure    5 of 7 items passed, 21 s
            fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (load_slew8117, output_drive_189)
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[6]
    FAIL  equiv        6 of 7 items passed, 73 s
            fail loops: only in the final netlist: the loop through scan_out[6], the loop through net8109

Where an output's net also fed the top's own logic (``scan_out[6]`` and ``[7]``), the output buffer step
gave the buffer's pin net a name of its own and left the port's name on the inner net. Commit 8b3d3db
gives the pin net the port's name; the top's layout is then the same but for those names
(top-route-23), and both checks pass on it (outputs-1, T20).

A whole sign-off of top-route-23 with ``--record`` (top-signoff-14) was stopped after 14 minutes, once
it was plain that it would fail. It passed the 22 checks it reached, lock, design, size, structure,
equiv, placement, crossings, grid, macros, parasitics, electrical, slack, routing, bench, corners,
constrained, clocks, exceptions, sdc, coverage, power and gatesim, and failed one::

    FAIL  antenna      0 of 1 items passed, 266 s
            fail nets: 1 nets break an antenna rule: net1446 on Metal3 at u_slice2/smp_phase[0] (ratio 694.48, at most 200.00)

The net carries ``smp_phase[0]`` to ``u_slice2`` and ``u_slice3``, with a diode fixed beside each slice
pin; the router joined the diode at ``u_slice2`` above Metal3. The rtl, mutants, ir, drc, lvs, levels,
goals and record checks did not run, and ``runs/signoff.csv`` keeps the top's figures of top-signoff-13.
The same failure stands on trial T19's layout (a run of the antenna check alone in the clone of this
run). It is listed in ``signoff/pending`` as ``xcor_top:antenna``, and release 1.1 is not declared.
