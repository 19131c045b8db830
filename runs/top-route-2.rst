top-route-2 to top-route-7: closing the top after routing
=========================================================

top-route-1 left three misses at sign-off: the register read mux (-1.534 ns over 38 endpoints), reset
recovery into the slices (-1.249 ns in top-route-1a, -0.031 ns in top-route-1) and shift-mode hold at
``smp_sync`` (-0.123 ns). Each of the runs below took the top from synthesis to a routed database with
``make final-top``; the figures are the flow's own report at the slow corner in functional mode. No
sign-off run was made on these databases.

Register read and pulse sync
----------------------------

The read mux selected among about a thousand staged bits spread over the 2.2 mm west region in one core
cycle. The address is now copied beside each group of eight words, the group's word is registered, and
only then is the group chosen (``reg_rdata`` at C0 + 7, ``reg_ack`` at C0 + 11). The read paths have
passed in every run since.

A layout minimum of 0 ns at ``smp_sync`` was tried so that hold repair would also cover shift mode. It
moved the hold check of the two-cycle path to the launch edge, and repair then put 0.6 ns of delay cells
in front of the capture flop, which cost the functional setup::

    smp_sync -> u_clock_gen.sync_capture     -0.607   slack (VIOLATED)

It was taken out. Shift mode now takes the tester's inputs as changing from a tenth of the scan period
on, which covers the scan flops' data-pin hold checks without repair.

Active configuration
--------------------

With the read mux closed, the copy of the staged configuration into the active set failed next. Its
enable is decided in the core cycle before the sample edge and fanned out to some 600 flops::

    u_clock_gen.pulse_pending -> u_reg_file.active_weights[217]   -0.309   slack (VIOLATED)

A clock gate on ``clk_smp`` now takes the enable at one pin (top-route-4), and that path has passed
since.

Reset recovery
--------------

Recovery moved from place to place as each fix went in, always at the far end of a reset net that the
repair had built as a chain of large buffers, about 0.11 ns per 50 um::

    u_reset_sync.stage2 -> u_framer.frm_data[3]               -0.785  (top-route-2)
    u_reset_sync.stage2 -> u_beamformer.delay_data[41]        -0.404  (top-route-4)
    u_reset_sync.stage2 -> u_reg_file.pair_value[1][3]        -1.988  (top-route-5)
    u_register_reset.stage2 -> u_reg_file.active_weights[374] -1.621  (top-route-6)

The fixes were a second reset stage beside each slice and the east region, the beamformer's data path
without reset (its valid flags clear what it holds), and then a second stage beside every unit, so that
every flop leaves reset at the fourth core edge after ``rst_n`` rises. After the tree these met recovery
(+0.180 ns in top-route-6), but after global routing the register unit's net, which reaches 1,192
reset pins over most of the west region, came back at -1.561 ns. Moving each stage to the median place of
its loads after global placement (top-route-7) gave -1.171 ns and cost setup elsewhere, so the hook was
taken out again.

================  =========  ==========  ===================================================
Run               Setup      Recovery    Change
================  =========  ==========  ===================================================
top-route-1       -0.830     +0.049      flow report of the first routed top
top-route-2       -0.607     -0.785      slice reset stages, three-cycle read, layout minimum
top-route-3       -0.309     +0.306      east reset stage, tester minimum in shift mode
top-route-4       -0.067     -0.404      clock gate on the active set
top-route-5       -0.027     -1.988      beamformer data path without reset
top-route-6       -0.331     -1.621      second reset stage beside every unit
top-route-7       -0.919     -1.171      stages at the median of their loads (taken out)
================  =========  ==========  ===================================================

The open cause is the repair after global routing, which does not rebuild a reset net whose recovery
it left failing. A reset tree built like a clock tree, or a reset region fenced to the register unit, is
the next step; neither was tried.
