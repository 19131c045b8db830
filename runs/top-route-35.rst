top-route-35: release 1.5's top, with the pulse-sync window held to 0.2 ns at both ends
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

and top-route-34 met both ends at every corner. Its sign-off passed (top-signoff-30), but the clean
run of ``make signoff`` on it (signoff-time-12) failed the hand-off check::

    FAIL slow_1p08V_125C clk_core max insertion 3.462 ns in the Liberty, 3.188 ns signed off
    FAIL shift slow_1p08V_125C scan_clk max insertion 5.889 ns in the Liberty, 5.600 ns signed off

The top's view reaches the slices' registers through their clock pins, and those stood 0.27 ns after
the top's own latest register. The ECO's slice-pin step had found the pins at 1.790, 1.801, 1.763 and
1.889 ns and put a ``sg13g2_buf_4`` (about 0.16 ns) in front of the one more than 0.1 ns early. That
overshot the latest, so the next round buffered two more, and three slices ended 0.1 ns later than
before::

    eco: slice clock arrivals u_slice0/clk_core 1.968 u_slice1/clk_core 1.957 u_slice2/clk_core 1.913 u_slice3/clk_core 1.889

The step now first takes one pad out of the latest pin's tap where that alone brings the four within
0.1 ns, and buffers the early pins only otherwise. On top-route-35 one pad came out of
``u_slice3``'s tap, and the pins stand at 1.790, 1.801, 1.763 and 1.747 ns.

Results
-------

Flat timing, slow corner unless marked:

=============================================  =====================  =====================  =====================  =====================
Figure                                         top-route-30           top-route-31           top-route-34           top-route-35
                                               (1.4 RTL)              (1.5 RTL)                                     (release 1.5)
=============================================  =====================  =====================  =====================  =====================
``smp_sync`` ends, slow (late / early)         0.275 / 0.225          0.161 / 0.268          0.238 / 0.212          0.243 / 0.208
``smp_sync`` ends, typical                     0.515 / 0.237          0.464 / 0.243          0.483 / 0.242          0.486 / 0.239
``smp_sync`` ends, fast                        0.655 / 0.246          not read               0.645 / 0.236          0.647 / 0.234
Skew clk_core / clk_acc / clk_smp              0.384 / 0.473 / 0.365  0.406 / 0.519 / 0.272  0.482 / 0.487 / 0.245  0.311 / 0.462 / 0.240
Insertion delay, clk_core                      2.93 to 3.31           3.30 to 3.71           3.16 to 3.64           3.16 to 3.47
Clock-gate enables, setup                      +0.118 (114)           +0.122 (116)           +0.234 (116)           +0.232 (116)
Flat worst setup / hold                        +0.075 / +0.025        -0.039 / +0.068        +0.038 / +0.012        +0.043 / +0.008
=============================================  =====================  =====================  =====================  =====================

top-route-32 read 0.219 / 0.204 ns at the slow corner and top-route-33 0.189 / 0.265 ns. The worst
flat setup and hold of top-route-35 are both on the ``smp_sync`` capture, where the widening of 0.2 ns
is already taken; every other path keeps at least +0.232 ns of setup (the register file's pair gate
copy in the east region) and +0.069 ns of hold.

What is left
------------

The window keeps only 0.043 ns (late) and 0.008 ns (early) beyond 0.2 ns at the slow corner in flat
timing, and a layout whose trees come out deeper can miss it: flat timing and sign-off then fail, as
top-route-31 and top-route-33 show. Insertion delay is still 0.16 to 0.23 ns above release 1.4's,
because the west ``clk_smp`` tap's local tree remains deeper. ``clk_acc`` keeps 0.088 ns to the goal
of 0.55 ns. The sign-off of this layout is top-signoff-32.
