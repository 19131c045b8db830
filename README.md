# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. The correlator slice `xcor_slice` (four SRAMs) is hardened once and
placed four times in the top `xcor_top`, which holds the clock generator, beamformer, register port,
sequencer and output framer.

<img src="doc/img/xcor_top.png" alt="Routed xcor_top with its four slices, run top-route-26" width="560">

The routed top of release 1.3 with its four slices (run top-route-26, 4,400 x 2,093.78 um), drawn by
`make pictures`.

## Status

**Release 1.3 is declared at commit 1782b53.** `make signoff THREADS=8 SIGNOFF_JOBS=8` from a clean
checkout (signoff-time-10) gave `SIGNOFF PASS` for `xcor_slice` (slice-signoff-19) and `xcor_top`
(top-signoff-23) and ended with status 0, every own check passing, and `signoff run --release` passed
on both levels (release-5). Release 1.4 (a planned reset tree, a top clock tree with margin and spare
cells on 1.3's outlines) is in progress and not declared.

| Target | Limit | `xcor_slice` | `xcor_top` | Run |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | at least 0 | +0.342 ns | +0.073 ns | slice-signoff-19, top-signoff-23 |
| Hold, both modes, slow and fast | at least 0 | +0.049 ns | +0.083 ns | slice-signoff-19, top-signoff-23 |
| Timing across the hierarchy, both modes and corners | no negative slack | | setup +0.050 ns, hold +0.055 ns | signoff-time-10 (`make flat-timing`) |
| Clock-gate enables across the hierarchy | no negative slack | | 110 enables, setup +0.178 ns, hold +0.440 ns | signoff-time-10 (`make flat-timing`) |
| Insertion delay, all three clocks | at most 5.1 ns | 1.23 to 1.70 ns | 2.60 to 3.39 ns | signoff-time-10 |
| Skew within each clock | at most 0.7 ns | 0.211 ns (`clk_core`), 0.390 ns (`clk_acc`) | 0.664 ns (`clk_core`), 0.491 ns (`clk_acc`), 0.646 ns (`clk_smp`) | signoff-time-10 |
| Skew at crossing flops | at most 0.7 ns | 0.386 ns | 0.623 ns | signoff-time-10 |
| `smp_sync` window (R10) | 0.2 ns early and late at every corner | | early 0.281, 0.268, 0.237 ns; late 0.250, 0.518, 0.670 ns (slow, typical, fast) | signoff-time-10, top-signoff-22 |
| Static IR drop per rail | 1.5% per level | 0.102% | 0.195% at 440 feed points a net | slice-signoff-19, top-signoff-23 |
| Power of the sustained workload | slice 28.7 mW, top's own 35.8 mW, block 151 mW | 14.64 mW | 36.37 mW own (missed), 94.93 mW block | top-signoff-22, top-signoff-23 |
| Beam latency, pin to pin | at most 5 periods, fixed | | 3 periods | top-signoff-23 (`bench`) |
| Lags per pair, lag product rate | 6 to 8; 16 pairs x lags per set | | 8; 128 per set | top-signoff-23 |
| Phase after reset and pulse sync | same phase, periods never shortened | | passes | top-signoff-23 (`bench`) |
| Die area | at most 1,919,640 and 9,678,400 um2 | 1,818,029 um2 | 9,212,632 um2 | slice-signoff-19, top-signoff-23 |
| Slice utilization | 52% within half a point | 51.9% | | signoff-time-10 (`make utilization-slice`) |
| Cells | slice 37,000, top 30,000 | 13,081 logic cells | 18,711 logic cells | slice-signoff-19, top-signoff-23 |
| Pins and pin order | those of 1.2, new outline positions | same names, edges, order, x | same edges and order | abstracts-5 |
| Output drive | a buffer beside each output's pin | 66 buf_2 within 27.5 um | 191 buf_1 within 14.3 um | handoff-10 |
| Hand-off views against sign-off | within 0.25 ns | 0.120 ns | 0.111 ns | handoff-10 |
| Hand-off SDC against the source constraints | within 0.005 ns | 0.0000 ns | 0.0000 ns | handoff-10 |
| DRC, LVS, antenna | clean | pass (main and extra rules) | pass (main rules, slices as black boxes) | slice-signoff-19, top-signoff-23 |
| Scan shift through every chain | intact | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | signoff-time-10 |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 99.6% | slice-signoff-19, top-signoff-23 |
| Mutants (all, control) | 85%, 70% | 26 of 30, 15 of 20 | 26 of 30, 16 of 20 | slice-signoff-19, top-signoff-23 |
| Gate-level runs, four-state, assertions | pass, none fires | 24 runs | 24 runs; `make four-state`; 24 of 24 | signoff-time-10 |

All figures are from commit 1782b53. The records of each run are in `runs/`, and the figures of
earlier releases with their account are in `doc/release_history.rst`.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 26a5d06 | the design at RTL freeze (signoff-time-2, release-1) |
| 1.1 | 3acbd08 | register clock gates for power, a wider pulse-sync window, shift-mode views, buffered outputs (signoff-time-5, release-3) |
| 1.2 | 0978022 | 1.1's layouts with plain SDC in the hand-off and a bench from random starts; the release for the 1.0 outline (signoff-time-7, release-4) |
| 1.3 | 1782b53 | 1.2's RTL on outlines 106 um shorter, slice at 52% utilization; the release for a new floorplan (signoff-time-10, release-5) |

Each builds from its own commit with `make signoff THREADS=8`.

## Open items

These stand in `signoff/pending` with their figures and causes:

- `top_own_power`: the top's own power is 36.37 mW against 35.8 mW (top-signoff-22). The beamformer's
  multiply-accumulators, which load on every core edge, take about 21 mW of it.
- `flow_wire_figures`: the flow's own timing reads the slice 0.208 ns better and the top 0.524 ns worse
  than extraction, and the ECO on the corner extraction closes both levels (flow-rc-1 to flow-rc-3).

Limits of what was checked:

- The margins are thin: `clk_core` skew 0.664 ns and `clk_smp` 0.646 ns against 0.7 ns at the top,
  the slice's hold +0.049 ns.
- The top's sign-off report gives a clock skew figure of 0.850 ns that none of its checks judges, and
  its make-up was not analysed. The skew targets are read from flat timing.
- The slice's reset and the top's clock skew close through repair rounds, and neither level has spare
  cells for a metal-only ECO.
- The top's DRC runs the kit's main rules with the slices as black boxes; metal density is not checked.
- IR drop is static with ideal supplies at the feed points, and power leaves out glitches.
- The RTL-to-netlist comparison leaves 132 of 11,279 compare points of the top on random cycles.
- Clock-domain crossings are checked for structure only, and surviving mutants are argued redundant
  in `doc/verification.rst` with the port sequences tried, not proved.

## Building and testing

You need the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the IHP SG13G2 kit in
`$PDK_ROOT`, and the team's synthesis, layout, simulation and equivalence tools, which `tools/` wraps
and describes (`tools/README.rst`).

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the testbench with mutants and coverage, takes the slice through placement with its
equivalence, floorplan, scan-shift and four-state checks, runs the assertions and the early sign-off of
both levels, and shows each own check failing on a damaged input. It took 586 s in a fresh clone of
1782b53.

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
