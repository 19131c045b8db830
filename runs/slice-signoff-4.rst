slice-signoff-4: the slice signed off at RTL freeze
===================================================

The routed slice of slice-route-7 (960 x 2,003.4 um, the layout of slice-route-2 built again) went
through the whole sign-off of ``signoff/xcor_slice.toml`` with ``--record``, on five threads beside
other runs, in 41 minutes. It passes every check::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xcor_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The gate-level runs, which failed in slice-signoff-2 from a random power-up state, pass from three
random starts and from all ones, on the synthesized and on the routed netlist, with the top's RTL
around the slice. slice-signoff-3, the same layout with the same RTL one run earlier, failed only
because the pending list still held the gate-level row.

==========================  ==========================
Figure                      Value
==========================  ==========================
Setup slack, slow corner    +0.099 ns
Hold slack, fast corner     +0.054 ns
Clock latency, skew         1.404 ns, 0.099 ns
Port skew                   0.059 ns
Clock slew at registers     63 ps
Static IR drop              1.49 mV (0.124%)
Power (workload)            38.5 mW
Cells placed                25,242
Logic cells (synthesis)     18,358 (3,520 registers)
Coverage                    100% of lines and branches
Mutants                     28 of 30, 16 of 20 in control logic
==========================  ==========================

The surviving control mutants are of the kinds that the verification guide lists under Coverage and
mutants (among them ``xcor_lag_mac``'s ``product_valid``, ``xcor_gate_buffer``'s ``draining`` and
``copy``).
