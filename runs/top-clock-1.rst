top-clock-1: a clock trunk with balanced taps at the top
========================================================

On the 4,400 x 2,093.78 um outline the top's clock tree came out with 1.01 ns of ``clk_core`` skew,
and the ECO's clock steps brought it to 0.664 ns against the 0.7 ns limit (top-route-25). The tree
builder made one tree from the root for the whole die, and its long branches came out later on the
routed wires than on its estimates. The worst of them served the register file's pair and active
groups: their gates stand in the south-west corner of the west region, and 61 of their registers lie in
the east region and along the north strip. The goal of release 1.4 is at most 0.55 ns in ``clk_core``
and ``clk_acc`` across the hierarchy at the end of the flow, with ``clk_smp`` and the crossings no
worse than release 1.3.

The structure
-------------

``flow/xcor_top/clock_trunk.tcl`` runs before the tree step and finds every object by query:

- The regions come from the slices' placement: the west and east regions beyond the row of slices, and
  the north and south strips, split at the channels into one part beside each slice.
- A gate whose registers lie in more than one region gets a copy in each other region, beside those
  registers, with the same enable and test enable. This gives seven copies of the pair and active
  gates (52 registers each in the east region, 1 to 7 in three parts of the north strip), so the flat
  check now counts 117 gate enables instead of 110.
- A ``sg13g2_buf_16`` after the root multiplexer drives eight trunks of ``clk_core``: one to each
  slice's clock pin, one to the west region, one to the east region and one to each part of the north
  strip that holds gate copies. A second buffer after the ``clk_smp`` gate drives six trunks: west,
  east and the four parts of the north strip. Every trunk has the same number of ``sg13g2_buf_16``
  repeaters (five), one beside the root and the others evenly spaced along its way. The way runs
  along the north strip and goes south only in the west or east region or down a channel.
- The tree builder makes the trees behind the 28 gates first and then the local trees below the ten
  taps (``clock_tree_synthesis -clk_nets``), so that each tap's tree balances the gates against the
  registers that it reaches directly. The gates' trees are kept from changes in between.

The taps' own trees differ in depth (the west region holds 20 gates, a slice adds its own 1.52 ns
behind its pin), so ``flow/clock_taps.tcl`` pads each early tap with buffers in front of it
(``sg13g2_buf_16`` up to top-clock-5, ``sg13g2_buf_4`` since), first on the estimates after the tree
and again in the ECO's clock step on the routed wires.
A slice's tap counts at its pin arrival plus the slice's mean register latency from its view.

Attempts
--------

Each attempt is one build of the top from its floorplan on the seeded slice (slice-route-14), judged by
``make flat-timing`` on its routed result, slow corner unless marked.

===========  ========  ========  ========  ============  ==============  ==============================
Attempt      clk_core  clk_acc   clk_smp   insertion     smp_sync early  change
             skew      skew      skew      (ns)          end, slow/fast
===========  ========  ========  ========  ============  ==============  ==============================
top-clock-1  (1.02)              (1.09)    2.93 to 4.21  not timed       taps padded on estimates only
top-clock-2  0.412     0.537     0.477     3.68 to 4.28  fails           the ECO pads up to the latest
top-clock-3  0.448     0.459     0.624     2.90 to 3.60  0.176 / 0.140   the ECO aims at the floor
top-clock-4  0.613     0.479     0.620     2.85 to 3.49  0.210 / -       a repeater beside the root
top-clock-5  0.439     0.495     0.497     2.77 to 3.33  0.278 / 0.235   pads taken out as well
top-clock-6  0.408     0.470     0.302     2.88 to 3.41  0.227 / 0.246   pads of buf_4
top-clock-7  0.416     0.460     0.412     2.92 to 3.44  0.216 / 0.207   gates' trees kept
===========  ========  ========  ========  ============  ==============  ==============================

