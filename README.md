# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. The correlator slice `xcor_slice` (four SRAMs) is hardened once and
placed four times in the top `xcor_top`, which holds the clock generator, beamformer, register port,
sequencer and output framer.

<img src="doc/img/xcor_top.png" alt="Routed xcor_top with its four slices, run top-route-39" width="560">

The routed top of release 1.6 with its four slices (run top-route-39, 4,400 x 2,093.78 um), drawn by
`make pictures`.

## Status

**Release 1.6 is declared at commit 175132e.** `make signoff THREADS=8 SIGNOFF_JOBS=8` from a clean
checkout (signoff-time-14) gave `SIGNOFF PASS` for `xcor_slice` (slice-signoff-29) and `xcor_top`
(top-signoff-35) and ended with status 0, every own check passing, and `signoff run --release` passed
on both levels (release-8). Release 1.6 has release 1.5's RTL, constraints, pins, pin order, outlines
and slice layout. At the top each register clock gate has a copy for every run of its registers, and
the clock taps share one trunk for each clock, which brings the top's own power to 37.16 mW.

| Target | Limit | `xcor_slice` | `xcor_top` | Run |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | at least 0 | +0.282 ns | +0.076 ns | slice-signoff-29, top-signoff-35 |
| Hold, both modes, slow and fast | at least 0 | +0.064 ns | +0.067 ns | slice-signoff-29, top-signoff-35 |
| Timing across the hierarchy, both modes, three corners | no negative slack | | setup +0.057 ns, hold +0.060 ns | signoff-time-14 (`make flat-timing`) |
| Clock-gate enables across the hierarchy | no negative slack | | 124 enables, setup +0.327 ns, hold +0.440 ns | signoff-time-14 (`make flat-timing`) |
| Insertion delay, all three clocks | at most 5.1 ns | 1.16 to 1.61 ns | 2.52 to 3.09 ns | signoff-time-14 |
| Skew within each clock | at most 0.7 ns; 0.55 ns for `clk_core` and `clk_acc` at the top | 0.164 ns (`clk_core`), 0.384 ns (`clk_acc`) | 0.394 ns (`clk_core`), 0.498 ns (`clk_acc`), 0.278 ns (`clk_smp`) | signoff-time-14 |
| Skew at crossing flops | at most 0.7 ns | 0.383 ns | 0.404 ns | signoff-time-14 |
| `smp_sync` window (R10) | 0.2 ns early and late at every corner | | early 0.275, 0.274, 0.260 ns; late 0.257, 0.501, 0.655 ns (slow, typical, fast) | signoff-time-14 (`make flat-timing`), top-signoff-35 |
| Reset recovery at global route, 498 to 500 rows | at least 0.25 ns | +0.322 to +0.412 ns | | reset-tree-2 |
| Static IR drop per rail | 1.5% per level | 0.092% | 0.179% at 440 feed points a net | slice-signoff-29, top-signoff-35 |
| Power of the sustained workload | slice 28.7 mW, top's own 35.8 mW, block 151 mW | 14.54 mW | 37.16 mW own (missed), 95.32 mW block | top-signoff-35 |
| Beam latency, pin to pin | at most 5 periods, fixed | | 3 periods | top-signoff-35 (`bench`) |
| Lags per pair, lag product rate | 6 to 8; 16 pairs x lags per set | | 8; 128 per set | top-signoff-35 |
| Phase after reset and pulse sync | same phase, periods never shortened | | passes | top-signoff-35 (`bench`) |
| Die area | at most 1,919,640 and 9,678,400 um2 | 1,818,029 um2 | 9,212,632 um2 | slice-signoff-29, top-signoff-35 |
| Slice utilization, spares counted | 52% within half a point | 51.6% | | signoff-time-14 (`make utilization-slice`) |
| Spare groups | at least 16 in the slice, about 40 at the top | 20 | 40 | signoff-time-14 (`make spares`) |
| Cells | slice 37,000, top 30,000 | 13,081 logic cells | 18,825 logic cells | slice-signoff-29, top-signoff-35 |
| Pins and pin order | those of 1.5 | same names, edges, order, positions | same | abstracts-8 |
| Output drive | a buffer beside each output's pin | 66 buf_2 within 31.3 um | 191 buf_1 within 14.3 um | handoff-15 |
| Hand-off views against sign-off | within 0.25 ns | 0.105 ns | 0.098 ns | handoff-15 |
| Hand-off SDC against the source constraints | within 0.005 ns | 0.0000 ns | 0.0000 ns | handoff-15 |
| DRC, LVS, antenna | clean | pass (main and extra rules) | pass (main rules, slices as black boxes) | slice-signoff-29, top-signoff-35 |
| Scan shift through every chain | intact | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | signoff-time-14 |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 99.6% | slice-signoff-29, top-signoff-35 |
| Mutants (all, control) | 85%, 70% | 26 of 30, 15 of 20 | 26 of 30, 16 of 20 | slice-signoff-29, top-signoff-35 |
| Gate-level runs, four-state, assertions | pass, none fires | 24 runs | 24 runs; `make four-state`; 24 of 24 | signoff-time-14 |

