# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. It is built hierarchically: the correlator slice `xcor_slice` (four
SRAMs) is hardened once and placed four times in the top `xcor_top`, which holds the clock generator,
beamformer, register port, sequencer and output framer.

<img src="doc/img/xcor_slice.png" alt="Routed xcor_slice, run slice-route-14" width="160">
<img src="doc/img/xcor_top.png" alt="Routed xcor_top, run top-route-26" width="560">

The routed slice (run slice-route-14, 960 x 1,893.78 um) and the routed top with its four slices (run
top-route-26, 4,400 x 2,093.78 um) of release 1.3, drawn by `make pictures`; the clean checkout of
signoff-time-10 draws the same two files. Release 1.2's layouts are
those of 1.1 (slice-route-13, top-route-24) on the taller outlines.

## Releases

| Release | Commit | Layouts | What it is |
|---|---|---|---|
| 1.0 | 26a5d06 | slice-route-11, top-route-21 | the design at RTL freeze (commit 977ce45), signed off by signoff-time-2 and release-1 |
| 1.1 | 3acbd08 | slice-route-13, top-route-24 | 1.0's function, outline, pins and pin order, with register clock gates for power, the pulse-sync window widened (review finding R10), shift-mode timing views (R9) and every output driven from a buffer beside its pin (R11); signed off by signoff-time-5 and release-3 |
| 1.2 | 0978022 | slice-route-13, top-route-24 (rebuilt, the same) | 1.1's design and layouts, with plain SDC in the hand-off (R13), the antenna diodes in the hand-off netlist, and a bench that starts from random register values (R12); signed off by signoff-time-7 and release-4 |
| 1.3 | 1782b53 | slice-route-14, top-route-26 | a derivative of 1.2 with the same RTL, source constraints, function, pins and pin order, on outlines 106 um shorter at both levels, which bring the slice back to 52% utilization; signed off by signoff-time-10 and release-5 |

