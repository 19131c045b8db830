# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. The correlator slice `xcor_slice` (four SRAMs) is hardened once and
placed four times in the top `xcor_top`, which holds the clock generator, beamformer, register port,
sequencer and output framer.

<img src="doc/img/xcor_top.png" alt="Routed xcor_top with its four slices, run top-route-29" width="560">

The routed top of release 1.4 with its four slices (run top-route-29, 4,400 x 2,093.78 um), drawn by
`make pictures`.

## Status

**Release 1.4 is declared at commit 7d1f24d.** `make signoff THREADS=8 SIGNOFF_JOBS=8` from a clean
checkout (signoff-time-11) gave `SIGNOFF PASS` for `xcor_slice` (slice-signoff-22) and `xcor_top`
(top-signoff-28) and ended with status 0, every own check passing, and `signoff run --release` passed
on both levels (release-6). Release 1.4 keeps 1.3's function, pins, pin order and outlines, and adds a planned reset
tree at both levels, a clock trunk with balanced taps at the top, and spare cells at both levels.

| Target | Limit | `xcor_slice` | `xcor_top` | Run |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | at least 0 | +0.282 ns | +0.072 ns | slice-signoff-22, top-signoff-28 |
| Hold, both modes, slow and fast | at least 0 | +0.064 ns | +0.091 ns | slice-signoff-22, top-signoff-28 |
| Timing across the hierarchy, both modes and corners | no negative slack | | setup +0.075 ns, hold +0.069 ns | signoff-time-11 (`make flat-timing`) |
| Clock-gate enables across the hierarchy | no negative slack | | 114 enables, setup +0.118 ns, hold +0.440 ns | signoff-time-11 (`make flat-timing`) |
| Insertion delay, all three clocks | at most 5.1 ns | 1.16 to 1.61 ns | 2.77 to 3.31 ns | signoff-time-11 |
| Skew within each clock | at most 0.7 ns; 0.55 ns for `clk_core` and `clk_acc` at the top | 0.164 ns (`clk_core`), 0.384 ns (`clk_acc`) | 0.384 ns (`clk_core`), 0.473 ns (`clk_acc`), 0.365 ns (`clk_smp`) | signoff-time-11 |
| Skew at crossing flops | at most 0.7 ns | 0.383 ns | 0.404 ns | signoff-time-11 |
| `smp_sync` window (R10) | 0.2 ns early and late at every corner | | early 0.225, 0.246, 0.246 ns; late 0.275, 0.521, 0.655 ns (slow, typical, fast) | signoff-time-11, top-signoff-28 |
| Reset recovery at global route, 498 to 500 rows | at least 0.25 ns | +0.322 to +0.412 ns | | reset-tree-2 |
| Static IR drop per rail | 1.5% per level | 0.092% | 0.205% at 440 feed points a net | slice-signoff-22, top-signoff-28 |
| Power of the sustained workload | slice 28.7 mW, top's own 35.8 mW, block 151 mW | 14.54 mW | 38.75 mW own (missed), 96.92 mW block | top-signoff-28 |
| Beam latency, pin to pin | at most 5 periods, fixed | | 3 periods | top-signoff-28 (`bench`) |
| Lags per pair, lag product rate | 6 to 8; 16 pairs x lags per set | | 8; 128 per set | top-signoff-28 |
| Phase after reset and pulse sync | same phase, periods never shortened | | passes | top-signoff-28 (`bench`) |
| Die area | at most 1,919,640 and 9,678,400 um2 | 1,818,029 um2 | 9,212,632 um2 | slice-signoff-22, top-signoff-28 |
| Slice utilization, spares counted | 52% within half a point | 51.6% | | signoff-time-11 (`make utilization-slice`) |
| Spare groups | at least 16 in the slice, about 40 at the top | 20 | 40 | signoff-time-11 (`make spares`) |
| Cells | slice 37,000, top 30,000 | 13,081 logic cells | 18,653 logic cells | slice-signoff-22, top-signoff-28 |
| Pins and pin order | those of 1.3 | same names, edges, order, positions | same | abstracts-6 |
| Output drive | a buffer beside each output's pin | 66 buf_2 within 31.3 um | 191 buf_1 within 14.3 um | handoff-11 |
| Hand-off views against sign-off | within 0.25 ns | 0.105 ns | 0.113 ns | handoff-11 |
| Hand-off SDC against the source constraints | within 0.005 ns | 0.0000 ns | 0.0000 ns | handoff-11 |
| DRC, LVS, antenna | clean | pass (main and extra rules) | pass (main rules, slices as black boxes) | slice-signoff-22, top-signoff-28 |
| Scan shift through every chain | intact | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | signoff-time-11 |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 99.6% | slice-signoff-22, top-signoff-28 |
| Mutants (all, control) | 85%, 70% | 26 of 30, 15 of 20 | 26 of 30, 16 of 20 | slice-signoff-22, top-signoff-28 |
| Gate-level runs, four-state, assertions | pass, none fires | 24 runs | 24 runs; `make four-state`; 24 of 24 | signoff-time-11 |

