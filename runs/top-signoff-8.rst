top-signoff-8: the routed top of top-route-19
=============================================

top-signoff-8 took top-route-19 through the whole sign-off of ``signoff/xcor_top.toml`` with
``--record``, on eight threads, after the slice's own run had passed (slice-signoff-6). Every check
that finished passed::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed

(26 checks in all: lock, design, size, structure, antenna, equiv, crossings, grid, placement, bench,
parasitics, electrical, slack, corners, coverage, macros, clocks, exceptions, constrained, sdc,
routing, gatesim, power, ir, rtl, mutants). The DRC, on the kit's main rules without the extra rules
that the release also leaves out at this size, runs two decks of two threads each. It had reached the
Metal2 rules after 72 minutes and was stopped, so that the session could end between runs. The run
wrote no figures to ``runs/signoff.csv`` and is not a sign-off.

top-drc-1 then ran the DRC, LVS and level checks alone (``--only drc,lvs,levels,goals``, its own
``--out``) on the same layout::

    ERROR lvs          10 of 11 items passed
            error inside/xcor_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The slice's GDS had been written again at 06:18, when a change to the ECO script shared by both levels
re-ran the slice's ECO stage. That stage made the same two routing changes as before, and the slice's
DEF is identical to the one slice-signoff-6 read apart from its header, but the GDS is a new file that
no slice run has signed off. The run's DRC was still going at the end of the session.

==============================  ==========================
Figure                          Value
==============================  ==========================
Setup slack, slow corner        +0.070 ns
Hold slack, fast corner         +0.077 ns (both modes)
Static IR drop                  1.64 mV on VDD (0.14%)
Mutants                         28 of 30 over all modules, 17 of 20 control
Gate-level runs                 24 of 24
==============================  ==========================

Every timing item passed in this run, setup and recovery among them, which top-signoff-4 had left
open, and so did the clock items, among them the port skew that failed top-signoff-7. The project's
own flat timing on the same layout fails on skew within clk_smp (1.228 ns) and on a shift-mode output
hold at beam_data[38] (-0.070 ns), as the pending list records (runs/top-route-14.rst).

After slice-signoff-7 had signed off the slice's GDS again, top-lvs-1 ran the LVS and level checks
alone on top-route-19::

    PASS  lvs          10 of 10 items passed
    PASS  levels       1 of 1 items passed

The top's DRC on this layout is the one check that did not finish in the session.
