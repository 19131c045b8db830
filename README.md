# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. It is built hierarchically: the correlator slice `xcor_slice` (four
SRAMs) is hardened once and placed four times in the top `xcor_top`, which holds the clock generator,
beamformer, register port, sequencer and output framer.

<img src="doc/img/xcor_slice.png" alt="Routed xcor_slice, run slice-route-7" width="160">
<img src="doc/img/xcor_top.png" alt="Routed xcor_top, run top-route-13" width="560">

The routed slice (run slice-route-7) and the routed top with its four slices (run top-route-13), drawn
by `make pictures`.

**RTL freeze is declared** at the RTL of commit 977ce45. Later RTL changes need a reason from a report,
a review or a failing test. The outlines (die areas) at freeze:

| Level | Outline | Core | Utilization |
|---|---|---|---|
| `xcor_slice` | 960 x 2,003.4 um | (4.8, 3.78) to (955.2, 1,999.62) um, 528 rows | 51.5% of the core less the memories (slice-route-7) |
| `xcor_top` | 4,400 x 2,203.4 um | slices at x = 320 + 1,000 k um, y = 100 um | channels between slices 40 um |

**Status: not signed off.** Both levels are routed to GDS from committed files and have been through
the whole sign-off (slice-signoff-4, top-signoff-4). The slice is signed off: every check passes (SIGNOFF PASS). The top passes the layout, DRC, LVS, equivalence, crossing, gate-level, coverage and level checks, and misses setup at the pulse-sync capture (-0.078 ns) and reset recovery at its register unit (-0.048 ns, 8 endpoints); its mutant bar over all modules missed in that run (25 of 30 against 26, with one analysis cut short by the machine's load) and passed when the check was run again alone on the same commit (26 of 30). Every open
item stands with its figure and cause in `signoff/pending`; the project's own checks that the sign-off
does not make (flat timing, clock insertion and skew, scan shift through every chain, the four-state
reset check, the assertions, the floorplan targets) are in the table below.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.csv` and the records beside it), at
commit 977ce45 (the RTL, constraints and layout scripts of both routed databases).

| Target | Limit | Slice | Top | Runs |
|---|---|---|---|---|
| Clock | 175 MHz (5.714 ns), slow corner, 5% OCV | setup +0.099 ns | setup -0.078 ns at one endpoint, recovery -0.048 ns (open) | slice-signoff-4, top-signoff-4 |
| Hold, both modes, slow and fast | at least 0 | +0.054 ns | +0.075 ns | slice-signoff-4, top-signoff-4 |
| Insertion delay, all three clocks | at most 5.1 ns | 1.06 to 1.45 ns | 2.29 to 3.07 ns across the hierarchy | slice-route-7, top-route-13 (flat timing) |
| Skew within each clock | at most 0.7 ns | 0.10 ns (clk_core), 0.39 ns (clk_acc) | 0.54 ns (clk_core), 0.711 ns (clk_acc, open), 0.56 ns (clk_smp) | slice-route-7, top-route-13 (flat timing) |
| Skew between related clocks at crossing flops | at most 0.7 ns | 0.39 ns (clk_core to clk_acc) | 0.43 ns across slice edges | slice-route-7, top-route-13 (flat timing) |
| Static IR drop per rail | 1.5% per level | 0.124% | 0.141%, fed over all top straps (the chip's TopMetal2 pitch is not fixed) | slice-signoff-4, top-signoff-4 |
| Beam latency, pin to pin | at most 5 periods, fixed | | 3 periods after every reset and pulse sync | bench (sign-off) |
| Lags per pair | 6 to 8 | | 8 | bench (sign-off) |
| Lag product rate | at least 16 pairs x lags per set | | 128 per set (1.0) | bench (sign-off) |
| Phase after reset and pulse sync | same phase, periods never shortened | | passes from all four start phases | bench (`+test=phase`, `+test=release`) |
| Slice utilization at RTL freeze | 52% | 51.5% (open, see below) | | slice-route-3 to slice-route-7 |
| Channels between slices | at most 40 um | | 40 um | top-route-13 |
| Cells (planned, ceiling) | 18,500 and 37,000; top 21,000 and 30,000 | 18,358 logic cells | 20,743 logic cells | slice-signoff-4, top-signoff-4 |
| DRC and LVS | clean | pass | pass (main rules; the extra rules left out as at release) | slice-signoff-4, top-signoff-4 |
| Gate-level runs from random starts | pass | pass | pass | slice-signoff-4, top-signoff-4 |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | slice-signoff-4, top-signoff-4 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 26 of 30, 15 of 20 (25 of 30 in the loaded full run) | slice-signoff-4, top-signoff-4 |
| No control output unknown after reset | | | passes (`make four-state`) | CI |
| Assertions, every run from two start states | none fires | | 22 of 22 runs pass (`make assertions`) | CI |
| Scan shift through every chain at 25 MHz | intact | 2 chains of 1,760 | 8 chains of 2,196 or 2,197 | `make scan-slice`, `make scan-top` on slice-route-7, top-route-13 |
| Timing across the hierarchy, both modes and corners | no negative slack | | fails: smp_sync capture -0.152 ns (func, slow), shift-mode output hold at `beam_data[54]` -0.019 ns (fast) | top-route-13 (`make flat-timing`) |

The slice's outline was kept at 528 rows. Outlines of 524 to 529 rows gave 50.4% to 53.1%, because the
cell area after repair moves by up to 3% from one outline to the next, and the 528-row outline is the
nearest to 52% of those tried (runs/slice-route-3.rst).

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
| `make final-slice`, `make final-top` | each level from RTL to routed database, DEF and GDS under `build/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, constraints and pin order of both levels in `build/handoff/` |
| `make signoff` | builds both levels to GDS, then runs the whole sign-off of both and the project's own checks |
| `make flat-timing` | timing across the hierarchy in both modes at the slow and fast corners |
| `make clock-slice`, `make scan-slice`, `make scan-top`, `make four-state`, `make assertions` | the clock, scan-shift, reset and assertion checks that the sign-off does not make |
| `make utilization-slice` | the routed slice's standard-cell utilization |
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
