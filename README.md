# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. The correlator slice `xcor_slice` (four SRAMs) is hardened once and
placed four times in the top `xcor_top`, which holds the clock generator, beamformer, register port,
sequencer and output framer.

<img src="doc/img/xcor_top.png" alt="Routed xcor_top with its four slices, run top-route-35" width="560">

The routed top of release 1.5 with its four slices (run top-route-35, 4,400 x 2,093.78 um), drawn by
`make pictures`.

## Status

**Release 1.5 is declared at commit 6befb10.** `make signoff THREADS=8 SIGNOFF_JOBS=8` from a clean
checkout (signoff-time-13) gave `SIGNOFF PASS` for `xcor_slice` (slice-signoff-27) and `xcor_top`
(top-signoff-33) and ended with status 0, every own check passing, and `signoff run --release` passed
on both levels (release-7). Release 1.5 keeps 1.4's pins, pin order and outlines. It mends the gate
start of an integration's later windows after a commit, the framer's busy bit after a restart and
the slice's `clk_acc` spacing assertion in test mode, and holds the `smp_sync` window to 0.2 ns at
both ends.

| Target | Limit | `xcor_slice` | `xcor_top` | Run |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | at least 0 | +0.282 ns | +0.069 ns | slice-signoff-27, top-signoff-33 |
| Hold, both modes, slow and fast | at least 0 | +0.064 ns | +0.019 ns | slice-signoff-27, top-signoff-33 |
| Timing across the hierarchy, both modes, three corners | no negative slack | | setup +0.043 ns, hold +0.008 ns | signoff-time-13 (`make flat-timing`) |
| Clock-gate enables across the hierarchy | no negative slack | | 116 enables, setup +0.232 ns, hold +0.440 ns | signoff-time-13 (`make flat-timing`) |
| Insertion delay, all three clocks | at most 5.1 ns | 1.16 to 1.61 ns | 2.94 to 3.47 ns | signoff-time-13 |
| Skew within each clock | at most 0.7 ns; 0.55 ns for `clk_core` and `clk_acc` at the top | 0.164 ns (`clk_core`), 0.384 ns (`clk_acc`) | 0.311 ns (`clk_core`), 0.462 ns (`clk_acc`), 0.240 ns (`clk_smp`) | signoff-time-13 |
| Skew at crossing flops | at most 0.7 ns | 0.383 ns | 0.404 ns | signoff-time-13 |
| `smp_sync` window (R10) | 0.2 ns early and late at every corner | | early 0.208, 0.239, 0.234 ns; late 0.243, 0.486, 0.647 ns (slow, typical, fast) | signoff-time-13 (`make flat-timing`), top-signoff-33 |
| Reset recovery at global route, 498 to 500 rows | at least 0.25 ns | +0.322 to +0.412 ns | | reset-tree-2 |
| Static IR drop per rail | 1.5% per level | 0.092% | 0.183% at 440 feed points a net | slice-signoff-27, top-signoff-33 |
| Power of the sustained workload | slice 28.7 mW, top's own 35.8 mW, block 151 mW | 14.54 mW | 40.36 mW own (missed), 98.52 mW block | top-signoff-33 |
| Beam latency, pin to pin | at most 5 periods, fixed | | 3 periods | top-signoff-33 (`bench`) |
| Lags per pair, lag product rate | 6 to 8; 16 pairs x lags per set | | 8; 128 per set | top-signoff-33 |
| Phase after reset and pulse sync | same phase, periods never shortened | | passes | top-signoff-33 (`bench`) |
| Die area | at most 1,919,640 and 9,678,400 um2 | 1,818,029 um2 | 9,212,632 um2 | slice-signoff-27, top-signoff-33 |
| Slice utilization, spares counted | 52% within half a point | 51.6% | | signoff-time-13 (`make utilization-slice`) |
| Spare groups | at least 16 in the slice, about 40 at the top | 20 | 40 | signoff-time-13 (`make spares`) |
| Cells | slice 37,000, top 30,000 | 13,081 logic cells | 18,825 logic cells | slice-signoff-27, top-signoff-33 |
| Pins and pin order | those of 1.4 | same names, edges, order, positions | same | abstracts-7 |
| Output drive | a buffer beside each output's pin | 66 buf_2 within 31.3 um | 191 buf_1 within 14.3 um | handoff-14 |
| Hand-off views against sign-off | within 0.25 ns | 0.105 ns | 0.130 ns | handoff-14 |
| Hand-off SDC against the source constraints | within 0.005 ns | 0.0000 ns | 0.0000 ns | handoff-14 |
| DRC, LVS, antenna | clean | pass (main and extra rules) | pass (main rules, slices as black boxes) | slice-signoff-27, top-signoff-33 |
| Scan shift through every chain | intact | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | signoff-time-13 |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 99.6% | slice-signoff-27, top-signoff-33 |
| Mutants (all, control) | 85%, 70% | 26 of 30, 15 of 20 | 26 of 30, 16 of 20 | slice-signoff-27, top-signoff-33 |
| Gate-level runs, four-state, assertions | pass, none fires | 24 runs | 24 runs; `make four-state`; 24 of 24 | signoff-time-13 |

