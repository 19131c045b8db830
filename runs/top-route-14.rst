top-route-14 to top-route-19: the timing ECO, the slice's corner views and the 527-row outline
=============================================================================================

top-signoff-4 left two misses at the top (recovery -0.048 ns into the register file, setup -0.078 ns
at the pulse-sync capture), and flat timing three more. Each run below took the top from the stage
named to GDS on eight threads. The ECO figures are the ECO's own timing, one corner and one mode per
session, on parasitics extracted as sign-off extracts them (the tech LEF's cut resistance, 12% more
capacitance at the slow corner and 12% less at the fast one) and with the platform's cell Liberty
that sign-off reads.

Why the flow and sign-off disagreed
-----------------------------------

Three causes were found on top-route-13, each measured on the same routed database:

* The platform's RC script lowers the cut layers' resistance in the database to a tenth of the tech
  LEF's (2 ohm against 20 ohm a via), and every extraction inside the flow used that, while sign-off
  restores the LEF's values. The flow's own repair after routing also extracted without handing the
  result to the timer, so it repaired on estimates.
* Sign-off times the slow corner with 12% more capacitance and the fast corner with 12% less.
* With two corners in one session, the clk_smp latency of one corner leaks into the other. The
  port budgets take their reference pin from the clock arrivals, so they also moved with the order in
  which parasitics and constraints were read.

With all three taken into account, the ECO's timing read the register file's recovery at -0.042 ns
and the pulse-sync capture at -0.088 ns, against sign-off's -0.048 and -0.078 ns.

The ECO on top-route-13 (top-route-14)
--------------------------------------

``make eco-top`` (``flow/eco.tcl``) takes the routed database before fill. It removed the two hold
buffers on the pulse-sync capture (fast-corner hold 0.336 ns, against 0.086 ns that they add), sized
ten cells of the reset buffer chain, and routed 26 nets again with no router violation::

    eco: before func slow worst setup -0.088 ns, worst hold 0.176 ns
    eco: removing hold15196, hold15690
    eco: after func slow worst setup 0.034 ns, worst hold 0.176 ns

top-signoff-5 ran the whole sign-off on it. Every check that finished passed, slack with 42 of 44
items, the other two being the pending rows for the two misses, which sign-off asked to remove
(recovery +0.024 ns). The run was stopped during DRC, after 78 minutes, when the slice's outline
changed, so DRC, LVS and the level checks of top-route-14 were not run. Flat timing on corner
parasitics then found the slice's read data 0.2 ns later than its timing view said (setup -0.098 ns
into the framer): the views came from the flow's nominal extraction with 2 ohm vias and from the kit
folder's newer cell Liberty. The views now come from the corner SPEFs and the platform's Liberty.

The 527-row slice and the rebuilt top
-------------------------------------

The slice was rebuilt at 527 rows (slice-route-9, see the outline record). slice-signoff-5 failed on
one memory output at 64.81 fF against 64 fF, which the flow's nominal extraction had kept under the
limit, and was stopped. The slice's ECO stage added one buffer on that net (slice-route-10).

==============  =====================================================  ==========  ==========  ==============
Run             Change                                                 Setup WNS   Hold WNS    clk_core skew
==============  =====================================================  ==========  ==========  ==============
top-route-15    top rebuilt on slice-route-10's corner views           +0.079      +0.059      1.206 (flat)
top-route-16    ECO hold steps after its repair                        +0.079      +0.090      1.2 (top only)
top-route-17    repairs kept off the clock tree, release multicycle    -0.475      (stopped)   1.3 (top only)
top-route-18    repairs on the tree again, port capture clock delayed  +0.038      +0.083      1.335 (flat)
==============  =====================================================  ==========  ==========  ==============

(ECO timing at the slow corner for setup and the fast corner for hold, functional mode; skew across
the hierarchy from ``make flat-timing`` where marked.) In top-route-15 the ECO's fan-out repair on
the corner parasitics changed 1,835 nets and took fast-corner hold from 0.111 to 0.059 ns, so the
hold steps were moved behind it. Flat timing on top-route-15 put clk_core's registers 1.2 ns apart,
with the register file's east flops latest. Keeping timing repair off the clock tree (top-route-17)
showed that the tree as built already spreads them from 2.5 to 3.75 ns once routed, and without
repair's changes to the tree the register file's read pipeline missed setup by 0.475 ns, from the
east pair address into the west pair value. That setting was taken back.

From top-route-17 on, the register unit's reset release has two core cycles into the register
file's clk_core flops (see the constraints and the assertions register_file_quiet and
register_read_late), which takes the recovery path out of the repairs. In top-route-18 the ECO
left the pulse-sync capture at +0.010 ns, since its input buffer drives the flop directly, and a
buffer on the capture flop's clock pin took it to +0.099 ns in flat timing.

Flat timing on top-route-18 passes every path at both corners in both modes (worst setup +0.038 ns,
worst hold +0.186 ns at the slow corner) and clk_acc's skew across the slices (0.480 ns, after the
ECO's clock step put the four slice clock pins within 0.1 ns of each other). It fails on skew
within clk_core (1.335 ns, 2.620 ns at the west pair value to 3.955 ns at the east pair address) and
within clk_smp (0.943 ns) at the slow corner, against 0.7 ns.

Three trials of the top's tree builder on top-route-18's placement, stopped after the tree stage,
looked for a tree with less spread. The timer's spread of the clk_core registers on estimated wires
(derates included) was 0.679 ns with the committed settings, the same with a skew bound of 0.2 ns
in place of 0.35 ns, 0.914 ns with buffers of drive 4 and up only, and 0.864 ns with a buffer every
100 um along the trunk. None was taken further, and the skew within clk_core and clk_smp stays open.

top-signoff-7 ran the whole sign-off on top-route-18. Slack, electrical, equivalence, bench,
gate-level runs, LVS and the rest passed, and one clock item failed::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.74485 ns (at most 0.5), u_reg_file.staged_pair[4][0]$_DFFE_PP0P_/CLK at 3.31, mean 2.565; 1 of 9 port registers over

The nine port registers of clk_core are the pulse-sync capture and the first flop of each scan chain,
which captures its scan_in port in functional mode. The chains started in their own segments, west to
east across the die, and chain 7's first flop stood in the east region. The run was stopped before
its DRC finished, when the layout changed under it, and is not counted.

top-route-19 starts chains 1 to 7 with one of the first clk_core flops of the westmost segment,
beside the scan pins, and its ECO judges captures of paths from ports and slices on the routed wires
(the framer's capture of slice 0's read data had stayed 0.03 ns short, above the margin by the
repair's estimates). The ECO's timing after all steps:

    eco: after func slow worst setup 0.078 ns, worst hold 0.126 ns
    eco: after func fast worst setup 0.690 ns, worst hold 0.081 ns
    eco: after shift slow worst setup 16.600 ns, worst hold 0.126 ns
    eco: after shift fast worst setup 17.770 ns, worst hold 0.081 ns

Flat timing on top-route-19 passes every path in functional mode at both corners, clk_core's skew
(0.650 ns, 2.653 to 3.304 ns) and clk_acc's (0.514 ns). It fails on skew within clk_smp (1.228 ns,
2.657 ns to 3.885 ns at a slice copy of the beam register in the north strip) and, in shift mode,
on output hold at beam_data[38] (-0.059 ns slow, -0.070 ns fast): the slices' flops count in the
tester clock's mean arrival across the hierarchy and move the port's reference by about 0.15 ns
against the top alone, where the same output meets hold by 0.081 ns. ``make scan-top`` passes on
all eight chains.
