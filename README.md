# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. It is built hierarchically: the correlator slice `xcor_slice` (four
SRAMs) is hardened once and placed four times in the top `xcor_top`, which holds the clock generator,
beamformer, register port, sequencer and output framer.

<img src="doc/img/xcor_slice.png" alt="Routed xcor_slice, run slice-route-13" width="160">
<img src="doc/img/xcor_top.png" alt="Routed xcor_top, run top-route-23" width="560">

The routed slice (run slice-route-13) and the routed top with its four slices (run top-route-23) that
main builds at 8b3d3db, drawn by `make pictures`; release 1.1 is not declared.

## Releases

| Release | Commit | Layouts | What it is |
|---|---|---|---|
| 1.0 | 26a5d06 | slice-route-11, top-route-21 | the design at RTL freeze (commit 977ce45), signed off by signoff-time-2 and release-1 |
| 1.1 candidate | e3d0f35 | slice-route-12, top-route-22 | 1.0's function, outline, pins and pin order, with register clock gates for power, the pulse-sync window widened (review finding R10) and shift-mode timing views (R9); signed off at both levels, but its hand-off check failed (views-1); not released |
| 1.1 in progress | 8b3d3db | slice-route-13, top-route-23 | the candidate with every output driven from a buffer beside its pin (R11) and the top's flow mended for it (outputs-1); the slice signed off and passes the release bars, the top passes every sign-off check run on it but the antenna check on one net; not released (see Status) |

Each builds from its own commit with `make signoff THREADS=8`. Commits after 8b3d3db add records and
documents, which no build step reads. The outlines are those of RTL freeze, which the specification's
limits hold as goals:

| Level | Outline | Core | Utilization |
|---|---|---|---|
| `xcor_slice` | 960 x 1,999.62 um | (4.8, 3.78) to (955.2, 1,995.84) um, 527 rows | 52.3% of the core less the memories in 1.0 (slice-route-11); 45.1% in the 1.1 candidate (slice-route-12) and 45.7% at 8b3d3db (slice-route-13), with the same outline and fewer cells |
| `xcor_top` | 4,400 x 2,199.62 um | slices at x = 320 + 1,000 k um, y = 100 um | channels between slices 40 um |

Release 1.1 changes the RTL for power, each change named in its commit with its reason from the power
record power-1: the slice gates its history, operands, products, rings, held sums, drain and readout
registers, and the top its register file (staged set and read path), register port, requantized beams,
beamformer operands and multiply-accumulators, and mismatch count. The Foothill-XCOR specification,
Register clock gates, lists every group.

## Status

**Release 1.0 is the release, at commit 26a5d06** (signoff-time-2, release-1), and chip integration
keeps its views. **Release 1.1 is not declared**: the top at 8b3d3db fails sign-off's antenna check on
one net, and no clean `make signoff` has passed on main since the candidate.

**The 1.1 candidate** (e3d0f35) passed both sign-offs from a clean checkout (signoff-time-3:
slice-signoff-10, 30 checks; top-signoff-12, 31 checks) and the release bars (release-2), but its
hand-off check failed on 11 arcs (handoff-4). `runs/views-1.rst` gives each one: every failing arc ends
in an output driver far from its pin (742 um on the slice, 1,034 and 1,366 um on the top), whose wire a
timing view leaves out (review finding R11). The check also read sign-off's output arrivals with the
wrong derate; it now reads them as the timer does (commit 40b0575), which leaves every other output of
the candidate within 0.06 ns of sign-off.

**Main at 8b3d3db** drives every output of both levels from a buffer beside its pin, and
`make output-drive` checks it. The top's new layouts needed four more changes to close, each in a
commit of its own with its reason (`runs/outputs-1.rst`, trials T1 to T20): the ECO's pulse-sync step
may put one cell on the capture flop's clock; a gated group's stray registers are brought to the group
(the read path's pair copies had made `clk_core`'s skew 1.396 ns); the ECO leaves slice-launched paths
to their data path and runs a second round; and the top's output buffers are held on free sites
beside their pins. Where it stands:

- The slice (slice-route-13) passes its whole sign-off and the release bars from a clean checkout of
  d877f66 (signoff-time-4: slice-signoff-12, 30 checks, record 17 of 17; slice-release-4), with setup
  +0.310 ns, hold +0.076 ns and 14.73 mW. Its 66 outputs are driven by buf_2 11 to 30 um from their
  pins, and its views agree with sign-off within 0.04 ns.
- The top (top-route-23) passes flat timing across the hierarchy in both modes at both corners
  (`clk_core` skew 0.439 ns, `clk_smp` 0.662 ns; worst setup +0.113 ns and hold +0.079 ns), the output
  drive check (all 191 outputs within 15.2 um of their pins) and the hand-off check on trial T19, whose
  layout has the same cells and wires as top-route-23, the nets of `scan_out[6]` and `[7]` named otherwise. In signoff-time-4 (d877f66) its sign-off
  failed the structure and equivalence checks on `scan_out[6]` and `[7]`, whose new pin nets did not
  carry the ports' names; 8b3d3db mends that. A whole sign-off run on top-route-23 (top-signoff-14,
  stopped after 14 minutes) then passed every check that it reached, 22 of them, the equivalence,
  structure, slack, power and gate-level checks included, but one: the antenna check finds the Metal3
  wire into `u_slice2/smp_phase[0]` at a ratio of 694 against 200, because the router joined that
  input's diode above Metal3. The RTL comparison, mutants, IR drop, DRC, LVS, levels, goals and record
  checks did not run on it.
- The pulse-sync window now keeps at least 0.2 ns at both ends at every corner (review finding R10):
  0.214 to 0.266 ns at the early end and 0.333 to 0.665 ns at the late end, on flat timing and
  sign-off of top-route-23's layout.

Trying the router's antenna check with the slice inputs' gates at their pins (so that the ECO would
repair the net) found 12 nets that its repair could not mend, and was taken out. What is left for
release 1.1 is that net, then a clean `make signoff` and `signoff run --release` of the top.

## Targets and results

Figures of 1.1 (the candidate at e3d0f35) come from signoff-time-3 (slice-signoff-10, top-signoff-12 and the own checks of the
same run), those of 1.0 from signoff-time-2 (slice-signoff-9, top-signoff-11). Power is sign-off's, on
the workload's activity at the typical corner in functional mode; power-2 splits 1.1's by group.

