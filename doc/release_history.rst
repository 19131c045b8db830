===============
Release history
===============

Foothill-XCOR has been released seven times on two pairs of outlines. Each
release builds from its own commit with ``make signoff THREADS=8``, and each
was signed off by one clean run of that target followed by ``signoff run
--release`` on both levels. The README gives the current release, 1.6.
This document keeps the figures and the account of the earlier ones.

Releases
========

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layouts
     - What it is
   * - 1.0
     - 26a5d06
     - slice-route-11, top-route-21
     - the design at RTL freeze (commit 977ce45), signed off by signoff-time-2 and release-1
   * - 1.1
     - 3acbd08
     - slice-route-13, top-route-24
     - 1.0's function, outline, pins and pin order, with register clock gates for power, the pulse-sync window widened (review finding R10), shift-mode timing views (R9) and every output driven from a buffer beside its pin (R11); signed off by signoff-time-5 and release-3
   * - 1.2
     - 0978022
     - slice-route-13, top-route-24 (rebuilt, the same)
     - 1.1's design and layouts, with plain SDC in the hand-off (R13), the antenna diodes in the hand-off netlist, and a bench that starts from random register values (R12); signed off by signoff-time-7 and release-4
   * - 1.3
     - 1782b53
     - slice-route-14, top-route-26
     - a derivative of 1.2 with the same RTL, source constraints, function, pins and pin order, on outlines 106 um shorter at both levels, which bring the slice back to 52% utilization; signed off by signoff-time-10 and release-5
   * - 1.4
     - 7d1f24d
     - slice-route-15, top-route-29
     - 1.3's function, pins, pin order and outlines with planned reset trees, a clock trunk with balanced taps at the top and spare cells at both levels; signed off by signoff-time-11 and release-6
   * - 1.5
     - 6befb10
     - slice-route-15, top-route-35
     - 1.4's pins, pin order and outlines with the gate start held to the active set within an integration, the framer's busy bit ended with the frame on the port after a restart, the slice's ``clk_acc`` spacing assertion off in test mode, and the ``smp_sync`` window held to 0.2 ns at both ends; signed off by signoff-time-13 and release-7
   * - 1.6
     - 175132e
     - slice-route-15, top-route-39
     - 1.5's RTL, constraints, pins and outlines with a register clock gate copy for each run of its registers and one clock trunk for each clock at the top, which bring the top's own power from 40.36 to 37.16 mW; signed off by signoff-time-14 and release-8, with its figures in the README

Release 1.2 (0978022) remains the release for an integration that holds the
outline of RTL freeze, and release 1.3 (1782b53) the first on the shorter
outlines. The 1.1 candidate of the first 1.1 round (e3d0f35, slice-route-12
and top-route-22) passed both sign-offs but failed its hand-off check
(views-1), and release 1.1 replaced it.

Outlines
========

Releases 1.0 to 1.2 have the outlines of RTL freeze, whose areas the
specification's limits hold as maxima. Release 1.3 shortens both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Outline
     - Core
     - Utilization
   * - ``xcor_slice``
     - 1.0 to 1.2
     - 960 x 1,999.62 um
     - (4.8, 3.78) to (955.2, 1,995.84) um, 527 rows
     - 52.3% of the core less the memories in 1.0 (slice-route-11); 45.7% in 1.1 and 1.2 (slice-route-13), with the same outline and fewer cells
   * - ``xcor_slice``
     - 1.3
     - 960 x 1,893.78 um
     - (4.8, 3.78) to (955.2, 1,890.00) um, 499 rows
     - 51.9% (slice-route-14, ``make utilization-slice``), within half a point of 52%
   * - ``xcor_top``
     - 1.0 to 1.2
     - 4,400 x 2,199.62 um
     - slices at x = 320 + 1,000 k um, y = 100 um
     - channels between slices 40 um
   * - ``xcor_top``
     - 1.3
     - 4,400 x 2,093.78 um
     - slices at x = 320 + 1,000 k um, y = 100 um
     - channels 40 um, strips 100 um, west and east regions 320 and 120 um, as before

