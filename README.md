# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. It is built hierarchically: the correlator slice `xcor_slice` (four
SRAMs) is hardened once and placed four times in the top `xcor_top`, which holds the clock generator,
beamformer, register port, sequencer and output framer.

<img src="doc/img/xcor_slice.png" alt="Routed xcor_slice, run slice-route-11" width="160">
<img src="doc/img/xcor_top.png" alt="Routed xcor_top, run top-route-21" width="560">

The routed slice (run slice-route-11) and the routed top with its four slices (run top-route-21), drawn
by `make pictures`.

**RTL freeze is declared** at the RTL of commit 977ce45. Later RTL changes need a reason from a report,
a review or a failing test. One followed, for the top's recovery miss in top-signoff-4: two assertions
(`register_file_quiet`, `register_read_late`) state the register unit's quiet start that the
constraints now rely on, and they synthesize to nothing. The outlines (die areas) at freeze, which the
specification's limits now hold as goals:

| Level | Outline | Core | Utilization |
|---|---|---|---|
| `xcor_slice` | 960 x 1,999.62 um | (4.8, 3.78) to (955.2, 1,995.84) um, 527 rows | 52.3% of the core less the memories (slice-route-11) |
| `xcor_top` | 4,400 x 2,199.62 um | slices at x = 320 + 1,000 k um, y = 100 um | channels between slices 40 um |

## Status

**Both levels are signed off.** `make signoff THREADS=8` from a clean checkout of commit 26a5d06
(run signoff-time-2, 67 minutes) built both levels from RTL (slice-route-11, top-route-21), gave
`SIGNOFF PASS` for `xcor_slice` (slice-signoff-9, 30 checks) and for `xcor_top` (top-signoff-11, 31
checks), and passed every check of the project's own: flat timing across the hierarchy in both modes at
the slow and fast corners, clock insertion and skew, scan shift through every chain, the four-state
reset check, the assertion runs, the IR feed points and the slice's utilization. It also wrote the
hand-off views and held them to the routed layouts and the sign-off figures (handoff-3).

**Release 1.0 is declared at commit 26a5d06**, whose clean build gives the figures below. `signoff run
--release` passed on both levels' signed-off layouts (slice-release-2, top-release-1, runs/release-1.rst),
with the pending list empty. The views that the chip takes are written by `make handoff` (see
`doc/integration.rst`). Later commits add records, documents, a report script that no build step runs, and the
project's own row for the one open item below, which concerns the flow's own timing, not the
released layouts.

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit 26a5d06 (signoff-time-2),
which built slice-route-11 and top-route-21 and signed them off as slice-signoff-9 and top-signoff-11,
and from the project's own checks in the same run. Timing figures of flat timing use the corner
parasitics that sign-off extracts and the platform's cell Liberty that sign-off reads.

| Target | Limit | Slice | Top | Runs |
|---|---|---|---|---|
| Clock | 175 MHz (5.714 ns), slow corner, 5% OCV | setup +0.117 ns | setup +0.128 ns, recovery met | slice-signoff-9, top-signoff-11 |
| Hold, both modes, slow and fast | at least 0 | +0.052 ns | +0.091 ns | slice-signoff-9, top-signoff-11 |
| Timing across the hierarchy, both modes and corners | no negative slack | | every path meets timing; worst setup +0.082 ns, worst hold +0.056 ns (shift-mode outputs, fast) | top-route-21 (`make flat-timing`) |
| Insertion delay, all three clocks | at most 5.1 ns | 1.04 to 1.46 ns | 2.55 to 3.35 ns across the hierarchy | `make clock-slice`, top-route-21 (flat timing) |
| Skew within each clock | at most 0.7 ns | 0.095 ns (clk_core), 0.417 ns (clk_acc) | 0.525 ns (clk_core), 0.507 ns (clk_acc), 0.588 ns (clk_smp) | `make clock-slice`, top-route-21 (flat timing) |
| Skew between related clocks at crossing flops | at most 0.7 ns | 0.417 ns (clk_core to clk_acc) | 0.438 ns (worst pair, clk_smp to clk_core), every crossing flop of both levels | `make clock-slice`, top-route-21 (flat timing) |
| Static IR drop per rail | 1.5% per level | 0.115% on its own pins | 0.238% on VDD, fed at the chip's TopMetal2 straps (484 points a net), slices at their own power | slice-signoff-9, top-signoff-11 |
| Power of the sustained workload | | 38.32 mW | 198 mW, four slices included (typical corner) | slice-signoff-9, top-signoff-11 |
| Beam latency, pin to pin | at most 5 periods, fixed | | 3 periods after every reset and pulse sync | bench (sign-off) |
| Lags per pair | 6 to 8 | | 8 | bench (sign-off) |
| Lag product rate | at least 16 pairs x lags per set | | 128 per set (1.0) | bench (sign-off) |
| Phase after reset and pulse sync | same phase, periods never shortened | | passes from all four start phases | bench (`+test=phase`, `+test=release`, `+test=realign`) |
| Slice utilization at RTL freeze | 52% | 52.3% (`make utilization-slice`, within half a point) | | slice-route-11 |
| Die area (outline at freeze) | slice 1,919,640 um2, top 9,678,400 um2 | 1,919,635 um2 | 9,678,328 um2 | slice-signoff-9, top-signoff-11 (goals) |
| Channels between slices | at most 40 um | | 40 um | top-route-21 |
| Cells (planned, ceiling) | 18,500 and 37,000; top 15,000 (21,000 after trial synthesis) and 30,000 | 18,358 logic cells | 20,840 logic cells | slice-signoff-9, top-signoff-11 |
| DRC and LVS | clean | pass (main and extra rules) | pass (main rules; the slices as signed-off black boxes) | slice-signoff-9, top-signoff-11 |
| Gate-level runs from random starts | pass | 24 runs | 24 runs | slice-signoff-9, top-signoff-11 |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | slice-signoff-9, top-signoff-11 |
| Mutants (all, control) | 85%, 70% | 28 of 30, 16 of 20 | 28 of 30, 17 of 20 | slice-signoff-9, top-signoff-11 |
| No control output unknown after reset | | | passes (`make four-state`) | CI, `make signoff` |
| Assertions, every run from two start states | none fires | | 24 of 24 runs pass, each of the 9 sites seen to fire when damaged | CI, `make signoff` |
| Scan shift through every chain at 25 MHz | intact | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | `make scan-slice`, `make scan-top` in `make signoff` |

