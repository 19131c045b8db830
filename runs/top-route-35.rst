top-route-34: release 1.5's top, with the pulse-sync window held to 0.2 ns at both ends
========================================================================================

Release 1.5 changes the top's RTL in the sequencer and the framer, and the slice's only in an
assertion, which synthesis leaves out: the slice's netlist is the same file as release 1.4's, so the
slice's layout (slice-route-15) stands. The constraints now widen the ``smp_sync`` window by 0.2 ns
at the early end as well as the late end (input delay 5.8 ns at ``-min``), and flat timing judges
both ends against 0.2 ns at the slow, typical and fast corners. Every run below is ``make final-top
THREADS=8`` followed by ``make flat-timing``. The new flat case (``make flat-cases``, on
top-route-30) delays the capture flop's clock by 0.15 ns and fails the early end::

    flat_timing: smp_sync window ends, late 0.417 ns, early 0.068 ns, at least 0.200 ns FAIL

Release 1.4's RTL laid out with the new constraints (top-route-30) gave release 1.4's layout again,
with early ends of 0.225, 0.237 and 0.246 ns (slow, typical, fast). The new RTL (top-route-31) missed
the late end at the slow corner::

    flat_timing: setup    clk_smp  -> clk_core   -0.039 ns  smp_sync -> u_clock_gen.sync_capture$_DFF_P_/D FAIL
    flat_timing: smp_sync window ends, late 0.161 ns, early 0.268 ns, at least 0.200 ns FAIL

Insertion delay had risen by about 0.4 ns, and the derates take a share of it from the window. Two
causes were found in the trunk script. The west tap's loads had moved 188 um further from the root,
and the east ``clk_smp`` tap's way to 3,502 um, just over five spacings of 700 um, so the ceiling of
the repeater count gave every branch one more repeater. Rounding the count to the nearest
(top-route-32) restored release 1.4's four and five repeaters, but the taps' floor stayed at 3.415 ns.
That floor came from the west ``clk_smp`` tap, which has no pad: the active set's gate stood in the
south-west corner, 1.8 mm from its furthest registers, and its tree reached 3.49 ns against 3.09 ns
in release 1.4. Each register clock gate now stands at the centre of its registers (top-route-33),
which lowered the floor to 3.258 ns and widened the window's spare at the slow corner from 0.043 to
0.063 ns.

That spare is less than the 0.1 ns step that a data cell or a clock cell moves the window by, so
top-route-33 still missed the late end by 0.011 ns. The ECO's centring step now also tries the sizes
of the leaf buffer that clocks the capture flop, the pulse-sync's second stage and the clock reset
synchronizer::

    eco: capture leaf clkbuf_leaf_26_clock_tap_core_west9445 as sg13g2_buf_2, setup 0.054 ns, hold -0.002 ns
    eco: capture leaf clkbuf_leaf_26_clock_tap_core_west9445 as sg13g2_buf_4, setup 0.040 ns, hold 0.010 ns
    eco: capture leaf clkbuf_leaf_26_clock_tap_core_west9445 as sg13g2_buf_16, setup -0.010 ns, hold 0.064 ns
    eco: capture leaf clkbuf_leaf_26_clock_tap_core_west9445 is sg13g2_buf_4, was sg13g2_buf_8

and top-route-34 met both ends at every corner.

Results
-------

Flat timing, slow corner unless marked:

=============================================  =====================  =====================  =====================
Figure                                         top-route-30           top-route-31           top-route-34
                                               (1.4 RTL)              (1.5 RTL)              (release 1.5)
=============================================  =====================  =====================  =====================
``smp_sync`` ends, slow (late / early)         0.275 / 0.225          0.161 / 0.268          0.238 / 0.212
``smp_sync`` ends, typical                     0.515 / 0.237          0.464 / 0.243          0.483 / 0.242
``smp_sync`` ends, fast                        0.655 / 0.246          not read               0.645 / 0.236
Skew clk_core / clk_acc / clk_smp              0.384 / 0.473 / 0.365  0.406 / 0.519 / 0.272  0.482 / 0.487 / 0.245
Insertion delay, clk_core                      2.93 to 3.31           3.30 to 3.71           3.16 to 3.64
Clock-gate enables, setup                      +0.118 (114)           +0.122 (116)           +0.234 (116)
Flat worst setup / hold                        +0.075 / +0.025        -0.039 / +0.068        +0.038 / +0.012
=============================================  =====================  =====================  =====================

top-route-32 read 0.219 / 0.204 ns at the slow corner and top-route-33 0.189 / 0.265 ns. The worst
flat setup and hold of top-route-34 are both on the ``smp_sync`` capture, where the widening of 0.2 ns
is already taken; every other path keeps at least +0.234 ns of setup (the register file's pair gate
copy in the east region) and +0.069 ns of hold.

What is left
------------

The window keeps only 0.038 ns (late) and 0.012 ns (early) beyond 0.2 ns at the slow corner, and a
layout whose trees come out deeper can miss it: flat timing and sign-off then fail, as top-route-31
and top-route-33 show. Insertion delay is still about 0.25 ns above release 1.4's, because the west
``clk_smp`` tap's local tree remains deeper. ``clk_acc`` keeps 0.063 ns to the goal of 0.55 ns and
``clk_core`` 0.068 ns. The top's sign-off of this layout is top-signoff-30 (SIGNOFF PASS, setup +0.064 ns and hold +0.023 ns, both on the ``smp_sync`` capture). top-signoff-29 failed LVS on a slice GDS that an own check had rewritten after its sign-off, and was stopped.
