top-route-20: clock skew and shift-mode output hold across the hierarchy
========================================================================

Flat timing of top-route-19 failed two of the specification's targets: skew within clk_smp (1.228 ns
against 0.7 ns) and output hold at ``beam_data[38]`` in shift mode (-0.070 ns fast, -0.059 ns slow).
The crossing check added to flat timing then found a third: clk_core to clk_smp crossing flops 0.859 ns
apart at the slow corner. top-route-20 is the series of top builds on the unchanged slice
(slice-route-10) that found the causes, each judged by ``make flat-timing`` on its routed result.
Each row below is one build of the whole top, from synthesis or from its ECO stage.

Causes
------

*clk_smp.* All 1,823 clk_smp registers are the top's own. They lie in two large groups at the strip's
ends (the ingest and register file at the west, 830 registers, the framer and beamformer at the east,
766) and a few in between, the beam register copies beside each slice. The latest copy
(``slice_beam_data[364]``, 3.885 ns) sat behind three buf_1 stages, one with a 0.49 ns slew, and a
branch that crossed the strip from x = 277 to 1,208 um four times. With buf_4 and larger only, the
same copies were still last (3.687 ns): their branch ran 1,394 to 4,328 to 3,205 to 4,304 to 3,220 um,
because the tree builder places each level's cell for a balanced estimate and those estimates were 0.6
ns short of the routed wires (the builder reported 0.350 ns across clk_smp's registers).

*Output hold in shift mode.* Both the top's timing and flat timing refer an output's budget to the
register nearest the mean arrival of the tester's clock. The top sees only its own 3,491 registers.
Across the hierarchy the slices' 14,112 registers count too, and the mean moves 0.11 ns later, so the
budget's reference register, and with it the required time, moved by 0.15 ns. The reference also sets
the common-path credit that hold takes: 0.139 ns with the top's pick, 0.085 ns with the flat pick.

Fixes
-----

* The tree builder takes buf_4, buf_8 and buf_16 only.
* The ECO's clock step straightens clk_smp: each tree cell that drives only other tree cells moves to
  the median of its driver and loads, leaves first, twice, and the moved cells' nets are routed again.
* The same step then buffers each clk_smp leaf net whose registers lead the latest by over 0.55 ns.
* The slice views record each clock's register count and mean latency behind the clock pin. In the
  ECO's sessions the top's SDC counts them at each slice's clock pin and refers the budgets to the top
  register nearest that mean (sign-off itself is unchanged).
* The ECO repairs output hold without common-path credit.

Results
-------

Flat timing, slow corner unless marked, in ns (``make flat-timing``):

=============================  =========  ======  ======  ======  ======  ======
Figure                         top-rt-19  A       B       C       D       E
=============================  =========  ======  ======  ======  ======  ======
clk_smp skew                   1.228      0.983   0.983   0.983   0.710   0.588
clk_core skew                  0.650      0.517   0.517   0.517   0.520   0.525
Slice edges                    0.636      0.765   0.765   0.765   0.419   0.430
clk_core to clk_smp crossing   0.859      0.594   0.594   0.594   0.533   0.430
clk_smp to clk_core crossing   0.636      0.765   0.765   0.765   0.572   0.438
Shift output hold, slow        -0.059     0.187   -0.014  0.187   0.173   0.164
Shift output hold, fast        -0.070     0.056   0.000   0.056   0.056   0.056
=============================  =========  ======  ======  ======  ======  ======

* A: buf_4 and larger, budgets referred to the flat mean counting the slices' clk_core registers.
* B: the slices' clk_acc registers counted too. The ECO's pick of reference moved, the output paths
  kept their common-path credit of 0.139 ns, and flat timing with its own pick missed by 0.014 ns.
* C: B with output hold repaired without common-path credit.
* D: C with the clk_smp tree straightened (68 cells moved). A trial that put cells with one load
  midway along their wire instead (82 moved) made clk_smp 0.756 ns and the slice edges 0.835 ns, and
  was dropped.
* E: D with the leaf buffers (43 leaf nets in the first round, none in the second). clk_smp's
  registers then lie from 2.748 to 3.298 ns in the top. Every flat check passes in both modes and
  corners, and the ECO ends with setup +0.108 ns at the slow corner and hold +0.093 ns at the fast.

The worst slack of each clock pair in E, from the flat run's ``clock_pairs.txt`` (ns):

==========================  ==========  ==========  ==========  ==========
Launch to capture           Setup slow  Setup fast  Hold slow   Hold fast
==========================  ==========  ==========  ==========  ==========
clk_core to clk_core        0.082       2.164       0.380       0.119
clk_core to clk_acc         1.064       2.210       0.480       0.164
clk_acc to clk_core         0.308       3.196       0.636       0.231
clk_acc to clk_acc          2.649       7.837       0.186       0.056
clk_core to clk_smp         0.148       1.507       0.539       0.209
clk_smp to clk_core         0.198       0.703       0.126       0.151
clk_smp to clk_smp          0.182       1.496       0.355       0.093
scan_clk (shift)            16.642      17.785      0.164       0.056
==========================  ==========  ==========  ==========  ==========

clk_acc and clk_smp share no path. These builds ran in a scratch folder on the committed slice; the
layout that sign-off reads is rebuilt by ``make signoff`` from the committed files.