*top-clock-1.* On the estimates after the tree the fourteen taps lay within 0.13 ns, but on the
routed wires the top's registers spread from 2.93 to 3.95 ns (``clk_core``) and 3.12 to 4.21 ns
(``clk_smp``) before the ECO (figures in brackets are the top's own registers). The estimates price a
700 um trunk segment about 0.15 ns above extraction, so the taps at the end of long trunks came early,
while a pad costs the same 0.115 ns on both, so the short trunks that had taken a dozen pads came late.
A first build with one tap for the whole north strip had also shown that a local tree across the 4 mm
strip comes out 0.5 ns late, which is why the strips are split.

*top-clock-2.* The ECO's clock step pads the early taps again on the corner extraction. The skews met
the goal, but the insertion delay rose by 0.9 ns, and the 5% derates on the longer paths narrowed the
``smp_sync`` window: hold missed by 0.042 ns beyond the widened window.

*top-clock-3.* The step aims instead at the latest latency that every tap can reach with its pads
taken out. The removal itself was refused (the tool keeps a buffer whose neighbors are kept from
changes), so the late taps stayed late, and the first trunk stage, one repeater per side that drove
four trunks 700 um apart, took 0.5 ns. The window's early end came out at 0.176 ns (slow) and 0.140 ns
(fast), under the 0.2 ns that design review R10 asks for.

*top-clock-4.* Each trunk starts with its own repeater beside the root, and the root buffer drives
only these. The insertion delay fell by 0.1 ns and the window's early end came back to 0.210 ns, but
``clk_core`` read 0.613 ns, because the late taps still kept their pads.

*top-clock-5.* The tap, its pads and the trunk's last repeater are freed for the removal. Three rounds
bring the fourteen taps from 2.985 to 3.775 ns down to 2.966 to 3.064 ns around the target of 3.008 ns
on the corner extraction, after which the ECO's own leaf steps find nothing left to buffer::

    eco: clock taps from 2.985 to 3.775 ns, target 3.008 ns, 11 off
    eco: clock taps from 2.975 to 3.200 ns, target 3.008 ns, 7 off
    eco: clock taps from 2.969 to 3.109 ns, target 3.008 ns, 4 off
    eco: clock taps from 2.966 to 3.064 ns, target 3.008 ns, 0 off
    eco: clk_smp registers 2.766 to 3.265 ns, 0 leaf nets early
    eco: slice clock arrivals u_slice0/clk_core 1.450 u_slice1/clk_core 1.448 u_slice2/clk_core 1.522 u_slice3/clk_core 1.546, floor 1.097

*top-clock-6.* Sign-off of top-clock-5 measured 13.02 mW in the clock network against 5.86 mW in
release 1.3 (see below). The pads became ``sg13g2_buf_4``, which add about 0.11 ns each on the routed
wires as the ``sg13g2_buf_16`` pads did (0.196 ns for the last one, into the tap), and the tree
builder was given ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only. The ECO's growth step, which had tried to
resize a pad, now leaves the cells that are kept from changes, and the tap balance has up to six
rounds. The list did not hold the builder: its first call, on the gates' nets, uses only
``sg13g2_buf_4`` and ``sg13g2_buf_8`` (433 and 46 cells), and the second, on the taps' nets, sizes 457
of the tree's cells up to ``sg13g2_buf_16`` (and 17 down to ``sg13g2_buf_1``) while it balances the gated
branches. On the tree step's estimates the buf_4 pads overshot (the taps spread from 3.240 to 3.697 ns
after two rounds), and the ECO brought the taps to 3.052 to 3.172 ns around its target of 3.104 ns.
Every skew came out lower than in top-clock-5. Its sign-off was stopped after 11 checks had passed,
because its DRC had run for over 20 minutes beside other sign-offs on the machine and top-clock-7 had
by then taken its place.

*top-clock-7.* The cells of the gates' trees are kept from changes once the first call has built them,
so the second call balances the gated branches with the taps' own cells. The clock tree then holds 53
``sg13g2_buf_16`` among its 795 cells (530 among 790 in top-clock-6). The west tap's tree comes out
0.15 ns later on the estimates, so the other taps take more pads and the insertion delay rises by
0.03 ns, and the ``smp_sync`` window's early end at the fast corner falls to 0.207 ns. Global route
reports 388 gcells over capacity (635 in top-clock-6). A rebuild of the committed flow in the branch's
build folder gave the same final DEF.