| Target | Limit | 1.0 slice | 1.0 top | 1.1 slice | 1.1 top |
|---|---|---|---|---|---|
| Setup, slow corner, 5% OCV | at least 0 | +0.117 ns | +0.128 ns | +0.136 ns | +0.110 ns |
| Hold, both modes, slow and fast | at least 0 | +0.052 ns | +0.091 ns | +0.057 ns | +0.060 ns |
| Timing across the hierarchy, both modes and corners | no negative slack | | worst setup +0.082 ns, hold +0.056 ns | | worst setup +0.069 ns, hold +0.047 ns (both at `smp_sync`) |
| Clock-gate enables across the hierarchy | no negative slack | | | | 110 enables, setup +0.242 ns, hold +0.493 ns or more |
| Insertion delay, all three clocks | at most 5.1 ns | 1.04 to 1.46 ns | 2.55 to 3.35 ns | 1.24 to 1.69 ns | 2.86 to 3.63 ns |
| Skew within each clock | at most 0.7 ns | 0.095, 0.417 ns | 0.525, 0.507, 0.588 ns | 0.191 ns (clk_core), 0.353 ns (clk_acc) | 0.512 ns (clk_core), 0.485 ns (clk_acc), 0.643 ns (clk_smp) |
| Skew at crossing flops between related clocks | at most 0.7 ns | 0.417 ns | 0.438 ns | 0.379 ns | 0.495 ns |
| `smp_sync` window for the neighbor's clock (R10) | 0.2 ns early and late at every corner | | 0.126 ns early, 0.378 ns late (slow) | | early 0.212, 0.188 and 0.147 ns, late 0.269, 0.597 and 0.744 ns (slow, typical, fast): open at the early end of typical and fast |
| Static IR drop per rail | 1.5% per level | 0.115% | 0.238% | 0.087% | 0.165% on VDD at the same 484 feed points a net |
| Power of the sustained workload | slice 28.7 mW, top's own 35.8 mW, block 151 mW (1.1) | 38.32 mW | 44.72 mW own, 198.0 mW block | 14.64 mW (met) | 37.48 mW own (missed), 96.0 mW block (met) |
| Beam latency, pin to pin | at most 5 periods, fixed | | 3 periods | | 3 periods |
| Lags per pair, lag product rate | 6 to 8; at least 16 pairs x lags per set | | 8; 128 per set | | 8; 128 per set |
| Phase after reset and pulse sync | same phase, periods never shortened | | passes | | passes |
| Die area (outline at freeze) | 1,919,640 and 9,678,400 um2 | 1,919,635 um2 | 9,678,328 um2 | 1,919,635 um2 | 9,678,328 um2 |
| Pins and pin order | those of 1.0 | | | the same (abstracts-1) | the same (abstracts-1) |
| Hand-off views against sign-off | within 0.25 ns | within 0.055 ns | within 0.130 ns | `rd_data[9]` 0.655 ns optimistic (fails); 0.706 ns as the corrected check reads it (views-1) | two `scan_out` shift arcs up to 0.375 ns pessimistic (fails); one `scan_out[4]` arc 0.291 ns optimistic as the corrected check reads it (views-1) |
| Slice utilization | 52% at RTL freeze | 52.3% | | 45.1% (listed miss) | |
| Cells (planned, ceiling) | 18,500 and 37,000; top 15,000 and 30,000 | 18,358 logic cells | 20,840 logic cells | 13,081 logic cells | 18,639 logic cells |
| DRC and LVS | clean | pass (main and extra rules) | pass (main rules, slices as black boxes) | pass (main and extra rules) | pass (main rules, slices as black boxes) |
| Gate-level runs from random starts | pass | 24 runs | 24 runs | 24 runs | 24 runs |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 99.6% |
| Mutants (all, control) | 85%, 70% | 28 of 30, 16 of 20 | 28 of 30, 17 of 20 | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 |
| No control output unknown after reset | | | passes | | passes (`make four-state`) |
| Assertions, every run from two start states | none fires | | 24 of 24 | | 24 of 24, each of the 9 sites seen to fire when damaged |
| Scan shift through every chain at 25 MHz | intact | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 |

Sign-off's checks are named in `runs/signoff-time-3.rst` and `runs/signoff-time-2.rst`, with excerpts
of the reports. The records in `runs/` explain how each target was closed: `power-1` (where 1.0's power
went, and the load rates that chose the gates), `gating-1` (the trial layouts of 1.1: the gated trees,
the pins and the pulse-sync window), `power-2` (1.1's power by group), `abstracts-1` (1.1's abstracts
against 1.0's), `views-1` (why the candidate's views failed their check), `outputs-1` (the trial
layouts with every output driven from its pin), and for 1.0 `top-drc-2`, `top-route-20` and
`flow-rc-1` to `flow-rc-3`.

## Open items

Seven items are open. The first five stand in `signoff/pending` with their figures.

- **The top's antenna check fails on one net** (`xcor_top:antenna`, review finding R-5). The Metal3
  wire into `u_slice2/smp_phase[0]` reaches a ratio of 694 against 200 (top-signoff-14), because the
  router joined the diode beside that slice input above Metal3. The router's own check reads the
  slice's input gates on Metal5, as the slice's abstract gives them, and passes it.
- **The hand-off check has not passed in a clean run since 1.0** (`handoff_views`, review finding R-3).
  On the candidate it failed where output drivers stood far from their pins (views-1). With every
  output driven from its pin, it passes on the trial layout T19 (handoff-5): every view within
  0.13 ns of sign-off, every output within 15.2 um of its pin. It stays open until a clean
  `make signoff` passes it.
- **The top's own power misses its target.** 36.14 mW against 35.8 mW on trial T18, whose cells and wires top-route-23 repeats (95.06 mW for
  the block less four times the slice's 14.73 mW; `top_own_power`), 19% below release 1.0's 44.72 mW;
  the candidate read 37.48 mW. Three attempts (gating-1 D, E, F) gated every register group that loads
  on few edges, the register file's read path, and tried a tree of smaller buffers. What remains is
  the beamformer's multiply-accumulators, which load on every core edge (about 21 mW with their logic
  and repair buffers), the beam register copies on `clk_smp`, and the tree's trunk. The slice and the
  block meet theirs.
