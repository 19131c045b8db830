handoff-2: the hand-off views of the final layouts
==================================================

handoff-2 wrote the views of the final layouts, slice-route-11 and top-route-21, with ``make handoff
handoff-check`` (four threads) in the clean clone and build folder of signoff-time-1, right after that
run's sign-offs. The clone was at 13e21b0 with the abstract's own rule of fe621dc, whose absence had
stopped the hand-off at the end of signoff-time-1. The views were compared with slice-signoff-8 and
top-signoff-9, and each comparison found that its sign-off had timed the same DEF.

The abstracts agree with the routed DEFs in outline, in every signal pin and in every TopMetal1 strap::

    compare_views: xcor_slice: 215 of 215 signal pins agree in side, layer and position
    compare_views: xcor_slice: VDD 9 TopMetal1 straps agree, 71 to 875 um, pitch 100 um
    compare_views: xcor_slice: VSS 10 TopMetal1 straps agree, 21 to 925 um, pitch 100 um
    compare_views: xcor_top: 361 of 361 signal pins agree in side, layer and position
    compare_views: xcor_top: VDD 44 TopMetal1 straps agree, 91 to 4395 um, pitch 100 um
    compare_views: xcor_top: VSS 44 TopMetal1 straps agree, 41 to 4345 um, pitch 100 um

``make pin-table`` on the new ``.pins`` files gives the table of the integration notes unchanged, so
no pin of either level moved from top-route-19 and slice-route-10. The slice's LEF and Liberty files
equal ``build/xcor_slice/views``, the library name aside, so they are the views that the top's layout
and top-signoff-9 read.

Differences, Liberty less sign-off, in ns over the compared ports (``build/handoff/*/compare.rpt``):

=========================================  ===================  ===================  ===================
Figure                                     slow                 typ                  fast
=========================================  ===================  ===================  ===================
Slice, ``clk_core`` insertion, latest      +0.014               +0.011               +0.006
Slice, input setup (145 of 148)            -0.015 to +0.049     -0.008 to +0.049     -0.005 to +0.025
Slice, input hold (145 of 148)             -0.044 to +0.018     -0.033 to +0.013     -0.019 to +0.008
Slice, clock to output, late (66 of 66)    -0.055 to +0.055     -0.029 to +0.036     -0.013 to +0.024
Slice, clock to output, early (66 of 66)   -0.053 to +0.003     -0.034 to -0.002     -0.023 to -0.002
Top, ``clk_core`` insertion, latest        +0.015               +0.011               +0.009
Top, input setup (138 of 167)              -0.019 to +0.094     -0.012 to +0.055     -0.008 to +0.030
Top, input hold (139 of 140)               -0.000 to +0.067     -0.001 to +0.051     +0.000 to +0.041
Top, clock to output, late (166 of 191)    +0.075 to +0.130     +0.051 to +0.083     +0.039 to +0.058
Top, clock to output, early (166 of 191)   -0.124 to -0.083     -0.077 to -0.055     -0.050 to -0.037
=========================================  ===================  ===================  ===================

The slice's figures are those of handoff-1 to the picosecond, as its DEF is slice-route-10's. At the
top, the largest difference at the slow corner against handoff-1 on top-route-19:

==========================================  =========  =========
Top, slow corner                            handoff-1  handoff-2
==========================================  =========  =========
Input setup, largest                        +0.085     +0.094
Clock to output, late, largest              +0.116     +0.130
Clock to output, early, largest magnitude   -0.162     -0.124
==========================================  =========  =========

The model still gives the later late and the earlier early clock-to-output, so it stays the more
pessimistic side, and no difference comes near the 0.25 ns limit. On the top's tightest path through a
slice pin, ``u_slice1/rd_data[16]`` to ``u_framer.capture_data[16]``, top-signoff-9 has +0.128 ns of
setup slack on the slice's model and flat timing on top-route-21 +0.148 ns on the slice's netlist, both
at the slow corner.

``make handoff-cases`` was not run again. handoff-1 showed it failing on a moved pin, a missing strap
and a Liberty of the wrong corner, on the same slice DEF. Not compared, as in handoff-1: the earliest
insertion, which the reports show without judging it, and the ports listed at the end of each
``compare.rpt``, which the sign-off times by ``set_max_delay`` alone or whose paths start at a slice pin
(the register port, ``rst_n``, ``scan_en``, ``test_mode``, ``smp_valid`` for setup and the top's
``scan_out``). Shift mode is not in the views, and the GDS, netlist and SPEF files are copies of the
final results.
