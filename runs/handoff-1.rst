handoff-1: the hand-off views against their levels
==================================================

handoff-1 wrote the hand-off views of both levels with ``make handoff THREADS=4`` from the final
databases as they stand, the slice of slice-route-10 and the top of top-route-19, and compared them
with ``make handoff-check`` (``flow/compare_views.py``). The hand-off now takes those results without
starting a layout stage, and it writes one constraints file for each mode, ``NAME_func.sdc`` and
``NAME_shift.sdc``, which sets ``SIGNOFF_MODE`` and reads ``NAME.sdc`` from beside it. A session with
each level's routed database read each of the four files and got the mode's clocks (``clk_core`` and
``clk_acc`` or ``clk_smp`` in functional mode, ``scan_clk`` alone in shift mode), with
``SIGNOFF_MODE`` unset again afterwards.

The abstracts agree with the routed DEFs in outline, in every signal pin (side, layer, shape and
direction) and in the TopMetal1 supply straps::

    compare_views: xcor_slice: 215 of 215 signal pins agree in side, layer and position
    compare_views: xcor_slice: VDD 9 TopMetal1 straps agree, 71 to 875 um, pitch 100 um
    compare_views: xcor_top: 361 of 361 signal pins agree in side, layer and position
    compare_views: xcor_top: VSS 44 TopMetal1 straps agree, 41 to 4345 um, pitch 100 um

Each Liberty view was then held to the port paths of its level's sign-off at the same corner:
slice-signoff-7 (``build/signoff/xcor_slice``) and top-signoff-8 (``build/signoff/xcor_top``, the
same timing reports as the copy kept of that run). Both runs timed the DEF that the views come from.
The sign-off's figure for a port is worked back from the slack of the port's own path to a register,
with the budget, the uncertainty, the derate of the reference register's clock and the incremental
delay of the sign-off's ``sg13g2_buf_4`` driver taken out, so that it is referred to the pins as the
model's arcs are. The model's tables are read at that driver's slew into the pin and at the
sign-off's load.

Differences, Liberty less sign-off, in ns over the compared ports:

=========================================  ===================  ===================  ===================
Figure                                     slow                 typ                  fast
=========================================  ===================  ===================  ===================
Slice, ``clk_core`` insertion, latest      +0.014               +0.011               +0.006
Slice, input setup (145 of 148)            -0.015 to +0.049     -0.008 to +0.049     -0.005 to +0.025
Slice, input hold (145 of 148)             -0.044 to +0.018     -0.033 to +0.013     -0.019 to +0.008
Slice, clock to output, late (66 of 66)    -0.055 to +0.055     -0.029 to +0.036     -0.013 to +0.024
Slice, clock to output, early (66 of 66)   -0.053 to +0.003     -0.034 to -0.002     -0.023 to -0.002
Top, ``clk_core`` insertion, latest        +0.017               +0.009               +0.007
Top, input setup (138 of 167)              -0.026 to +0.085     -0.016 to +0.052     -0.009 to +0.031
Top, input hold (139 of 140)               +0.008 to +0.057     -0.001 to +0.034     +0.000 to +0.023
Top, clock to output, late (166 of 191)    +0.018 to +0.116     +0.015 to +0.072     +0.016 to +0.051
Top, clock to output, early (166 of 191)   -0.162 to -0.089     -0.101 to -0.061     -0.064 to -0.041
=========================================  ===================  ===================  ===================

The slice's views agree within 0.055 ns everywhere. The top's outputs differ most, and always in the
same direction: the model gives a later late and an earlier early clock-to-output than the sign-off,
by up to 0.16 ns at the slow corner and less at the fast corner. This fits the derate on the top's
clock tree, 2.5 to 3.7 ns deep: the sign-off times an output against the clock of a reference
register and can credit the part of the tree that the two share, which the model, whose clock starts
at the pin, cannot. On both sides the model is the more pessimistic. The check fails on a difference
over 0.25 ns, which none reaches.

The slice's views are also the ones that the top's layout, its ECO and top-signoff-8 read: the
hand-off's LEF and Liberty files equal ``build/xcor_slice/views`` but for the library name, which
``make handoff-check`` checks. Flat timing reads the slice's netlist and parasitics instead, so the two
give an independent check of the slice's model at the top. On the top's tightest path through a slice
pin they agree within 0.015 ns: ``u_slice0/rd_data[23]`` to ``u_framer.capture_data[23]`` has +0.070 ns
of setup slack in top-signoff-8 and +0.085 ns in flat timing on top-route-19, both at the slow corner.
That agreement, and a top sign-off that passed every timing item on these views, are the main
evidence for the slice's timing model.

``make handoff-cases`` shows the comparison failing on each kind of fault::

    compare_views: FAIL pin seq_gate[3] at (708.080, 1999.260) in the abstract, (706.080, 1999.260) in the DEF
    compare_views: FAIL VDD strap x = 471 to 475 um is routed but not in the abstract
    compare_views: FAIL slow_1p08V_125C clk_core max insertion 0.601 ns in the Liberty, 1.397 ns signed off

The cases are a pin moved by 2 um, a VDD strap left out (``tests/cases/views/``) and the fast Liberty
given as the slow one. The undamaged abstract passes first.

Not compared: the earliest insertion, because the sign-off lists no clock pin of a memory or a block
(the slice's slow model gives 0.98 ns, which fits the memories' clock pins at 1.043 ns in the
clock report of slice-route-10 less the early derate); ports that the sign-off
times by ``set_max_delay`` alone or whose endpoints' worst paths start elsewhere (the register port,
``rst_n``, ``scan_en``, ``test_mode``, ``smp_valid`` for setup); the top's ``scan_out``, whose paths
start at a slice pin; shift mode, which the views do not hold; and the GDS, netlist and SPEF files,
which are copies of the final results.