- **Review finding R10 is met on main's layout but not yet in a release** (`smp_sync_early_fast`). On
  top-route-23 the pulse-sync window keeps at least 0.214 ns at its early end and 0.333 ns at its late
  end at every corner; on the candidate the early end kept 0.188 ns (typical) and 0.147 ns (fast).
- **The flow's own timing is not sign-off's** (`flow_wire_figures`, from release 1.0). The ECO on the
  corner extraction closes both levels, and three attempts at giving the flow sign-off's wire figures
  missed (flow-rc-1 to flow-rc-3).
- **The bench never starts from unknown register values** (review finding R12). Five slice mutants
  that remove a register's reset survive (`history_b`, `history_sample`, `ring_i`, `operand_valid`,
  `product_valid`). The bench is locked for release 1.1; a run from unknown register values comes
  after it.
- **The slice's utilization is below its target of RTL freeze.** The 1.1 RTL keeps the frozen outline,
  and the clock gates removed about 2,400 feedback multiplexers, so its standard cells take 45.7% of
  the core less the memories (slice-route-13) against 52.3% in 1.0. No cells were added to reach 52%.
  `make utilization-slice` reports the figure, and `make signoff` lists it as a miss.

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
- The RTL-to-netlist comparison compares with `scan_en` at 0. In signoff-time-3 it proved every
  register of the slice and left 132 of 11,279 compare points at the top on 20,000 random cycles
  instead of a proof. The scan chains are checked by shifting through them (`make scan-slice`,
  `make scan-top`).
- Clock-domain crossings are checked for structure only; Gray coding, pulse widths and the data's
  stability rest on the bench. The shift-mode timing views carry `scan_en` arcs that sign-off's shift
  mode, which holds `scan_en` high, has no figure for, so `make handoff-check` lists them as not
  compared.
- `clk_acc` does not run in reset, so the slice's `clk_acc` flops are cleared by the reset level
  alone (Foothill-XCOR interface specification, Resets). The gate-level runs from random start
  states pass with that.
- Mutants that survive are argued redundant in `doc/verification.rst`, not proved. The slice's
  control mutants stand at 14 of 20, on the bar of 70%.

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
on a damaged input. It took 1,059 s (17.7 minutes) on four threads in a fresh clone of d99dd17 with an
empty home and build folder, with the two release runs of release-2 beside it, against the aim of 20
minutes.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make final-slice`, `make final-top` | each level from RTL to routed database, DEF and GDS under `build/`, through the ECO stage (`make eco-slice`, `make eco-top`) |
| `make handoff` | GDS, LEF, functional and shift-mode Liberty and SPEF per corner, netlist, constraints and pin order of both levels in `build/handoff/` |
| `make signoff` | builds both levels to GDS, runs the slice's sign-off beside the top's layout and the project's own checks, then the top's sign-off, and writes and checks the hand-off views |
| `make flat-timing` | timing across the hierarchy in both modes at the slow and fast corners, with skew within each clock and at every crossing flop, and the worst slack of each clock pair (`build/xcor_top/flat/clock_pairs.txt`) |
| `make feed-points` | the top's IR feed points at the chip's TopMetal2 straps, held to the committed `signoff/xcor_top.feeds.toml` |
| `make handoff-check` | each level's output drive (`make output-drive`), its abstract against its routed DEF and each mode's Liberty against its sign-off's port timing in that mode |
| `make output-drive` | each output's driving cell, its distance to the pin and the slew at the pin on the slow corner's parasitics, failing where an output is not driven by a buffer beside its pin |
| `make flat-cases`, `make handoff-cases`, `make feed-points-case`, `make assertion-cases` | each own check failing on a damaged input, as it must |
| `make clock-slice`, `make scan-slice`, `make scan-top`, `make four-state`, `make assertions` | the clock, scan-shift, reset and assertion checks that the sign-off does not make |
| `make utilization-slice` | the routed slice's standard-cell utilization, held to the 52% of RTL freeze within half a point (a listed miss in 1.1) |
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