Release 1.5
===========

Release 1.5 keeps 1.4's pins, pin order, outlines and slice layout. It
mends the gate start of an integration's later windows after a commit, the
framer's busy bit after a restart and the slice's ``clk_acc`` spacing
assertion in test mode (R18 to R20), and its constraints hold the
``smp_sync`` window to 0.2 ns at both ends (R21). ``make signoff THREADS=8
SIGNOFF_JOBS=8`` from a clean checkout of 6befb10 (signoff-time-13) gave
``SIGNOFF PASS`` for both levels (slice-signoff-27, top-signoff-33), and
``signoff run --release`` passed on both (release-7). Its layout raised the
top's own power, which release 1.6 mends (R22).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``xcor_slice``
     - ``xcor_top``
   * - Setup and hold, sign-off
     - +0.282 and +0.064 ns
     - +0.069 and +0.019 ns
   * - Timing across the hierarchy (flat)
     -
     - setup +0.043 ns, hold +0.008 ns
   * - Skew, slow corner
     - 0.164 ns (``clk_core``), 0.384 ns (``clk_acc``)
     - 0.311 ns (``clk_core``), 0.462 ns (``clk_acc``), 0.240 ns (``clk_smp``)
   * - Insertion delay, slow corner
     - 1.16 to 1.61 ns
     - 2.94 to 3.47 ns
   * - ``smp_sync`` window ends, early and late (slow, typical, fast)
     -
     - 0.208, 0.239, 0.234 ns and 0.243, 0.486, 0.647 ns
   * - Power of the workload
     - 14.54 mW
     - 40.36 mW own, 98.52 mW block
   * - Static IR drop
     - 0.092%
     - 0.183%
   * - Clock-gate enables (flat)
     -
     - 116, setup +0.232 ns, hold +0.440 ns
   * - Sign-off's clock-skew figure
     -
     - 0.274 ns

The commit, restart and testmode runs of the bench fail on release 1.4's
RTL and pass on 1.5's (bench-release15-1). The restart cases a and b share
one run, so on release 1.4's RTL case a fails on its own only in a copy of
the bench without case b.

Release 1.4
===========

Release 1.4 keeps 1.3's function, pins, pin order and outlines, and adds a
planned reset tree at both levels (516 buffers in the slice, 400 at the top,
reset-tree-2), a clock trunk with balanced taps at the top (top-clock-1) and
spare cells at both levels (20 groups in the slice, 40 at the top,
spares-1). ``make signoff THREADS=8 SIGNOFF_JOBS=8`` from a clean checkout
of 7d1f24d (signoff-time-11) gave ``SIGNOFF PASS`` for both levels
(slice-signoff-22, top-signoff-28), and ``signoff run --release`` passed on
both (release-6).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``xcor_slice``
     - ``xcor_top``
   * - Setup and hold, sign-off
     - +0.282 and +0.064 ns
     - +0.072 and +0.091 ns
   * - Timing across the hierarchy (flat)
     -
     - setup +0.075 ns, hold +0.069 ns
   * - Skew, slow corner
     - 0.164 ns (``clk_core``), 0.384 ns (``clk_acc``)
     - 0.384 ns (``clk_core``), 0.473 ns (``clk_acc``), 0.365 ns (``clk_smp``)
   * - Insertion delay, slow corner
     - 1.16 to 1.61 ns
     - 2.77 to 3.31 ns
   * - ``smp_sync`` window ends, early and late (slow, typical, fast)
     -
     - 0.225, 0.246, 0.246 ns and 0.275, 0.521, 0.655 ns, with 0.1 ns held by the constraints at the early end
   * - Power of the workload
     - 14.54 mW
     - 38.75 mW own, 96.92 mW block
   * - Static IR drop
     - 0.092%
     - 0.205%
   * - Clock-gate enables (flat)
     -
     - 114, setup +0.118 ns, hold +0.440 ns

