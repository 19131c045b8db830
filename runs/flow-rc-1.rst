flow-rc-1: the flow's stages on sign-off's wire figures, first attempt
======================================================================

The flow's placement, clock-tree and routing repairs estimate wires with the platform's RC script
(vias at a tenth of the tech LEF's resistance, nominal capacitance), and sign-off extracts with the
tech LEF's vias and 12% more capacitance at the slow corner, 12% less at the fast. The ECO stage then
corrects 0.05 to 0.5 ns. flow-rc-1 gave every stage sign-off's figures and built both levels again in
a scratch folder, at eight threads, from ea2253c (the layouts of slice-route-10 and top-route-19,
which an unchanged rebuild repeated exactly).

What changed: a project RC script that sets the cut layers to the tech LEF's resistance and each
corner's capacitance (``set_layer_rc`` and ``set_wire_rc -corner``) for every stage, the platform's cell
Liberty named for both corners (the flow's stages already loaded it; only the project's own report
script took the kit folder's newer release, about 0.2 ns slower on the lag multipliers), the
project's reports on the corner extraction, and a placement of the top's reset synchronizers.

Correlation and layout, slow-corner setup and fast-corner hold in ns ("sign-off-like" is the ECO's
timing on the corner extraction with the platform's Liberty):

=====================================  ===============  ===============  ===============  ===============
Figure                                 Slice before     Slice after      Top before       Top after
=====================================  ===============  ===============  ===============  ===============
Flow's report of the routed layout     0.119 / 0.051    0.026 / 0.052    -0.226 / -0.081  0.025 / 0.075
Sign-off-like, same layout             0.082 / 0.056    0.026 / 0.052    -0.062 / 0.020   0.025 / 0.075
Worst 10 setup endpoints in common     9 of 10          10 of 10         3 of 10          10 of 10
ECO: cells added, cells sized          1, 0             40, 14           594, 711         339, 527
After the ECO, setup / hold            0.082 / 0.056    0.061 / 0.052    0.078 / 0.081    -0.065 / 0.081
Utilization (52% within 0.5)           52.3%            54.0% (fails)
=====================================  ===============  ===============  ===============  ===============

The flow's figures now equal sign-off's, but both layouts got worse:

* With two corners' values, the global router's estimate changes to a coarser model, 5.5 to 22% more
  wire capacitance than extracted, and clock latency is overstated (3.51 ns against 2.97).
* On those estimates the tree builder made deeper trees (the slice 999 clock cells against 544), and
  the slice's repairs added 14,000 um2, so its utilization fails.
* The top's tree, balanced to the deeper slice, put the clk_smp gate's enable 4 ns down the tree: the
  top misses setup by 0.065 ns, and flat timing fails on skew (clk_core 0.842 ns, slice edges 1.034).

Trials on top of it, each dropped: a setup margin of 0.05 and 0.1 ns in the slice (worse, 54.6%), and a
buf_16 root for the top's tree (-0.400 ns). The change did not land. Sign-off was not run on these
layouts.
