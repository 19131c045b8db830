top-signoff-1: whole sign-off of the routed top
===============================================

The routed top of top-route-6 (commit 235f3c0) went through the whole sign-off of
``signoff/xcor_top.toml`` on five threads. The layout checks pass; timing, the configuration's port
budgets and the gate-level runs do not::

    PASS  placement, grid, antenna, routing, parasitics, electrical, corners, clocks, constrained,
          exceptions, macros, power, ir, bench, coverage, size, structure
    FAIL  slack        40 of 42 items passed
        fail recovery/func/slow_1p08V_125C: -2.0489 ns, u_register_reset.stage2$_DFF_PP0_/Q to
            u_reg_file.active_weights[346]$_DFF_PP0_/RESET_B; 1253 of 2064 endpoints miss
        fail setup/func/slow_1p08V_125C: -0.98622 ns, u_beamformer.beam_data[86]$_DFF_PP0_/Q to
            u_slice0/beam_data[86]; 44 of 6820 endpoints miss
    FAIL  crossings    fail other/rst_n: matches no crossing that an earlier entry has not taken
    FAIL  equiv        fail macros: 8 of 596 macro inputs differ: u_slice3/scan_in[0] ...
    FAIL  sdc          fail output_delay/func: scan_out ... [0, 0] ns (max at least 2.857)
                       fail input_delay/shift: frm_ready, scan_in ... [4, 16] ns (min at most 0)
    ERROR lvs          error inside/xcor_slice: nothing shows that this macro is clean
    FAIL  rtl          321 of 3118 registers undecided; the slices' scan_in differ
    FAIL  gatesim      the same beams after alignment as slice-signoff-2

Three of these are the configuration's and are mended after the run: the shift-mode reset entry matched
nothing because shift mode holds ``rst_n``, the slices' scan inputs are rewired by stitching and are now
listed as inserted, and the scan and tester port budgets now state the constraints' reasons. The slice's
own DRC and LVS were running in slice-signoff-2 while this run's LVS looked for them. None of the four
has been run again.

The recovery and the broadcast are the design's. The reset net of the register unit reaches 1,192
pins over most of the west region, and the repair after global routing builds it as a chain of large
buffers (top-route-2 to top-route-7). The broadcast's miss into the nearest slice is 0.30 ns in flat
timing and 0.99 ns against the slice's timing view, whose input budget keeps 40% of the core period
inside the slice.

Mutants passed (after about an hour of the run). The DRC with the extra rules over the 4.4 x 2.2 mm die
had not finished when the run was stopped at the end of the session, so ``drc``, ``levels``, ``goals``
and ``record`` have no verdict from this run.