Release 1.3
===========

Release 1.3 keeps 1.2's RTL, source constraints, function, pins and pin
order, and shortens both outlines to bring the slice back to the
specification's 52% utilization. The derivation is in the specification
(Derivative outline), its review in the design review (DR-8 to DR-10), and
the new outlines and pin positions in the integration notes. ``make signoff
THREADS=8 SIGNOFF_JOBS=8`` from a clean checkout of 1782b53 (signoff-time-10)
gave ``SIGNOFF PASS`` for ``xcor_slice`` (slice-signoff-19) and for
``xcor_top`` (top-signoff-23) and ended with status 0, with every own check
passing. ``signoff run --release`` then passed on both levels
(slice-release-7, top-release-5).

* Trial outlines (slice-trial-1): 498, 499 and 500 rows were judged at
  placement and global route, and 499 rows were routed at 51.9%
  (slice-route-14). The placed slice reads 48.8%, and CI holds it to the
  range that the trial gave.
* Pins and abstracts (abstracts-5): every slice pin keeps its name, edge,
  order and x position, and every top pin its edge and order. The top's
  west and east pins are spread along the shorter edges. ``make
  abstract-compare`` passes against release 1.2's hand-off and fails on one
  moved pin.
* The top is the slice's height plus two 100 µm strips. The grid, the
  straps over the slices and the 440 feed points a net follow by query.
* The ``smp_sync`` early end. On the first shorter top (top-route-25) the
  ECO's centring step left 0.172 ns at the early end at the slow corner,
  under review finding R10's 0.2 ns. The step now keeps the candidate whose
  shorter end is the longest, and top-route-26 keeps at least 0.237 ns early
  and 0.250 ns late at every corner.
* Sign-off records: slice-signoff-17 and top-signoff-22 (``signoff run
  --record``) wrote release 1.3's rows of ``runs/signoff.csv``.
  top-signoff-20, started beside the slice's record run, failed its LVS, and
  its reports were lost with the build folder before they were read. The
  same layout passes LVS when no other run writes the slice's folder
  (top-signoff-21 to top-signoff-23), which points to that run as the cause.
* The top's own power is 36.37 mW (94.93 mW for the block less four times
  the slice's 14.64 mW, top-signoff-22) against 35.8 mW, still a listed
  miss.
* The top synthesizes against the slice's timing view, which the new slice
  layout changed, so the top's netlist has 18,711 logic cells against 1.2's
  18,453 with the same RTL.

The runs signoff-time-8 and signoff-time-9 and the record runs
slice-signoff-17 and top-signoff-22 ran in clones where sign-off found no
lock to compare. signoff-time-10 and release-5, which declare 1.3, compared
it and passed.

Release 1.2
===========

``make signoff THREADS=8 SIGNOFF_JOBS=8`` from a clean checkout of 0978022
(signoff-time-7) gave ``SIGNOFF PASS`` for ``xcor_slice`` (slice-signoff-15,
30 checks) and ``xcor_top`` (top-signoff-18, 31 checks) and ended with status
0, the hand-off check with its constraint comparison included (handoff-8).
``signoff run --release`` then passed on both levels (slice-release-6,
top-release-4).

Release 1.2 changes no RTL, source constraint or layout script. Both layouts
came out equal to 1.1's at ``THREADS=8``: the same final DEF at each level,
the same cells and shapes in each GDS, the same twelve Liberty views and the
same abstracts and pin order (abstracts-4). Its sign-off figures are
therefore those of 1.1.

* The hand-off constraints are plain SDC (review finding R13). ``make
  handoff`` writes ``NAME_func.sdc`` and ``NAME_shift.sdc`` of both levels,
  with no ``source`` line, proc, variable or loop. ``make handoff-check``
  times each file against the source constraints in fresh sessions, and
  every clock pair and port group agrees to 0.0000 ns (constraints-1).
