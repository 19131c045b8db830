top-route-29: release 1.4's layouts with reset trees, clock trunk and spares
=============================================================================

The reset trees (reset-tree-1), the spare groups (spares-1) and the top's clock trunk (top-clock-1) were
built in separate trials. Release 1.4 puts them together at ``THREADS=8``: the slice with its reset tree
and 20 spare groups (slice-route-15), then the top with its reset trees, 40 spare groups and the trunk
on that slice's views.

The first top (top-route-27) met every flat timing figure, but its sign-off (top-signoff-25) failed the
electrical check::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clock_tap_smp_north19221/X 17 (at most 8),
        clock_tap_smp_north29215/X 13 (at most 8)

The tree builder had made the trees of three north-strip ``clk_smp`` taps with a single level, 13 to 17
leaf buffers straight on the tap. Timing repair leaves clock nets alone. ``post_cts.tcl`` now cuts the
loads of any tap over eight into runs along x, each behind a ``sg13g2_buf_16``, before the taps are
balanced, so every branch of the tap gains one stage and the balance takes up its delay
(top-route-28). The trunk's trial top-clock-7, which keeps the gates' own trees from the taps' tree
step and so halves the sizes that the second call gave them, was then taken as well (top-route-29).

The next sign-off (top-signoff-26) failed ``lvs`` and ``levels`` only. An own check run at
``THREADS=4`` after slice-signoff-20 had rerun the slice's ECO, whose script the trunk had changed, so
the slice's GDS was no longer the one its sign-off had judged. The top's DRC then read the slices as
unjudged and took 55 minutes. The slice's ECO was run again at ``THREADS=8``, with the same figures
and the same views, and signed off again (slice-signoff-21) before the top (top-signoff-27).

Results
-------

Flat timing (``make flat-timing``) and sign-off of the same layouts, slow corner unless marked:

================================================  =====================  =====================
Figure                                            release 1.3            release 1.4
                                                  (top-route-26)         (top-route-29)
================================================  =====================  =====================
Skew clk_core / clk_acc / clk_smp                 0.664 / 0.491 / 0.646  0.384 / 0.473 / 0.365
Worst crossing                                    0.623                  0.404
Insertion delay                                   2.60 to 3.39           2.77 to 3.31
Clock-gate enables, setup / hold                  +0.178 / +0.440 (110)  +0.118 / +0.440 (114)
Flat worst setup / hold                           +0.050 / +0.055        +0.075 / +0.069
``smp_sync`` window ends, slow (late / early)     0.250 / 0.281          0.275 / 0.225
``smp_sync`` window ends, fast (late / early)     0.670 / 0.237          0.655 / 0.246
``smp_sync`` window ends, typical                 0.518 / 0.268          0.521 / 0.246
Global route, gcells over capacity                195                    176
Sign-off setup / hold                             +0.073 / +0.083        +0.072 / +0.091
Sign-off clock-skew figure                        0.850                  0.596
Power, block / top's own (mW)                     94.93 / 36.37          96.92 / 38.75
IR drop                                           0.195%                 0.205%
Slice setup / hold (slice-signoff-21)             +0.342 / +0.049        +0.282 / +0.064
Slice utilization                                 51.9%                  51.6%
================================================  =====================  =====================

The typical corner's window ends are sign-off's slacks from ``smp_sync`` to its capture flop plus the
constraints' widening (0.2 ns late, 0.1 ns early)::

    slack  max  setup  0  0.321018  u_clock_gen.sync_capture$_DFF_P_/D  smp_sync
    slack  min  hold   0  0.145701  u_clock_gen.sync_capture$_DFF_P_/D  smp_sync

What is left
------------

The clock-gate enables' worst setup fell to +0.118 ns, at the east region's copy of the register
file's pair gate, whose trunk is the longest. The top's own power rose by 2.4 mW, mostly the trunk's
``sg13g2_buf_16`` repeaters and the tap pads, and stays a listed miss. ``clk_acc`` keeps 0.077 ns to
the goal of 0.55 ns, less than one tap pad.
