flow-rc-2: the flow's estimates fitted to sign-off's extraction, second attempt
===============================================================================

flow-rc-1 gave every stage sign-off's per-corner wire figures and lost layout quality, because the
global router's estimate turns coarse with two corners' values. flow-rc-2 kept one value set and
fitted it instead: on the routed slice of slice-route-11 (24,916 nets, 546 of them clock nets), a
non-negative least-squares fit of each net's total capacitance and summed resistance, estimated at
global route against the slow corner's extraction, gave each layer's resistance and capacitance. It ran
in a scratch folder from 13e21b0, with the layouts of signoff-time-1 as the baseline.

==================================  ==========================  ==========================
Value                               Platform RC script          Fitted
==================================  ==========================  ==========================
R, Metal2 to Metal5 (ohm/um)        2.54, 1.54, 0.63, 0.68      0.90, 0.84, 0.81, 0.40
C, Metal2 to Metal5 (fF/um)         0.169, 0.183, 0.166, 0.086  0.166, 0.199, 0.150, 0.154
Via1 to Via4 (ohm)                  2                           14.4 (0.72 of the LEF)
Slice estimate against extraction   C -10.2%, R -46.1%          C -2.2%, R -2.9%
==================================  ==========================  ==========================

The vias did not fit at the tech LEF's 20 ohm: the estimate puts a via stack on every pin, so at that
value the vias alone made 98% of the extracted resistance and the layers fitted to nonsense. One scale
on the LEF's values fitted at 0.72. The slice's setup margin went from 0.2 to 0.1 ns and both levels'
hold margin from 0.1 to 0.12 ns, because one value set makes the fast corner's hold look about 0.05 ns
better than extracted.

Results of the passing pair of builds (slice build 4, top build 5), slack in ns:

=========================================  ============  ============  ============  ============
Figure                                     Slice before  Slice after   Top before    Top after
=========================================  ============  ============  ============  ============
Flow's report before the ECO               0.058         0.108         -0.672        -0.065
The ECO's first corner timing              0.082         0.087         -0.104        -0.055
ECO: cells added, cells sized              1, 0          0, 0          587, 720      421, 570
Final setup slow, hold fast                0.082, 0.056  0.087, 0.061  0.108, 0.093  0.147, 0.083
Utilization (52% within 0.5)               52.3%         51.9%
Flat timing                                passes                      passes        passes
=========================================  ============  ============  ============  ============

The correlation is much closer and the ECO smaller, but the result is not yet robust. Other builds of
the series failed: a slice whose repair stalled on reset recovery (-0.054 ns after the ECO), one with
fast hold at 0.049 ns, one at 51.3% utilization, and a top whose tree builder hung the clk_smp gate
under a root buffer 345 um away, so that the clk_core to clk_smp crossing reached 0.701 ns. The clock
nets share the layer values with signal nets, so the top's clock capacitance is still overstated by
26% and its reset path to the clk_smp gate reads -0.565 ns estimated against -0.094 extracted. The
crossing margin in flat timing fell from 0.27 to 0.09 ns. Sign-off was not run on these layouts, and
the change did not land: a new layout now would also need its figures recorded and a new clean
sign-off run.