Each builds from its own commit with `make signoff THREADS=8`. Release 1.3 is the release for a new
chip floorplan; release 1.2 remains the release for an integration that holds the outline of RTL
freeze (1.0's), and stays buildable at 0978022. Commits after 1782b53 add records and documents,
which no build step reads. The 1.1 candidate of the previous round (e3d0f35, slice-route-12
and top-route-22) passed both sign-offs but failed its hand-off check (views-1); release 1.1 replaces
it. Releases 1.0 to 1.2 have the outlines of RTL freeze, whose areas the specification's limits hold
as maxima; release 1.3 shortens both:

| Level | Release | Outline | Core | Utilization |
|---|---|---|---|---|
| `xcor_slice` | 1.0 to 1.2 | 960 x 1,999.62 um | (4.8, 3.78) to (955.2, 1,995.84) um, 527 rows | 52.3% of the core less the memories in 1.0 (slice-route-11); 45.7% in 1.1 and 1.2 (slice-route-13), with the same outline and fewer cells |
| `xcor_slice` | 1.3 | 960 x 1,893.78 um | (4.8, 3.78) to (955.2, 1,890.00) um, 499 rows | 51.9% (slice-route-14, `make utilization-slice`), within half a point of 52% |
| `xcor_top` | 1.0 to 1.2 | 4,400 x 2,199.62 um | slices at x = 320 + 1,000 k um, y = 100 um | channels between slices 40 um |
| `xcor_top` | 1.3 | 4,400 x 2,093.78 um | slices at x = 320 + 1,000 k um, y = 100 um | channels 40 um, strips 100 um, west and east regions 320 and 120 um, as before |

Release 1.1 changes the RTL for power, each change named in its commit with its reason from the power
record power-1: the slice gates its history, operands, products, rings, held sums, drain and readout
registers, and the top its register file (staged set and read path), register port, requantized beams,
beamformer operands and multiply-accumulators, and mismatch count. The Foothill-XCOR specification,
Register clock gates, lists every group.

## Status

**Release 1.3 is declared at commit 1782b53.** `make signoff THREADS=8 SIGNOFF_JOBS=8` from a clean
checkout of 1782b53 (run signoff-time-10) rebuilt both levels from RTL on the shorter outlines, gave
`SIGNOFF PASS` for `xcor_slice` (slice-signoff-19) and for `xcor_top` (top-signoff-23), and ended with
status 0: every check of the project's own passed in the same run, `make utilization-slice` (51.9%)
and the hand-off check (handoff-10) among them. `signoff run --release` then passed on both levels
(slice-release-7, top-release-5, `runs/release-5.rst`). Release 1.2 (0978022) remains the release for
an integration that holds the 1.0 outline; 1.1 (3acbd08) and 1.0 (26a5d06) stay beside them in the
tables below.

### Release 1.3, a derivative on shorter outlines

Release 1.3 keeps 1.2's RTL, source constraints, function, pins and pin order, and shortens both
outlines to bring the slice back to the specification's 52% utilization. The derivation is in
`doc/plan.rst` (Derivative outline), its review in `doc/design_review.rst` (DR-8 to DR-10), and the
new outlines and pin positions in `doc/integration.rst`.

| Level | 1.2 outline | 1.3 outline | Slice utilization |
|---|---|---|---|
| `xcor_slice` | 960 x 1,999.62 um, 527 rows | 960 x 1,893.78 um, 499 rows | 51.9% (slice-route-14), against 45.7% |
| `xcor_top` | 4,400 x 2,199.62 um | 4,400 x 2,093.78 um | |

What the round did, each in commits of its own:

- **Trial outlines** (`runs/slice-trial-1.rst`): 498, 499 and 500 rows judged at placement and global
  route; 499 rows chosen and routed at 51.9% (slice-route-14), within half a point of 52%. The
  floorplan is still derived by query from the core and the macros. The placed slice reads 48.8%, and
  CI holds it to the range that the trial gave.
- **Pins and abstracts** (abstracts-5): every slice pin keeps its name, edge, order and x position,
  and every top pin its edge and order; the top's west and east pins are spread along the shorter
  edges. `make abstract-compare`, retargeted to the new outlines, passes against release 1.2's
  hand-off and fails on one moved pin.
- **The top** is the slice's height plus two 100 um strips. The grid, the straps over the slices and
  the 440 feed points a net follow by query (`make feed-points` regenerated
  `signoff/xcor_top.feeds.toml`), and every closure step finds its objects by query.
- **The `smp_sync` early end.** On the first shorter top (top-route-25) the ECO's centring step left
  0.172 ns at the early end at the slow corner, under review R10's 0.2 ns. The step now keeps the
  candidate whose shorter end is the longest (`runs/top-route-25.rst`); top-route-26 keeps at least
  0.237 ns early and 0.250 ns late at every corner.
- **Sign-off records**: slice-signoff-17 and top-signoff-22 (`signoff run --record`) wrote release
  1.3's rows of `runs/signoff.csv`. top-signoff-20, started beside the slice's record run, failed its
  LVS and its reports were lost with the build folder before they were read; the same layout passes
  LVS when no other run writes the slice's folder (top-signoff-21 to top-signoff-23), which points to
  that run, not to the layout, as the cause.
- **The top's own power** is 36.37 mW (94.93 mW for the block less four times the slice's 14.64 mW,
  top-signoff-22), against 35.8 mW: still a miss, listed with its new figure.
- The top synthesizes against the slice's timing view, which the new slice layout changed, so the
  top's netlist has 18,711 logic cells against 1.2's 18,453 with the same RTL.

Release 1.2 was declared at commit 0978022. `make signoff THREADS=8 SIGNOFF_JOBS=8` from a clean
checkout of 0978022 (run signoff-time-7) rebuilt both levels from RTL, gave `SIGNOFF PASS` for
`xcor_slice` (slice-signoff-15, 30 checks) and for `xcor_top` (top-signoff-18, 31 checks), and ended
with status 0: every check of the project's own passed in the same run, the hand-off check with its new
constraint comparison included (handoff-8). `signoff run --release` then passed on both levels
(slice-release-6, top-release-4, `runs/release-4.rst`). Releases 1.1 (3acbd08) and 1.0 (26a5d06) stay
beside it in the tables below.