Before and after
----------------

Flat timing of the routed top with the four slices (``make flat-timing``), in ns:

================================================  ===================  ===================
Figure                                            release 1.3          top-clock-7
                                                  (top-route-26)
================================================  ===================  ===================
Skew clk_core / clk_acc / clk_smp, slow           0.664 / 0.491 /      0.416 / 0.460 /
                                                  0.646                0.412
Skew clk_core / clk_acc / clk_smp, fast           0.452 / 0.237 /      0.247 / 0.231 /
                                                  0.476                0.270
Crossings clk_core to clk_acc / back              0.381 / 0.063        0.381 / 0.063
Crossings clk_core to clk_smp / back              0.623 / 0.419        0.324 / 0.300
Slice edges                                       0.419                0.324
Insertion delay, slow                             2.597 to 3.389       2.919 to 3.439
Clock-gate enables, setup slow / hold             +0.178 / +0.440      +0.420 / +0.440
Worst setup, slow                                 +0.050 (smp_sync)    +0.051 (smp_sync)
Worst hold, fast                                  +0.055               +0.055
``smp_sync`` window ends, slow (late / early)     0.250 / 0.281        0.251 / 0.216
``smp_sync`` window ends, fast (late / early)     0.670 / 0.219        0.677 / 0.207
Gate enables checked                              110                  117
Global route, gcells over capacity                195                  388
Detailed route, violations                        0                    0
================================================  ===================  ===================

Every flat check passes in both modes at both corners. The worst slack of each clock pair, slow and
fast: ``clk_core`` to ``clk_core`` setup +0.117 / +1.977 and hold +0.304 / +0.083, ``clk_core`` to
``clk_smp`` +0.335 / +1.795 and +0.283 / +0.097, ``clk_smp`` to ``clk_core`` +0.051 / +0.477 and
+0.116 / +0.085, ``clk_smp`` to ``clk_smp`` +0.106 / +1.165 and +0.367 / +0.081, recovery ``clk_core``
to ``clk_core`` +0.510 / +3.530. ``clk_core`` to ``clk_core`` setup fell from +0.178 ns in release 1.3,
``clk_smp`` to ``clk_smp`` from +0.182 ns and the reset recovery from +0.730 ns.

Sign-off of top-clock-5
-----------------------

``signoff run signoff/xcor_top.toml --out build/signoff-clock-top -j 4`` on top-clock-5, with the seeded
slice (top-signoff-24), passed 30 checks and failed only ``record``, which holds the figures to those
recorded for release 1.3::

    fail cell_area_um2: 5.0344e+05, recorded as 4.7151e+05 (within 9.43e+03)
    fail excepted_endpoints: 4959, recorded as 4951 (within 0.02)
    fail power_mw: 102.41, recorded as 94.927 (within 1.9)
    fail wire_length_um: 3.4959e+06, recorded as 3.2768e+06 (within 6.55e+04)
    SIGNOFF FAIL xcor_top (not signed off): 30 passed; failed: record

=======================================  ===================  ===================
Sign-off figure                          release 1.3          top-clock-5
                                         (top-signoff-23)     (top-signoff-24)
=======================================  ===================  ===================
Setup, functional, slow                  +0.073 ns            +0.051 ns
Hold, worst (fast)                       +0.083 ns            +0.069 ns
Clock-skew figure                        0.850 ns             0.575 ns
Port registers against the mean          0.082 ns             0.227 ns (limit 0.686)
Clock slew at a register, typical        100.1 ps             147.2 ps (limit 150)
Cell area                                471,512 um2          503,438 um2
Power, workload, typical                 94.93 mW             102.41 mW
of it in the clock network               5.86 mW              13.02 mW
=======================================  ===================  ===================