All figures are from commit 175132e. Commits after it add records and documents, which no build step
reads. The `smp_sync` window's ends are flat timing's; the top's sign-off reads them 0.006 to 0.019 ns
longer. The records of each run are in `runs/`, and the figures of earlier releases are in
`doc/release_history.rst`.

No ECO script or metal-change patch is left that the layout no longer needs. The ECO's steps are part
of the flow and run on every layout; on top-route-39 the capture leaf's sizing and the slice pins'
balance found nothing to change.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 26a5d06 | the design at RTL freeze (signoff-time-2, release-1) |
| 1.1 | 3acbd08 | register clock gates for power, a wider pulse-sync window, shift-mode views, buffered outputs (signoff-time-5, release-3) |
| 1.2 | 0978022 | 1.1's layouts with plain SDC in the hand-off and a bench from random starts; the release for the 1.0 outline (signoff-time-7, release-4) |
| 1.3 | 1782b53 | 1.2's RTL on outlines 106 um shorter, slice at 52% utilization (signoff-time-10, release-5) |
| 1.4 | 7d1f24d | 1.3's function, pins and outlines with planned reset trees, a top clock trunk and spare cells (signoff-time-11, release-6) |
| 1.5 | 6befb10 | 1.4's pins and outlines with three RTL mends and the `smp_sync` window held to 0.2 ns at both ends (signoff-time-13, release-7) |
| 1.6 | 175132e | 1.5's design with gate copies for each run of registers and one clock trunk for each clock at the top, for the top's own power; the release for a new floorplan (signoff-time-14, release-8) |

Each builds from its own commit with `make signoff THREADS=8`.

## Open items

These stand in `signoff/pending` with their figures and causes:

- `top_own_power`: the top's own power is 37.16 mW against 35.8 mW (top-signoff-35). The
  beamformer's multiply-accumulators, which load on every core edge, take about 21 mW, the top's
  clock network 7.75 mW and the repair buffers 4.0 mW (top-route-39).
- `flow_wire_figures`: the flow's own timing reads the slice about 0.2 ns better and the top about
  0.5 ns worse than extraction, and the ECO on the corner extraction closes both levels (flow-rc-1 to
  flow-rc-3).

Limits of what was checked:

- Margins that stay thin: the `smp_sync` window keeps 0.057 ns (late) and 0.075 ns (early) beyond
  0.2 ns at the slow corner in flat timing, less than the 0.1 ns step of a cell. `clk_acc` skew at
  the top is 0.498 ns against the goal of 0.55 ns, and one tap pad (about 0.11 ns) moves it by more
  than the margin.
- The top's clock-gate copies make 124 gate enables; every one is timed. Two north-strip taps clock
  only four pair registers each, behind 8 and 10 pads.
- The tree builder leaves one north-strip `clk_smp` tap over the fanout limit, and the flow splits
  its loads after the tree (top-route-28).
- The top's own power moves by up to 0.7 mW between layouts of the same RTL, mostly in the clock tree
  and the repair buffers, so the figure holds for this layout only.
- The top's DRC runs the kit's main rules with the slices as black boxes; metal density is not checked.
- IR drop is static with ideal supplies at the feed points, and power leaves out glitches.
- The RTL-to-netlist comparison leaves 132 of 11,273 compare points of the top on random cycles.
- Clock-domain crossings are checked for structure only, and surviving mutants are argued redundant
  in `doc/verification.rst` with the port sequences tried, not proved.
- The spare flops are checked by sign-off's gate-level runs only; `make four-state` runs on the RTL.
- The reset trees' nets are kept from timing repair, so their slew rests on the trees' shape and
  sign-off's electrical check. The 498- and 500-row slices were judged at global route only
  (reset-tree-2).
- Sign-off's clock-skew figure (0.531 ns at the top, 0.274 ns in release 1.5) is the spread of the
  top's own register latencies, with no pessimism removed, and no check judges it. It comes from
  shift mode at the slow corner, between the scan chains' lockup latches and the register file's
  active registers; the functional spread is 0.388 ns (the sink tables of top-signoff-35's timing).
- The testbench's restart cases a and b share one run, so a fault that only case a shows can be
  masked by case b (bench-release15-1).
- `make power-groups` stops on the spare flops, which match none of its register groups, so the power
  split of top-route-39 was summed from the power check's instance table by name instead.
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
both levels, and shows each own check failing on a damaged input. It took 664 s in a fresh clone
of 175132e.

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