Release 1.2 changes no RTL, source constraint or layout script. Both layouts came out equal to 1.1's at
`THREADS=8`: the same final DEF at each level, the same cells and shapes in each GDS (only the header's
date differs), the same twelve Liberty views, and the same abstracts and pin order (abstracts-4). Its
sign-off figures are therefore those of 1.1. What the round changed, each in a commit of its own:

- **The hand-off constraints are plain SDC** (review finding R13). `make handoff` writes
  `NAME_func.sdc` and `NAME_shift.sdc` of both levels from a session that times the mode on the routed
  layout at the slow and fast corners: clocks, generated clocks, uncertainty and derates, case
  analysis, port delays with their reference register named, loads and driving cells, and every
  exception with its reason above it, with no `source` line, proc, variable or loop. `make
  handoff-check` times each file against the source constraints in fresh sessions of netlist, Liberty
  and SPEF: every clock pair and port group agrees to 0.0000 ns (within 0.005 ns required), and
  OpenSTA reads every file without a warning (`runs/constraints-1.rst`). The files no longer need the
  sign-off command.
- **The hand-off netlist keeps the antenna diodes**, whose pins the SPEF names. Without them a timing
  session of the top reported 1,051 missing pins.
- **Five bench runs of each level start from random register values or all ones** (R12). All 24 runs
  pass, as do 132 runs from ten more seeds and all ones (bench-start-1). A second window in the
  `realign` run catches `phase_step` stuck at 1 (the slice's control mutants 14 to 15 of 20), and every
  other surviving control mutant of both levels has the port sequences tried and its reason in
  `doc/verification.rst`.

In release 1.2 the slice's utilization is reported beside its target of RTL freeze as a listed miss
(45.7%), and the top's own power misses its target by 0.34 mW.

## Targets and results

Figures of 1.3 come from signoff-time-10 (slice-signoff-19, top-signoff-23 and the own checks of the
same run, at 1782b53), with the `smp_sync` window's typical corner from top-signoff-22 and its slow
and fast corners from flat timing of the same layouts, figures of 1.2 from signoff-time-7 (slice-signoff-15, top-signoff-18 and the own checks of the
same run, at 0978022), those of 1.1 from signoff-time-5 (slice-signoff-13, top-signoff-16 and the own
checks of that run, at 3acbd08), those of 1.0 from signoff-time-2 (slice-signoff-9, top-signoff-11).
Power is sign-off's, on the workload's activity at the typical corner in functional mode. Release 1.2
rebuilt 1.1's layouts exactly, so its layout figures repeat 1.1's.

| Target | Limit | 1.0 slice | 1.0 top | 1.1 slice | 1.1 top | 1.2 slice | 1.2 top | 1.3 slice | 1.3 top |
|---|---|---|---|---|---|---|---| --- | --- |
| Setup, slow corner, 5% OCV | at least 0 | +0.117 ns | +0.128 ns | +0.310 ns | +0.142 ns | +0.310 ns | +0.142 ns | +0.342 ns | +0.073 ns |
| Hold, both modes, slow and fast | at least 0 | +0.052 ns | +0.091 ns | +0.076 ns | +0.088 ns | +0.076 ns | +0.088 ns | +0.049 ns | +0.083 ns |
| Timing across the hierarchy, both modes and corners | no negative slack |  | worst setup +0.082 ns, hold +0.056 ns |  | worst setup +0.113 ns, hold +0.079 ns |  | worst setup +0.113 ns, hold +0.079 ns |  | worst setup +0.050 ns, hold +0.055 ns |
| Clock-gate enables across the hierarchy | no negative slack |  |  |  | 110 enables, setup +0.894 ns, hold +0.425 ns or more |  | 110 enables, setup +0.894 ns, hold +0.425 ns or more |  | 110 enables, setup +0.178 ns, hold +0.440 ns or more |
| Insertion delay, all three clocks | at most 5.1 ns | 1.04 to 1.46 ns | 2.55 to 3.35 ns | 1.20 to 1.67 ns | 2.39 to 3.19 ns | 1.20 to 1.67 ns | 2.39 to 3.19 ns | 1.23 to 1.70 ns | 2.60 to 3.39 ns |
| Skew within each clock | at most 0.7 ns | 0.095, 0.417 ns | 0.525, 0.507, 0.588 ns | 0.180 ns (clk_core), 0.388 ns (clk_acc) | 0.439 ns (clk_core), 0.534 ns (clk_acc), 0.662 ns (clk_smp) | 0.180 ns (clk_core), 0.388 ns (clk_acc) | 0.439 ns (clk_core), 0.534 ns (clk_acc), 0.662 ns (clk_smp) | 0.211 ns (clk_core), 0.390 ns (clk_acc) | 0.664 ns (clk_core), 0.491 ns (clk_acc), 0.646 ns (clk_smp) |
| Skew at crossing flops between related clocks | at most 0.7 ns | 0.417 ns | 0.438 ns | 0.468 ns | 0.534 ns | 0.468 ns | 0.534 ns | 0.386 ns | 0.623 ns |
| `smp_sync` window for the neighbor's clock (R10) | 0.2 ns early and late at every corner |  | 0.126 ns early, 0.378 ns late (slow) |  | early 0.214, 0.261 and 0.251 ns, late 0.333, 0.539 and 0.665 ns (slow, typical, fast): met |  | early 0.214, 0.261 and 0.251 ns, late 0.333, 0.539 and 0.665 ns (slow, typical, fast): met |  | early 0.281, 0.268 and 0.237 ns, late 0.250, 0.518 and 0.670 ns (slow, typical, fast): met |
| Static IR drop per rail | 1.5% per level | 0.115% | 0.238% | 0.097% | 0.197% at the same 484 feed points a net | 0.097% | 0.197% at the same 484 feed points a net | 0.102% | 0.195% at 440 feed points a net |
| Power of the sustained workload | slice 28.7 mW, top's own 35.8 mW, block 151 mW (1.1) | 38.32 mW | 44.72 mW own, 198.0 mW block | 14.73 mW (met) | 36.14 mW own (missed), 95.07 mW block (met) | 14.73 mW (met) | 36.14 mW own (missed), 95.07 mW block (met) | 14.64 mW (met) | 36.37 mW own (missed), 94.93 mW block (met) |
| Beam latency, pin to pin | at most 5 periods, fixed |  | 3 periods |  | 3 periods |  | 3 periods |  | 3 periods |
| Lags per pair, lag product rate | 6 to 8; at least 16 pairs x lags per set |  | 8; 128 per set |  | 8; 128 per set |  | 8; 128 per set |  | 8; 128 per set |
| Phase after reset and pulse sync | same phase, periods never shortened |  | passes |  | passes |  | passes |  | passes |
| Die area (outline at freeze) | 1,919,640 and 9,678,400 um2 | 1,919,635 um2 | 9,678,328 um2 | 1,919,635 um2 | 9,678,328 um2 | 1,919,635 um2 | 9,678,328 um2 | 1,818,029 um2 | 9,212,632 um2 |
| Pins and pin order | those of 1.0 |  |  | the same (abstracts-3) | the same (abstracts-3) | the same (abstracts-4) | the same (abstracts-4) | the same names, edges, order and x positions (abstracts-5) | the same edges and order; west and east pins spread along the shorter edges (abstracts-5) |
| Output drive | a buffer beside each output's pin |  |  | 66 buf_2, 11 to 30 um from the pins | 191 buf_1, within 15.2 um | 66 buf_2, 11 to 30 um from the pins | 191 buf_1, within 15.2 um | 66 buf_2, within 27.5 um of the pins | 191 buf_1, within 14.3 um |
| Hand-off views against sign-off | within 0.25 ns | within 0.055 ns | within 0.130 ns | within 0.040 ns (handoff-6) | within 0.068 ns (handoff-6) | within 0.040 ns (handoff-8) | within 0.068 ns (handoff-8) | within 0.120 ns (handoff-10) | within 0.111 ns (handoff-10) |
| Hand-off constraints against the source constraints, every clock pair and port group | within 0.005 ns | | | | | 0.0000 ns, func and shift (handoff-8) | 0.0000 ns, func and shift (handoff-8) | 0.0000 ns, func and shift (handoff-10) | 0.0000 ns, func and shift (handoff-10) |
| Bench runs from random starts or all ones | | | | | | 4 random, 1 all ones, all pass | 4 random, 1 all ones, all pass | 4 random, 1 all ones, all pass | 4 random, 1 all ones, all pass |
| Slice utilization | 52% at RTL freeze | 52.3% |  | 45.7% (listed miss) |  | 45.7% (listed miss) |  | 51.9% (met) |  |
| Cells (planned, ceiling) | 18,500 and 37,000; top 15,000 and 30,000 | 18,358 logic cells | 20,840 logic cells | 13,081 logic cells | 18,453 logic cells | 13,081 logic cells | 18,453 logic cells | 13,081 logic cells | 18,711 logic cells |
| DRC and LVS | clean | pass (main and extra rules) | pass (main rules, slices as black boxes) | pass (main and extra rules) | pass (main rules, slices as black boxes) | pass (main and extra rules) | pass (main rules, slices as black boxes) | pass (main and extra rules) | pass (main rules, slices as black boxes) |
| Antenna | no violation | pass | pass | pass | pass | pass | pass | pass | pass |
| Gate-level runs from random starts | pass | 24 runs | 24 runs | 24 runs | 24 runs | 24 runs | 24 runs | 24 runs | 24 runs |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 99.6% | 100%, 100% | 100%, 99.6% | 100%, 100% | 100%, 99.6% |
| Mutants (all, control) | 85%, 70% | 28 of 30, 16 of 20 | 28 of 30, 17 of 20 | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | 26 of 30, 15 of 20 | 26 of 30, 16 of 20 | 26 of 30, 15 of 20 | 26 of 30, 16 of 20 |
| No control output unknown after reset |  |  | passes |  | passes (`make four-state`) |  | passes (`make four-state`) |  | passes (`make four-state`) |
| Assertions, every run from two start states | none fires |  | 24 of 24 |  | 24 of 24 |  | 24 of 24 |  | 24 of 24 |
| Scan shift through every chain at 25 MHz | intact | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 |

The `smp_sync` window is 0.1 ns (early) or 0.2 ns (late) plus the slack that the capture keeps beyond
the constraints' widened window: flat timing at the slow and fast corners, top-signoff-16 and
top-signoff-18 at the typical corner. The top's own power is the block's less four times the slice's.

Sign-off's checks are named in `runs/signoff-time-10.rst`, `runs/signoff-time-7.rst`,
`runs/signoff-time-5.rst` and `runs/signoff-time-2.rst`, with excerpts of the reports. The records in `runs/` explain how each target was closed: `power-1` (where 1.0's power
went, and the load rates that chose the gates), `gating-1` (the trial layouts of 1.1: the gated trees,
the pins and the pulse-sync window), `power-2` (1.1's power by group), `abstracts-1` (1.1's abstracts
against 1.0's), `views-1` (why the candidate's views failed their check), `outputs-1` (the trial
layouts with every output driven from its pin), `signoff-time-4` (the clean run that stopped at the
top's structure check), `signoff-time-5` and `release-3` (release 1.1's sign-off and release bars),
`constraints-1` (the plain hand-off constraints and their comparison), `signoff-time-6` (the same
layouts rebuilt with them, before the new bench), `signoff-time-7` and `release-4` (release 1.2's
sign-off and release bars), `slice-trial-1` (release 1.3's trial outlines), `abstracts-5` (its pins
against 1.2's), `top-route-25` (the `smp_sync` early end on the shorter top), `signoff-time-10` and
`release-5` (release 1.3's sign-off and release bars), and for 1.0 `top-drc-2`, `top-route-20` and `flow-rc-1` to `flow-rc-3`.

## Open items

Two items are open in release 1.3. Both stand in `signoff/pending` as project rows with their
figures.

- **The top's own power misses its target.** 36.37 mW against 35.8 mW in release 1.3
  (`top_own_power`; 94.93 mW for the block less four times the slice's 14.64 mW, top-signoff-22 and
  top-signoff-23), and 36.14 mW in releases 1.1 and 1.2 (top-signoff-16 and top-signoff-18), 19% below
  release 1.0's 44.72 mW. The new layout moved it by 0.23 mW; gating-1 saw up to 0.7 mW between
  layouts of the same RTL. Three attempts (gating-1 D, E, F) gated every register group that loads on
  few edges, the register file's read path, and tried a tree of smaller buffers. What remains is the
  beamformer's multiply-accumulators, which load on every core edge (about 21 mW with their logic and
  repair buffers), the beam register copies on `clk_smp`, and the tree's trunk. The slice and the block
  meet theirs.
- **The flow's own timing is not sign-off's** (`flow_wire_figures`, from release 1.0). The ECO on the
  corner extraction closes both levels, and three attempts at giving the flow sign-off's wire figures
  missed (flow-rc-1 to flow-rc-3).

The slice's utilization, a listed miss of releases 1.1 and 1.2 (45.7% on the frozen outline,
slice-route-13, since the clock gates removed about 2,400 feedback multiplexers), is closed in
release 1.3: 51.9% on the shorter outline (slice-route-14), and `make utilization-slice` is again an
own check of `make signoff`, failing outside 52% within half a point. Release 1.2 still reads 45.7%.

The tree's own power was reviewed (gating-1 F): a tree of buf_4 and buf_8 alone saved no power, since
the wires' switching stays, and it raised the insertion delay by 0.4 ns and the skew to 0.80 ns.
Downsizing tree cells in the ECO stage was not tried in this release.

Limits of what was checked, as the runs state them:

- The top's DRC runs the kit's main rules, with the slices as black boxes signed off in their own
  run; the kit's extra rules run in the slice's sign-off only, since sign-off leaves them out above
  10,000 cells. Metal density is not checked at either level (sign-off's note).
- The top's sign-off times the slices by their Liberty views. Timing across the hierarchy, skew
  within each clock and at every crossing flop come from the project's flat timing
  (`make flat-timing`), not from sign-off.
- IR drop is static, with ideal supplies at the feed points; no dynamic drop was analysed. Power
  comes from the bench's zero-delay activity, so glitch power is left out.
- The RTL-to-netlist comparison compares with `scan_en` at 0 (and the slices' `scan_in` at 0 at the
  top). In signoff-time-5 it proved every register of the slice and left 129 of 11,279 compare points
  at the top (beamformer products) on 20,000 random cycles instead of a proof; in top-signoff-22,
  132 (release 1.3). The scan chains are checked by shifting through them (`make scan-slice`,
  `make scan-top`).
- Clock-domain crossings are checked for structure only; Gray coding, pulse widths and the data's
  stability rest on the bench. The shift-mode timing views carry `scan_en` arcs that sign-off's shift
  mode, which holds `scan_en` high, has no figure for, so `make handoff-check` lists them as not
  compared.
- `clk_acc` does not run in reset, so the slice's `clk_acc` flops are cleared by the reset level
  alone (Foothill-XCOR interface specification, Resets). The gate-level runs from random start
  states pass with that.
- Mutants that survive are argued redundant in `doc/verification.rst`, with the port sequences
  tried, not proved. The slice's control mutants stand at 15 of 20, one above the bar of 70%.
- In the sign-off command's RTL build, Verilator starts four register groups at zero whatever the
  start state (`history_b`, the banks' word registers and the beamformer's sums), so the bench's
  random starts reach them only in the mutant check's netlist. The bench's model takes a mismatch
  strobe one to three periods after an integration's last sample as a realignment, where the
  specification abandons the integration; no run uses those spacings.
- The plain hand-off constraints name one budget reference register for both corners. In a timing
  session of one corner the source constraints pick the register nearest that corner's own mean, and
  the two differ there by 0.004 to 0.044 ns (`runs/constraints-1.rst`). The comparison that `make
  handoff-check` makes uses sessions of both corners. At the top the budgets count the top's own
  registers, whose `clk_core` mean lies 0.060 ns (slow) and 0.012 ns (fast) before sign-off's flat
  mean; only the scan ports and shift mode count from that clock.
- The top's sign-off report also gives a clock skew figure of 0.850 ns in release 1.3, which none of
  its checks judges and whose make-up was not analysed; the skew targets are read from flat timing.
- The 1.3 runs signoff-time-8 and signoff-time-9 and the record runs slice-signoff-17 and
  top-signoff-22 ran in clones where sign-off found no lock to compare (`lock` not applicable);
  signoff-time-10 and release-5, which declare 1.3, compared it and passed.
- Release 1.3's margins are thin in places, each within its limit: the top's skew within `clk_core`
  is 0.664 ns and within `clk_smp` 0.646 ns against 0.7 ns (slow corner, flat timing), the slice's
  hold slack at sign-off is +0.049 ns, and flat timing's worst hold is +0.055 ns (a slice's SRAM data
  input at the fast corner). The views' largest difference from sign-off, 0.120 ns on the slice's
  `seq_gate[2]` input setup, is within 0.25 ns; its cause was not analysed.
- The slice inputs' gate areas that the top's ECO gives the router's antenna check are the largest
  that the slice's abstract gives for each pin, counted at the pin; sign-off's own check passed the
  result, but the 16 buffers that it added rest on the router's reading, not on sign-off's.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/` wraps and describes (`tools/README.rst`).

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the testbench with mutants and coverage, takes the slice through synthesis, scan insertion and
placement with its equivalence, floorplan, scan-shift and four-state checks, runs the bench with every
assertion on, runs the early sign-off of both levels, and shows each of the project's own checks failing
on a damaged input. `.ci/run` took 586 s (9.8 minutes, four threads) in a fresh clone of 1782b53 with
an empty home and build folder, with the layouts and the slice's sign-off of signoff-time-10 beside it,
against the aim of 20 minutes.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make final-slice`, `make final-top` | each level from RTL to routed database, DEF and GDS under `build/`, through the ECO stage (`make eco-slice`, `make eco-top`) |
| `make handoff` | GDS, LEF, functional and shift-mode Liberty and SPEF per corner, netlist, plain SDC of each mode and pin order of both levels in `build/handoff/` |
| `make signoff` | builds both levels to GDS, runs the slice's sign-off beside the top's layout and the project's own checks, then the top's sign-off, and writes and checks the hand-off views |
| `make flat-timing` | timing across the hierarchy in both modes at the slow and fast corners, with skew within each clock and at every crossing flop, and the worst slack of each clock pair (`build/xcor_top/flat/clock_pairs.txt`) |
| `make feed-points` | the top's IR feed points at the chip's TopMetal2 straps, held to the committed `signoff/xcor_top.feeds.toml` |
| `make handoff-check` | each level's output drive (`make output-drive`), each mode's plain SDC against the source constraints (`make constraint-compare`), its abstract against its routed DEF and each mode's Liberty against its sign-off's port timing in that mode |
| `make output-drive` | each output's driving cell, its distance to the pin and the slew at the pin on the slow corner's parasitics, failing where an output is not driven by a buffer beside its pin |
| `make flat-cases`, `make handoff-cases`, `make feed-points-case`, `make assertion-cases` | each own check failing on a damaged input, as it must |
| `make clock-slice`, `make scan-slice`, `make scan-top`, `make four-state`, `make assertions` | the clock, scan-shift, reset and assertion checks that the sign-off does not make |
| `make utilization-slice` | the routed slice's standard-cell utilization, held to the 52% of RTL freeze within half a point (a listed miss in 1.1 and 1.2) |
| `make power-groups`, `make load-rates`, `make power-slices` | power by group, clock and unit from a sign-off run, the register groups' load rates on the workload, and each slice copy's power on the top's workload |
| `make pictures` | the layout pictures in `doc/img/` |

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its inputs
changes.

The layout repeats exactly at a fixed thread count, which the synthesis stamp records. The runs in
the table were made with `THREADS=8` (`make final-top THREADS=8`); another count gives another, equally
valid layout with other figures.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, pipeline schedule and derived margins.
- `doc/interface.rst`: ports, frames and registers, with the outcome wherever requests meet.
- `doc/integration.rst`: notes and hand-off views for chip integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench, its runs, coverage and mutants.
- `runs/`: one table of all runs and a record of each run that decided something.
- `signoff/`: the sign-off configurations, with the specification's limits, and `runs/signoff.csv`, the
  main figures that sign-off's `record` check holds each run to (written with `--record`).
- `signoff/pending`: every open sign-off item with its figure and cause.
