slice-signoff-1: whole sign-off of the routed slice
===================================================

The routed slice of slice-route-2 (``build/xcor_slice/final.def`` and ``final.gds``) went through the
whole sign-off of ``signoff/xcor_slice.toml`` in 45 minutes on four threads. Every check of the layout
and its netlist passes:

======================================  ========  ==============================================
Checks                                  Verdict   Note
======================================  ========  ==============================================
lock, design, size, structure           pass      the lockup latch is allowed by name
placement, grid, antenna, routing       pass      no router marker
macros, parasitics, electrical          pass
slack, corners, clocks                  pass      setup +0.099 ns, hold +0.054 ns
sdc, exceptions, constrained            pass
equiv, rtl                              pass      scan held off by ``scan_en`` at 0
crossings                               pass
drc, lvs                                pass      main and extra rules; density not checked
power, ir                               pass      38.5 mW, 1.50 mV (0.125%)
bench, coverage, mutants, gatesim       fail      the top's register port tests, below
record                                  fail      no row in ``runs/signoff.csv`` yet
======================================  ========  ==============================================

The testbench runs the top with this slice inside. Four of its tests fail on the RTL alone, so the
same failures appear in coverage, mutants and the gate-level runs::

    fail run/test=reset: BENCH FAIL 113 errors, after: [106748.948 ns] ERROR reg_ack rose for a
        request held through reset
    fail run/test=restart: BENCH FAIL 1217 errors, after: [17984.287 ns] ERROR register 02 STATUS
        reads 0012, expected 0002

``reg_ack`` and ``STATUS`` belong to the top's register port and register file, which changed in the
same period. The gate-level runs add one more failure, only from a start with every register at 1::

    fail synth/test=workload: fails from ones: BENCH FAIL 1 errors, after: [0.000 ns] ERROR frm_valid
        high in cycle 0 with no frame due

It appears on the synthesized netlist as well as on the routed one, and ``frm_valid`` comes from the
top's framer, so the layout does not cause it either.

Not checked: metal density (the fill is cells only), and the chains at the top.
