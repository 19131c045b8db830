# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. It is built hierarchically: the correlator slice `xcor_slice` (four
SRAMs) is hardened once and placed four times in the top `xcor_top`, which holds the clock generator,
beamformer, register port, sequencer and output framer.

<img src="doc/img/xcor_slice.png" alt="Routed xcor_slice, run slice-route-10" width="160">
<img src="doc/img/xcor_top.png" alt="Routed xcor_top, run top-route-19" width="560">

The routed slice (run slice-route-10) and the routed top with its four slices (run top-route-19), drawn
by `make pictures`.

**RTL freeze is declared** at the RTL of commit 977ce45. Later RTL changes need a reason from a report,
a review or a failing test. One followed, for the top's recovery miss in top-signoff-4: two assertions
(`register_file_quiet`, `register_read_late`) state the register unit's quiet start that the
constraints now rely on, and they synthesize to nothing. The outlines (die areas) at freeze:

| Level | Outline | Core | Utilization |
|---|---|---|---|
| `xcor_slice` | 960 x 1,999.62 um | (4.8, 3.78) to (955.2, 1,995.84) um, 527 rows | 52.3% of the core less the memories (slice-route-10) |
| `xcor_top` | 4,400 x 2,199.62 um | slices at x = 320 + 1,000 k um, y = 100 um | channels between slices 40 um |

**Status: the slice is signed off; the top is not.** slice-signoff-6 passed every check of the slice
(SIGNOFF PASS), and slice-signoff-7 passed them again, with the same figures, on the slice's GDS as it
now stands. On the top's final layout (top-route-19), top-signoff-8 passed all 26 checks that
finished: timing (setup +0.070 ns, hold +0.077 ns, recovery met), electrical, clocks, equivalence,
crossings, gate-level runs, coverage, mutants and IR among them. Its DRC, which runs the kit's main
rules on two threads a deck, had not finished after 72 minutes and was stopped for the session's time.
A second run of the DRC, LVS and level checks passed 10 of 11 LVS items. The eleventh failed because
the slice's GDS was written again by a re-run of its ECO stage after slice-signoff-6, with the same
layout (the DEF is identical but for its header), so that file had no sign-off of its own until slice-signoff-7. After
it, a run of the LVS and level checks alone (top-lvs-1) passed both on the top's final layout. The top's
DRC on that layout did not finish in the session, which is what stands between the top and its
sign-off. The top's last complete DRC and LVS passes are those of
top-route-13 (top-signoff-4).

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.csv` and the records beside it), at
commit 9336f0e (the RTL, constraints and layout scripts of both routed databases). Timing figures of the ECO and of flat timing use the corner parasitics that sign-off
extracts (the tech LEF's via resistance, 12% more capacitance at the slow corner and 12% less at the fast
one) and the platform's cell Liberty that sign-off reads.

| Target | Limit | Slice | Top | Runs |
|---|---|---|---|---|
| Clock | 175 MHz (5.714 ns), slow corner, 5% OCV | setup +0.117 ns | setup +0.070 ns, recovery met | slice-signoff-6, top-signoff-8 |
| Hold, both modes, slow and fast | at least 0 | +0.052 ns | +0.077 ns | slice-signoff-6, top-signoff-8 |
| Insertion delay, all three clocks | at most 5.1 ns | 1.04 to 1.46 ns | 2.65 to 3.89 ns across the hierarchy | slice-route-10, top-route-19 (flat timing) |
| Skew within each clock | at most 0.7 ns | 0.095 ns (clk_core), 0.417 ns (clk_acc) | 0.650 ns (clk_core), 0.514 ns (clk_acc), 1.228 ns (clk_smp, open) | slice-route-10, top-route-19 (flat timing) |
| Skew between related clocks at crossing flops | at most 0.7 ns | 0.417 ns (clk_core to clk_acc) | 0.636 ns across slice edges | slice-route-10, top-route-19 (flat timing) |
| Static IR drop per rail | 1.5% per level | 0.115% | 0.14% (1.64 mV on VDD), fed over all top straps (the chip's TopMetal2 pitch is not fixed) | slice-signoff-6, top-signoff-8 |
| Beam latency, pin to pin | at most 5 periods, fixed | | 3 periods after every reset and pulse sync | bench (sign-off) |
| Lags per pair | 6 to 8 | | 8 | bench (sign-off) |
| Lag product rate | at least 16 pairs x lags per set | | 128 per set (1.0) | bench (sign-off) |
| Phase after reset and pulse sync | same phase, periods never shortened | | passes from all four start phases | bench (`+test=phase`, `+test=release`, `+test=realign`) |
| Slice utilization at RTL freeze | 52% | 52.3% (`make utilization-slice`, within half a point) | | slice-route-3 to slice-route-10 |
| Channels between slices | at most 40 um | | 40 um | top-route-19 |
| Cells (planned, ceiling) | 18,500 and 37,000; top 21,000 and 30,000 | 18,358 logic cells | 20,840 logic cells | slice-signoff-6, top-route-19 (synthesis) |
| DRC and LVS | clean | pass (main and extra rules) | LVS and levels pass on top-route-19 (top-lvs-1); DRC not finished on it (open), passed on top-route-13 | slice-signoff-7, top-lvs-1, top-signoff-4 |
| Gate-level runs from random starts | pass | pass (24 runs) | pass (24 runs) | slice-signoff-6, top-signoff-8 |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | slice-signoff-6, top-signoff-8 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 17 of 20 | slice-signoff-6, top-signoff-8 |
| No control output unknown after reset | | | passes (`make four-state`) | CI |
| Assertions, every run from two start states | none fires | | 24 of 24 runs pass, each of the 9 sites seen to fire when damaged (`make assertions`, `make assertion-cases`) | CI |
| Scan shift through every chain at 25 MHz | intact | 2 chains of 1,760 | 8 chains of 2,189 to 2,198 | `make scan-slice`, `make scan-top` on slice-route-10, top-route-19 |
| Timing across the hierarchy, both modes and corners | no negative slack | | functional mode passes at both corners; shift-mode output hold at `beam_data[38]` -0.070 ns (fast, open) | top-route-19 (`make flat-timing`) |

Open items, each with its figure and cause in `signoff/pending`: the skew within `clk_smp` across the hierarchy (1.228 ns
against 0.7 ns, the slice copies of the beam register in the north strip latest) and a shift-mode
output hold at `beam_data[38]` across the hierarchy (-0.070 ns), which the top alone meets by 0.081 ns.
The top's DRC on its final layout did not finish in the session (see Status).

The top's layout ends in a timing ECO (`make eco-top`, runs/top-route-14.rst). The flow's own
repairs time the layout with two corners in one session, nominal capacitance and vias at a tenth of
the kit's resistance, and they left the top 0.05 to 0.5 ns off sign-off's figures. The ECO times one
corner and one mode per session on the corner parasitics, balances the four slices' clock pins, takes
out hold buffers that both modes can spare, repairs slew, capacitance and setup, delays the clock of
port and slice captures still short of the margin, repairs hold at the fast corner in both modes, and
routes the changed nets again. The slice has the same stage for slew, capacitance and setup
(`make eco-slice`).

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
on a damaged input.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make final-slice`, `make final-top` | each level from RTL to routed database, DEF and GDS under `build/`, through the ECO stage (`make eco-slice`, `make eco-top`) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, constraints and pin order of both levels in `build/handoff/` |
| `make signoff` | builds both levels to GDS, then runs the whole sign-off of both and the project's own checks |
| `make flat-timing` | timing across the hierarchy in both modes at the slow and fast corners |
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