* The hand-off netlist keeps the antenna diodes, whose pins the SPEF names.
* Five bench runs of each level start from random register values or all
  ones (R12). All 24 runs pass, as do 132 runs from ten more seeds and all
  ones (bench-start-1).

In release 1.2 the slice's utilization is a listed miss (45.7% on the frozen
outline), and the top's own power misses its target by 0.34 mW.

Release 1.1
===========

Release 1.1 changes the RTL for power, each change named in its commit with
its reason from the power record power-1. The slice gates its history,
operands, products, rings, held sums, drain and readout registers. The top
gates its register file (staged set and read path), register port,
requantized beams, beamformer operands and multiply-accumulators, and
mismatch count. The specification (Register clock gates) lists every group.
It also widens the pulse-sync window (R10), adds shift-mode timing views (R9)
and drives every output from a buffer beside its pin (R11). It was signed
off by signoff-time-5 and release-3.

Figures by release
==================

Figures of 1.3 come from signoff-time-10 (slice-signoff-19, top-signoff-23
and the own checks of the same run, at 1782b53), with the ``smp_sync``
window's typical corner from top-signoff-22 and its slow and fast corners
from flat timing of the same layouts. Figures of 1.2 come from
signoff-time-7 (slice-signoff-15, top-signoff-18, at 0978022), those of 1.1
from signoff-time-5 (slice-signoff-13, top-signoff-16, at 3acbd08) and those
of 1.0 from signoff-time-2 (slice-signoff-9, top-signoff-11). Power is
sign-off's, on the workload's activity at the typical corner in functional
mode. The top's own power is the block's less four times the slice's. The
``smp_sync`` window is 0.1 ns (early) or 0.2 ns (late) plus the slack that
the capture keeps beyond the constraints' widened window.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0 slice
     - 1.0 top
     - 1.1 slice
     - 1.1 top
     - 1.2 slice
     - 1.2 top
     - 1.3 slice
     - 1.3 top
   * - Setup, slow corner, 5% OCV
     - at least 0
     - +0.117 ns
     - +0.128 ns
     - +0.310 ns
     - +0.142 ns
     - +0.310 ns
     - +0.142 ns
     - +0.342 ns
     - +0.073 ns
   * - Hold, both modes, slow and fast
     - at least 0
     - +0.052 ns
     - +0.091 ns
     - +0.076 ns
     - +0.088 ns
     - +0.076 ns
     - +0.088 ns
     - +0.049 ns
     - +0.083 ns
   * - Timing across the hierarchy, both modes and corners
     - no negative slack
     - 
     - worst setup +0.082 ns, hold +0.056 ns
     - 
     - worst setup +0.113 ns, hold +0.079 ns
     - 
     - worst setup +0.113 ns, hold +0.079 ns
     - 
     - worst setup +0.050 ns, hold +0.055 ns
   * - Clock-gate enables across the hierarchy
     - no negative slack
     - 
     - 
     - 
     - 110 enables, setup +0.894 ns, hold +0.425 ns or more
     - 
     - 110 enables, setup +0.894 ns, hold +0.425 ns or more
     - 
     - 110 enables, setup +0.178 ns, hold +0.440 ns or more
   * - Insertion delay, all three clocks
     - at most 5.1 ns
     - 1.04 to 1.46 ns
     - 2.55 to 3.35 ns
     - 1.20 to 1.67 ns
     - 2.39 to 3.19 ns
     - 1.20 to 1.67 ns
     - 2.39 to 3.19 ns
     - 1.23 to 1.70 ns
     - 2.60 to 3.39 ns
   * - Skew within each clock
     - at most 0.7 ns
     - 0.095, 0.417 ns
     - 0.525, 0.507, 0.588 ns
     - 0.180 ns (clk_core), 0.388 ns (clk_acc)
     - 0.439 ns (clk_core), 0.534 ns (clk_acc), 0.662 ns (clk_smp)
     - 0.180 ns (clk_core), 0.388 ns (clk_acc)
     - 0.439 ns (clk_core), 0.534 ns (clk_acc), 0.662 ns (clk_smp)
     - 0.211 ns (clk_core), 0.390 ns (clk_acc)
     - 0.664 ns (clk_core), 0.491 ns (clk_acc), 0.646 ns (clk_smp)
   * - Skew at crossing flops between related clocks
     - at most 0.7 ns
     - 0.417 ns
     - 0.438 ns
     - 0.468 ns
     - 0.534 ns
     - 0.468 ns
     - 0.534 ns
     - 0.386 ns
     - 0.623 ns
   * - ``smp_sync`` window for the neighbor's clock (R10)
     - 0.2 ns early and late at every corner
     - 
     - 0.126 ns early, 0.378 ns late (slow)
     - 
     - early 0.214, 0.261 and 0.251 ns, late 0.333, 0.539 and 0.665 ns (slow, typical, fast): met
     - 
     - early 0.214, 0.261 and 0.251 ns, late 0.333, 0.539 and 0.665 ns (slow, typical, fast): met
     - 
     - early 0.281, 0.268 and 0.237 ns, late 0.250, 0.518 and 0.670 ns (slow, typical, fast): met
   * - Static IR drop per rail
     - 1.5% per level
     - 0.115%
     - 0.238%
     - 0.097%
     - 0.197% at the same 484 feed points a net
     - 0.097%
     - 0.197% at the same 484 feed points a net
     - 0.102%
     - 0.195% at 440 feed points a net
   * - Power of the sustained workload
     - slice 28.7 mW, top's own 35.8 mW, block 151 mW (1.1)
     - 38.32 mW
     - 44.72 mW own, 198.0 mW block
     - 14.73 mW (met)
     - 36.14 mW own (missed), 95.07 mW block (met)
     - 14.73 mW (met)
     - 36.14 mW own (missed), 95.07 mW block (met)
     - 14.64 mW (met)
     - 36.37 mW own (missed), 94.93 mW block (met)
   * - Beam latency, pin to pin
     - at most 5 periods, fixed
     - 
     - 3 periods
     - 
     - 3 periods
     - 
     - 3 periods
     - 
     - 3 periods
   * - Lags per pair, lag product rate
     - 6 to 8; at least 16 pairs x lags per set
     - 
     - 8; 128 per set
     - 
     - 8; 128 per set
     - 
     - 8; 128 per set
     - 
     - 8; 128 per set
   * - Phase after reset and pulse sync
     - same phase, periods never shortened
     - 
     - passes
     - 
     - passes
     - 
     - passes
     - 
     - passes
   * - Die area (outline at freeze)
     - 1,919,640 and 9,678,400 um2
     - 1,919,635 um2
     - 9,678,328 um2
     - 1,919,635 um2
     - 9,678,328 um2
     - 1,919,635 um2
     - 9,678,328 um2
     - 1,818,029 um2
     - 9,212,632 um2
   * - Pins and pin order
     - those of 1.0
     - 
     - 
     - the same (abstracts-3)
     - the same (abstracts-3)
     - the same (abstracts-4)
     - the same (abstracts-4)
     - the same names, edges, order and x positions (abstracts-5)
     - the same edges and order; west and east pins spread along the shorter edges (abstracts-5)
   * - Output drive
     - a buffer beside each output's pin
     - 
     - 
     - 66 buf_2, 11 to 30 um from the pins
     - 191 buf_1, within 15.2 um
     - 66 buf_2, 11 to 30 um from the pins
     - 191 buf_1, within 15.2 um
     - 66 buf_2, within 27.5 um of the pins
     - 191 buf_1, within 14.3 um
   * - Hand-off views against sign-off
     - within 0.25 ns
     - within 0.055 ns
     - within 0.130 ns
     - within 0.040 ns (handoff-6)
     - within 0.068 ns (handoff-6)
     - within 0.040 ns (handoff-8)
     - within 0.068 ns (handoff-8)
     - within 0.120 ns (handoff-10)
     - within 0.111 ns (handoff-10)
   * - Hand-off constraints against the source constraints, every clock pair and port group
     - within 0.005 ns
     - 
     - 
     - 
     - 
     - 0.0000 ns, func and shift (handoff-8)
     - 0.0000 ns, func and shift (handoff-8)
     - 0.0000 ns, func and shift (handoff-10)
     - 0.0000 ns, func and shift (handoff-10)
   * - Bench runs from random starts or all ones
     - 
     - 
     - 
     - 
     - 
     - 4 random, 1 all ones, all pass
     - 4 random, 1 all ones, all pass
     - 4 random, 1 all ones, all pass
     - 4 random, 1 all ones, all pass
   * - Slice utilization
     - 52% at RTL freeze
     - 52.3%
     - 
     - 45.7% (listed miss)
     - 
     - 45.7% (listed miss)
     - 
     - 51.9% (met)
     - 
   * - Cells (planned, ceiling)
     - 18,500 and 37,000; top 15,000 and 30,000
     - 18,358 logic cells
     - 20,840 logic cells
     - 13,081 logic cells
     - 18,453 logic cells
     - 13,081 logic cells
     - 18,453 logic cells
     - 13,081 logic cells
     - 18,711 logic cells
   * - DRC and LVS
     - clean
     - pass (main and extra rules)
     - pass (main rules, slices as black boxes)
     - pass (main and extra rules)
     - pass (main rules, slices as black boxes)
     - pass (main and extra rules)
     - pass (main rules, slices as black boxes)
     - pass (main and extra rules)
     - pass (main rules, slices as black boxes)
   * - Antenna
     - no violation
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Gate-level runs from random starts
     - pass
     - 24 runs
     - 24 runs
     - 24 runs
     - 24 runs
     - 24 runs
     - 24 runs
     - 24 runs
     - 24 runs
   * - Coverage (lines, branches)
     - 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 99.6%
     - 100%, 100%
     - 100%, 99.6%
     - 100%, 100%
     - 100%, 99.6%
   * - Mutants (all, control)
     - 85%, 70%
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 15 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - No control output unknown after reset
     - 
     - 
     - passes
     - 
     - passes (``make four-state``)
     - 
     - passes (``make four-state``)
     - 
     - passes (``make four-state``)
   * - Assertions, every run from two start states
     - none fires
     - 
     - 24 of 24
     - 
     - 24 of 24
     - 
     - 24 of 24
     - 
     - 24 of 24
   * - Scan shift through every chain at 25 MHz
     - intact
     - 2 chains of 1,760
     - 8 chains of 2,189 to 2,198
     - 2 chains of 1,760
     - 8 chains of 2,189 to 2,198
     - 2 chains of 1,760
     - 8 chains of 2,189 to 2,198
     - 2 chains of 1,760
     - 8 chains of 2,189 to 2,198

Sign-off's checks are named in the records signoff-time-2, signoff-time-5,
signoff-time-7 and signoff-time-10, with excerpts of the reports. The other
records in ``runs/`` explain how each target was closed: power-1 (where
1.0's power went), gating-1 (the trial layouts of 1.1), power-2 (1.1's power
by group), abstracts-1 (1.1's abstracts against 1.0's), views-1 (why the
first 1.1 candidate's views failed), outputs-1 (outputs driven from their
pins), signoff-time-4 (the clean run that stopped at the top's structure
check), release-3 and release-4 (the release bars of 1.1 and 1.2),
constraints-1 (the plain hand-off constraints), slice-trial-1 (release
1.3's trial outlines), abstracts-5 (its pins against 1.2's), top-route-25
(the ``smp_sync`` early end on the shorter top), release-5 (release 1.3's
release bars), and for 1.0 top-drc-2, top-route-20 and flow-rc-1 to
flow-rc-3.