All figures are from commit 6befb10. Commits after it add records and documents, which no build step
reads. The commit, restart and testmode runs of the bench fail on release 1.4's RTL and pass on
1.5's (bench-release15-1). The `smp_sync` window's ends are flat timing's; the top's sign-off
reads them 0.004 to 0.026 ns longer. The
records of each run are in `runs/`, and the figures of earlier releases with their account are in
`doc/release_history.rst`.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 26a5d06 | the design at RTL freeze (signoff-time-2, release-1) |
| 1.1 | 3acbd08 | register clock gates for power, a wider pulse-sync window, shift-mode views, buffered outputs (signoff-time-5, release-3) |
| 1.2 | 0978022 | 1.1's layouts with plain SDC in the hand-off and a bench from random starts; the release for the 1.0 outline (signoff-time-7, release-4) |
| 1.3 | 1782b53 | 1.2's RTL on outlines 106 um shorter, slice at 52% utilization (signoff-time-10, release-5) |
| 1.4 | 7d1f24d | 1.3's function, pins and outlines with planned reset trees, a top clock trunk and spare cells (signoff-time-11, release-6) |
| 1.5 | 6befb10 | 1.4's pins and outlines with three RTL mends and the `smp_sync` window held to 0.2 ns at both ends; the release for a new floorplan (signoff-time-13, release-7) |

Each builds from its own commit with `make signoff THREADS=8`.

## Open items

These stand in `signoff/pending` with their figures and causes:

- `top_own_power`: the top's own power is 40.36 mW against 35.8 mW (top-signoff-33), 1.6 mW above
  release 1.4 and 4.0 mW above release 1.3. The clock trunk's buffers and the taps' pads, padded to a
  floor about 0.25 ns later than in release 1.4, take most of the rise. The beamformer's
  multiply-accumulators, which load on every core edge, take about 21 mW.
- `flow_wire_figures`: the flow's own timing reads the slice about 0.2 ns better and the top about
  0.5 ns worse than extraction, and the ECO on the corner extraction closes both levels (flow-rc-1 to
  flow-rc-3).

Limits of what was checked:

- Margins that stay thin: the `smp_sync` window keeps 0.043 ns (late) and 0.008 ns (early) beyond
  0.2 ns at the slow corner in flat timing, less than the 0.1 ns step of a cell, and two of the six
  top layouts tried for release 1.5 missed it (top-route-31, top-route-33). `clk_acc` skew at the
  top is 0.462 ns against the goal of 0.55 ns, and one tap pad (about 0.11 ns) moves it by more
  than the margin.
- The top's insertion delay is 0.16 to 0.23 ns above release 1.4's, because the west `clk_smp` tap's
  local tree, which sets the floor that every tap is padded to, is deeper (top-route-35).
- The top's clock-gate copies make 116 gate enables where release 1.4 had 114; every one is timed.
- The tree builder leaves three north-strip `clk_smp` taps over the fanout limit, and the flow splits
  them after the tree (top-route-28).
- The top's DRC runs the kit's main rules with the slices as black boxes; metal density is not checked.
- IR drop is static with ideal supplies at the feed points, and power leaves out glitches.
- The RTL-to-netlist comparison leaves 132 of 11,273 compare points of the top on random cycles.
- Clock-domain crossings are checked for structure only, and surviving mutants are argued redundant
  in `doc/verification.rst` with the port sequences tried, not proved.
- The spare flops are checked by sign-off's gate-level runs only; `make four-state` runs on the RTL.
- The reset trees' nets are kept from timing repair, so their slew rests on the trees' shape and
  sign-off's electrical check. The 498- and 500-row slices were judged at global route only
  (reset-tree-2).
- Sign-off's clock-skew figure (0.274 ns at the top) is the spread of the top's own register
  latencies, with no pessimism removed, and no check judges it (top-clock-1).
- The testbench's restart cases a and b share one run, so on release 1.4's RTL case a cannot fail on
  its own once case b's strobe has been dropped; it was seen to fail alone only in a copy of the
  bench without case b (bench-release15-1).
- The bench places a fifth slice beside the top to shift it alone in test mode; its outputs are not
  judged, and it adds time to every run.

## Building and testing

You need the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the IHP SG13G2 kit in
`$PDK_ROOT`, and the team's synthesis, layout, simulation and equivalence tools, which `tools/` wraps
and describes (`tools/README.rst`).

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the testbench with mutants and coverage, takes the slice through placement with its
equivalence, floorplan, scan-shift and four-state checks, runs the assertions and the early sign-off of
both levels, and shows each own check failing on a damaged input. It took 678 s in a fresh clone
of 6befb10.

| Target | What it builds or runs |
|---|---|
| `make signoff` | both levels to GDS, both sign-offs, every own check, and the hand-off views with their check |
| `make final-slice`, `make final-top` | each level from RTL to routed database, DEF and GDS under `build/` |
| `make handoff`, `make handoff-check` | GDS, LEF, Liberty, SPEF, netlist and plain SDC of both levels in `build/handoff/`, and their comparison with sign-off |
| `make flat-timing` | timing across the hierarchy at three corners, skew within each clock and at every crossing flop, and the `smp_sync` window's ends against 0.2 ns |
| `make pictures` | the layout pictures in `doc/img/` |

`build/` may be a link to a folder elsewhere. A stage is redone when the content of its inputs
changes, and the layout repeats exactly at a fixed thread count (the runs used `THREADS=8`).

The specification is `doc/plan.rst` with `doc/interface.rst`. The integration notes, design review,
verification plan and release history are in `doc/`.