Sign-off's checks are named in `runs/signoff-time-2.rst`, with excerpts of both reports. The records
in `runs/` explain how each target was closed: `top-drc-2` (the top's DRC), `top-route-20` (clock skew
and shift-mode output hold across the hierarchy), `flow-rc-1` to `flow-rc-3` (the flow's wire figures, open), and
`doc/integration.rst` gives the TopMetal2 grid whose feed points the top's IR check uses (run top-ir-1
in `runs/runs.csv` first tried them).

## Open items

One item is open, in `signoff/pending` as a project row (`flow_wire_figures`) with its figures:

- **The flow's own timing is not sign-off's.** The flow's placement, tree and routing repairs time
  with the platform's wire figures (vias at a tenth of the tech LEF's resistance, nominal
  capacitance). On the same routed layouts its report at global route reads the slice 0.208 ns
  better and the top 0.524 ns worse than the slow corner's extraction, and 2 and 1 of their worst
  10 endpoints agree (flow-rc-3, baseline column). The ECO stage times on the corner extraction and
  closes both levels, so sign-off is not affected, but the ECO is more than a small clean-up at the
  top. Three attempts at giving the flow sign-off's figures missed (flow-rc-1, flow-rc-2,
  flow-rc-3): they brought the worst endpoints into agreement, but each broke the slice's
  utilization target or the closure of its reset recovery in some builds, and none landed.

Limits of what was checked, as the runs state them:

- The top's DRC runs the kit's main rules, with the slices as black boxes signed off in their own
  run; the kit's extra rules run in the slice's sign-off only, since sign-off leaves them out above
  10,000 cells. Metal density is not checked at either level (sign-off's note).
- The top's sign-off times the slices by their Liberty views. Timing across the hierarchy, skew
  within each clock and at every crossing flop come from the project's flat timing
  (`make flat-timing`), not from sign-off.
- IR drop is static, with ideal supplies at the feed points; no dynamic drop was analysed. Power
  comes from the bench's zero-delay activity, so glitch power is left out.
- The RTL-to-netlist comparison leaves 3 of 11,889 compare points in the slice and 88 of 11,279 at
  the top resting on 20,000 random cycles instead of a proof, and it compares with `scan_en` at 0;
  the scan chains are checked by shifting through them (`make scan-slice`, `make scan-top`).
- Clock-domain crossings are checked for structure only; Gray coding, pulse widths and the data's
  stability rest on the bench. Shift mode at 25 MHz is not in the Liberty views; the hand-off's
  shift-mode constraints give it for the chip's own runs.
- `clk_acc` does not run in reset, so the slice's `clk_acc` flops are cleared by the reset level
  alone, not by clock edges as the `clk_smp` flops also are (Foothill-XCOR interface specification, Resets). The
  gate-level runs from random start states pass with that.
- Mutants that survive (two of 30 and four of 20 in the slice, two of 30 and three of 20 at the top)
  are argued redundant in `doc/verification.rst`, not proved.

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
on a damaged input. It took 989 s (16.5 minutes) on four threads in a fresh clone of 2a502d5 with an empty home and
build folder, on an otherwise idle machine, against the aim of 20 minutes; a clone of 3ae0ac5 with two release runs
beside it, 1,286 s.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make final-slice`, `make final-top` | each level from RTL to routed database, DEF and GDS under `build/`, through the ECO stage (`make eco-slice`, `make eco-top`) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, constraints and pin order of both levels in `build/handoff/` |
| `make signoff` | builds both levels to GDS, runs the slice's sign-off beside the top's layout and the project's own checks, then the top's sign-off, and writes and checks the hand-off views |
| `make flat-timing` | timing across the hierarchy in both modes at the slow and fast corners, with skew within each clock and at every crossing flop, and the worst slack of each clock pair (`build/xcor_top/flat/clock_pairs.txt`) |
| `make feed-points` | the top's IR feed points at the chip's TopMetal2 straps, held to the committed `signoff/xcor_top.feeds.toml` |
| `make handoff-check` | each level's abstract against its routed DEF and its Liberty against its sign-off's port timing |
| `make flat-cases`, `make handoff-cases`, `make feed-points-case`, `make assertion-cases` | each own check failing on a damaged input, as it must |
| `make clock-slice`, `make scan-slice`, `make scan-top`, `make four-state`, `make assertions` | the clock, scan-shift, reset and assertion checks that the sign-off does not make |
| `make utilization-slice` | the routed slice's standard-cell utilization, held to 52% within half a point |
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
- `signoff/pending`: every open sign-off item with its figure and cause.