All figures are from commit 7d1f24d. Commits after it add records and documents, which no build step
reads. The late-mismatch run of the bench (bench-late-2) checks a mismatch
strobe one to five sample periods after an integration's last sample against the specification. The
records of each run are in `runs/`, and the figures of earlier releases with their account are in
`doc/release_history.rst`.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 26a5d06 | the design at RTL freeze (signoff-time-2, release-1) |
| 1.1 | 3acbd08 | register clock gates for power, a wider pulse-sync window, shift-mode views, buffered outputs (signoff-time-5, release-3) |
| 1.2 | 0978022 | 1.1's layouts with plain SDC in the hand-off and a bench from random starts; the release for the 1.0 outline (signoff-time-7, release-4) |
| 1.3 | 1782b53 | 1.2's RTL on outlines 106 um shorter, slice at 52% utilization (signoff-time-10, release-5) |
| 1.4 | 7d1f24d | 1.3's function, pins and outlines with planned reset trees, a top clock trunk and spare cells; the release for a new floorplan (signoff-time-11, release-6) |

Each builds from its own commit with `make signoff THREADS=8`.

## Open items

These stand in `signoff/pending` with their figures and causes:

- `top_own_power`: the top's own power is 38.75 mW against 35.8 mW (top-signoff-28), 2.4 mW above
  release 1.3, mostly the clock trunk's buffers. The beamformer's multiply-accumulators, which load on every core
  edge, take about 21 mW.
- `flow_wire_figures`: the flow's own timing reads the slice about 0.2 ns better and the top about
  0.5 ns worse than extraction, and the ECO on the corner extraction closes both levels (flow-rc-1 to
  flow-rc-3).

Limits of what was checked:

- Margins that stay thin: `clk_acc` skew at the top is 0.473 ns against the goal of 0.55 ns, and one
  tap pad (about 0.11 ns) moves it by more than the margin. `smp_sync` setup at the slow corner keeps
  +0.075 ns, and the clock-gate enables' setup +0.118 ns (release 1.3: +0.178 ns), at a gate copy in
  the east region.
- The top's clock-gate copies make 114 gate enables where release 1.3 had 110; every one is timed.
- The tree builder leaves three north-strip `clk_smp` taps over the fanout limit, and the flow splits
  them after the tree (top-route-28).
- The top's DRC runs the kit's main rules with the slices as black boxes; metal density is not checked.
- IR drop is static with ideal supplies at the feed points, and power leaves out glitches.
- The RTL-to-netlist comparison leaves 134 of 11,279 compare points of the top on random cycles.
- Clock-domain crossings are checked for structure only, and surviving mutants are argued redundant
  in `doc/verification.rst` with the port sequences tried, not proved.
- The spare flops are checked by sign-off's gate-level runs only; `make four-state` runs on the RTL.
- The reset trees' nets are kept from timing repair, so their slew rests on the trees' shape and
  sign-off's electrical check. The 498- and 500-row slices were judged at global route only
  (reset-tree-2).
- Sign-off's clock-skew figure (0.596 ns at the top) is the spread of the top's own register
  latencies in shift mode, with no pessimism removed, and no check judges it (top-clock-1).

## Building and testing

You need the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the IHP SG13G2 kit in
`$PDK_ROOT`, and the team's synthesis, layout, simulation and equivalence tools, which `tools/` wraps
and describes (`tools/README.rst`).

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the testbench with mutants and coverage, takes the slice through placement with its
equivalence, floorplan, scan-shift and four-state checks, runs the assertions and the early sign-off of
both levels, and shows each own check failing on a damaged input. It took 606 s in a fresh clone
of 7d1f24d.

| Target | What it builds or runs |
|---|---|
| `make signoff` | both levels to GDS, both sign-offs, every own check, and the hand-off views with their check |
| `make final-slice`, `make final-top` | each level from RTL to routed database, DEF and GDS under `build/` |
| `make handoff`, `make handoff-check` | GDS, LEF, Liberty, SPEF, netlist and plain SDC of both levels in `build/handoff/`, and their comparison with sign-off |
| `make flat-timing` | timing across the hierarchy, skew within each clock and at every crossing flop |
| `make pictures` | the layout pictures in `doc/img/` |

`build/` may be a link to a folder elsewhere. A stage is redone when the content of its inputs
changes, and the layout repeats exactly at a fixed thread count (the runs used `THREADS=8`).

The specification is `doc/plan.rst` with `doc/interface.rst`. The integration notes, design review,
verification plan and release history are in `doc/`.
