slice-signoff-5 to slice-signoff-7: the 527-row slice
=====================================================

slice-signoff-5 took the 527-row slice (slice-route-9, rebuilt in place) through the whole sign-off
of ``signoff/xcor_slice.toml``. It failed on one pin and was stopped::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_bank.u_memory_q.u_macro/A_DOUT[30] 64.81 fF (at most 64)

The flow's own extraction, with nominal capacitance and the platform's lowered via resistance, had
kept that net under the limit. The slice's ECO stage (``make eco-slice``) now repairs slew and
capacitance on the slow corner's parasitics as sign-off extracts them, and it added one buffer on
that net (slice-route-10, 437,196 um2, 52.3%).

slice-signoff-6 ran the whole sign-off on slice-route-10 with ``--record``, on six threads beside the
top's layout runs, in 40 minutes, and wrote the slice's figures to ``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS xcor_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The DRC ran the kit's main rules and the extra rules.

==============================  ============================================
Figure                          Value
==============================  ============================================
Setup slack, slow corner        +0.117 ns
Hold slack, fast corner         +0.052 ns
Static IR drop                  1.38 mV on VDD (0.115%), 0.75 mV on VSS
Power (workload)                38.3 mW
Standard-cell area              437,196 um2 (52.3% of the core less memories)
Coverage                        100% of 210 lines and 72 branches
Mutants                         28 of 30 over all modules, 16 of 20 control
==============================  ============================================

The bench ran twelve runs, the realign run among them. The gate-level runs (24) pass from random
starts.

A change to the ECO script, which both levels share, re-ran the slice's ECO stage at 06:18. It made
the same two routing changes, and the slice's DEF is identical to the one slice-signoff-6 read apart
from its header, but the GDS was written again, and the top's LVS then found no sign-off of that file.
slice-signoff-7 ran the whole sign-off again on it with ``--record``, on fourteen threads, in 25
minutes: SIGNOFF PASS, with every figure as in slice-signoff-6.