The trunk costs 7.2 mW of clock power: the 153 ``sg13g2_buf_16`` cells of the trunk, taps and pads, and
local trees that the tree builder made of 500 ``sg13g2_buf_16`` where release 1.3's tree used 76. The
top's own power rises from 36.37 to 43.85 mW against its target of 35.8 mW. The worst clock slew
(147.2 ps, ``u_reg_file.active_pairs[41]``) is at the one register behind a gate copy in the east end
of the north strip.

Sign-off's clock-skew figure
----------------------------

The top's sign-off report of release 1.3 gives ``clock_skew_ns`` 0.850 under the check ``clocks``.
It is not a pairwise skew and it is not ``report_clock_skew``. For each mode and corner, sign-off takes
the latency of every register clock pin of the top (3,507 pins in each mode, the slices' pins and the
clock gates left out, lockup latches counted), as the midpoint between its earliest arrival with the
early derate of 0.95 and its latest arrival with the late derate of 1.05. The figure is the
largest spread of those latencies in any clock, mode and corner. No common-path pessimism is removed,
since no launch and capture pins are paired, and no uncertainty is added.

In release 1.3 the 0.850 ns comes from the shift mode at the slow corner, ``scan_clk``, from
``scan_lockup_1_slice/GATE_N`` at 3.495 ns to ``u_reg_file.staged_pair[7][3]$_DFFE_PP1P_/CLK`` at
4.345 ns. The same measure reads 0.643 ns (``clk_core``) and 0.659 ns (``clk_smp``) in the functional
mode at the slow corner, and 0.651 ns for ``scan_clk`` at the typical corner. It differs from flat
timing's figures in four ways:

- In the shift mode one clock, ``scan_clk``, reaches the ``clk_core`` and the ``clk_smp`` registers
  alike (every gate's test enable is held on), so the spread covers both trees, from the earliest
  lockup latch to the latest stray register behind the pair gate. Flat timing measures the functional
  mode only, each clock apart.
- Sign-off takes the midpoint of the early and late arrival, flat timing the late arrival alone, so
  sign-off's times are about 5% lower and a spread is about 5% narrower.
- Flat timing counts the slices' registers behind their clock pins. Sign-off at the top reads the
  slices as blocks and sees only the top's own pins.
- Sign-off checks no limit against this figure. The specification's skew limit is checked by flat
  timing per clock and at the crossing flops, and sign-off's own limit on clocks is the registers on
  port paths against the mean (``port_skew``, 0.082 ns in release 1.3).

``report_clock_skew`` is a third measure: the largest late-launch against early-capture difference
between registers joined by a path, with the setup uncertainty and the derates in it and common-path
pessimism removed, which is why it can read well above the spread of the arrivals.

What failed or went unchecked
-----------------------------

- The goal of 0.55 ns is met for ``clk_core`` (0.416 ns) and ``clk_acc`` (0.460 ns). ``clk_acc`` is the
  spread of the four slice pins (0.082 ns) plus the slice's own 0.39 ns, and a pad is 0.11 ns, so one
  pad more or less on a slice's tap moves it by more than its margin.
- The ``smp_sync`` window's early end at the fast corner is 0.207 ns against the 0.2 ns of design
  review R10 (0.219 ns in release 1.3).
- Global route reports 388 gcells over capacity against 195 in release 1.3. Detailed routing ends
  with no violation, but the strips are fuller: 86 trunk cells and 63 pads stand in them.
- On the tree step's estimates the pads overshoot, so the repairs after the tree and at global route
  see taps up to 0.48 ns apart, and the ECO's balance then depends on pads coming out again.
- The tap balance counts a slice at its mean register latency, so the slice's late registers stand
  up to 0.18 ns after the top's in ``clk_core``.
- A gate copy with one or two registers, at the east end of the north strip, gave the slowest clock
  edge at a register in top-clock-5 (147.2 ps against the typical-corner limit of 150 ps).
- These builds ran in the branch's build folder on the seeded slice. ``make signoff`` from a clean
  checkout, which rebuilds the slice as well, was not run, and sign-off's ``record`` check fails until
  the new figures are recorded.
