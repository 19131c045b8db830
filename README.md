# Foothill-XCOR

Foothill-XCOR is the multi-beam beamformer and cross-correlator of an incoherent-scatter imaging radar
receiver, in IHP SG13G2 at 175 MHz (slow corner, 1.08 V, 125 C). It forms eight 6-bit beams from eight
8-bit subarray streams, sends them east as a 96-bit stream, and correlates sixteen beam pairs at eight
lags over 64 range gates, integrating 32-bit sums in sixteen two-port SRAMs. After each integration the
sums leave east as 64-bit frames. It is built hierarchically: the correlator slice `xcor_slice` (four
SRAMs) is hardened once and placed four times in the top `xcor_top`, which holds the clock generator,
beamformer, register port, sequencer and output framer.

<img src="doc/img/xcor_slice.png" alt="Routed xcor_slice, run slice-route-2" width="160">
<img src="doc/img/xcor_top.png" alt="Routed xcor_top, run top-route-6" width="560">

The routed slice (run slice-route-2) and the routed top with its four slices (run top-route-6), drawn
by `make pictures`.

**Status: not signed off.** Both levels are routed to GDS from committed files. The routed slice
passes every layout, timing, DRC, LVS, equivalence, crossing, coverage and mutant check of the sign-off
(slice-signoff-2); its gate-level runs fail on a power-up state of the top's RTL around it. The routed
top passes the layout checks but misses reset recovery (-2.05 ns) at its register unit and the beam
broadcast's setup into the nearest slice (-0.99 ns) at the slow corner (top-signoff-1). RTL freeze is
not yet declared. Every open item stands with its figure and cause in `signoff/pending`; the project's
own checks that the sign-off does not make (flat timing, clock insertion and skew, scan shift, the
four-state reset check, the floorplan targets) are in the table below.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.csv` and the records beside it), at
commit 235f3c0 (the RTL, constraints and layout scripts of both routed databases).

| Target | Limit | Slice | Top | Runs |
|---|---|---|---|---|
| Clock | 175 MHz (5.714 ns), slow corner, 5% OCV | setup +0.099 ns | setup -0.986 ns, recovery -2.049 ns (open) | slice-signoff-2, top-signoff-1 |
| Hold, both modes, slow and fast | at least 0 | +0.054 ns | met (the slack check fails only on setup and recovery) | slice-signoff-2, top-signoff-1 |
| Insertion delay, all three clocks | at most 5.1 ns | 1.06 to 1.45 ns | 2.39 to 3.00 ns across the hierarchy | slice-route-2, top-route-6 (flat timing) |
| Skew within each clock | at most 0.7 ns | 0.10 ns (clk_core), 0.39 ns (clk_acc) | 0.52 ns (clk_core), 0.45 ns (clk_acc), 0.32 ns (clk_smp) | slice-route-2, top-route-6 (flat timing) |
| Skew between related clocks at crossing flops | at most 0.7 ns | 0.39 ns (clk_core to clk_acc) | 0.24 ns across slice edges | slice-route-2, top-route-6 (flat timing) |
| Static IR drop per rail | 1.5% per level | 0.124% | passes, fed over all top straps (the chip's TopMetal2 pitch is not fixed) | slice-signoff-2, top-signoff-1 |
| Beam latency, pin to pin | at most 5 periods, fixed | | 3 periods after every reset and pulse sync | bench-run-2 |
| Lags per pair | 6 to 8 | | 8 | bench-run-2 |
| Lag product rate | at least 16 pairs x lags per set | | 128 per set (1.0) | bench-run-2 |
| Phase after reset and pulse sync | same phase, periods never shortened | | passes from all four start phases | bench-run-2 (`+test=phase`, `+test=release`) |
| Slice utilization at RTL freeze | 52% | 51.5% | | slice-route-2 |
| Channels between slices | at most 40 um | | 40 um | top-route-6 |
| Cells (planned, ceiling) | 18,500 and 37,000; top 21,000 and 30,000 | 18,358 logic cells | 21,108 logic cells | slice-signoff-2, top-route-6 |
| DRC and LVS | clean | pass | not finished: LVS waits for the slice's own pass, and the DRC run was stopped | slice-signoff-2, top-signoff-1 |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | slice-signoff-2, top-signoff-1 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 28, 16 | passes | slice-signoff-2, top-signoff-1 |
| No control output unknown after reset | | | passes (`make four-state`) | CI |
| Timing across the hierarchy, both modes and corners | no negative slack | | fails on the same recovery and broadcast, and on shift-mode output hold at `frm_data[27]` (-0.044 ns) | top-route-6 (`make flat-timing`) |


## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/` wraps and describes (`tools/README.rst`).

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the testbench with mutants, takes the slice through synthesis, scan insertion and placement
with its equivalence, floorplan, scan-shift and four-state checks, runs the early sign-off of both
levels, and shows each of the project's own checks failing on a damaged input.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make final-slice`, `make final-top` | each level from RTL to routed database, DEF and GDS under `build/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, constraints and pin order of both levels in `build/handoff/` |
| `make signoff` | the whole sign-off of both levels |
| `make flat-timing` | timing across the hierarchy in both modes at the slow and fast corners |
| `make clock-slice`, `make scan-slice`, `make four-state` | the clock, scan-shift and reset checks that the sign-off does not make |
| `make pictures` | the layout pictures in `doc/img/` |

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, pipeline schedule and derived margins.
- `doc/interface.rst`: ports, frames and registers, with the outcome wherever requests meet.
- `doc/integration.rst`: notes and hand-off views for chip integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench, its runs, coverage and mutants.
- `runs/`: one table of all runs and a record of each run that decided something.
- `signoff/pending`: every open sign-off item with its figure and cause.
