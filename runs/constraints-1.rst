constraints-1: plain hand-off constraints against the source constraints
=========================================================================

Release 1.1's hand-off gave each mode's constraints as a wrapper that set the mode and read the level's
own file, which sources sign-off's ``sdc.tcl``, finds the ``clk_smp`` gate with a loop and picks the
budget reference register in a proc (review finding R13). This record covers the plain files that
replace them and the check that holds them to the source. Every trial ran on the routed layouts of
release 1.1 (slice-route-13, top-route-24) and their corner SPEF, at commit 47c92c2 and after.

Writing the files
-----------------

``flow/plain_sdc.tcl`` reads the level's constraints in a session of the routed database and records
each SDC command that the file's top level runs, with its arguments as the timer received them. Object
lists become ``get_ports``, ``get_cells``, ``get_pins`` or ``get_clocks`` with every name written out,
figures are evaluated, and the comment block of the command's paragraph in the source goes above it, in
full above every exception, case analysis and generated clock. Commands that the helper procs run inside
themselves (the ``set_propagated_clock`` of the mean-arrival helper) are left out, and the clocks are
propagated once at the end. The top's functional file holds 39 commands, its shift file 20, the slice's
26 and 22.

An excerpt of the top's functional file from the release run (handoff-8)::

    # Clocks
    create_clock -name clk_core -period 5.714 [get_ports {clk_core}]
    set_clock_uncertainty -setup 0.17 [get_clocks {clk_core}]
    set_clock_uncertainty -hold 0.05 [get_clocks {clk_core}]

    # Define clk_smp at the output of the top's clock gate, which passes one core edge in four
    # (enabled in phase 3). It is timed against clk_core at the closest edges, with no exception.
    create_generated_clock -name clk_smp -source [get_ports {clk_core}] -master_clock clk_core -edges {1 2 9} [get_pins {u_clock_gen.u_smp_gate.u_cell/GCLK}]
    ...
    # West pulse sync
    set_input_delay -clock clk_smp -reference_pin [get_pins {u_ingest.sample_valid$_DFF_PP0_/CLK}] -max 10.5 [get_ports {smp_sync}]
    set_input_delay -clock clk_smp -reference_pin [get_pins {u_ingest.sample_valid$_DFF_PP0_/CLK}] -min 5.9 [get_ports {smp_sync}]
    ...
    # Reset
    # rst_n asserts asynchronously and reaches only the reset synchronizer in functional mode. Bound its
    # delay to the synchronizer, and check no hold, because its release is retimed there.
    set_max_delay 20 -ignore_clock_latency -from [get_ports {rst_n}]
    set_false_path -hold -from [get_ports {rst_n}]

The timer's own ``write_sdc`` was tried first. It gave one delay command per port bit, joined the
register port's and ``rst_n``'s bounds into one command, whose two reasons then had no place, and wrote
its own name into the file.

One reference register for every corner
---------------------------------------

The first files were resolved at the slow corner, and each was compared with the source constraints in
sessions of one corner. At the slow corner they agreed to the picosecond. At the fast corner the source
picks the register nearest that corner's mean, which differs, and the plain files read up to 0.093 ns
off (the top's ``smp_data`` hold fell from +0.080 to -0.004 ns):

==========  =====  ==========================  ================================
Level       Mode   Largest difference, fast    Registers picked, slow and fast
==========  =====  ==========================  ================================
xcor_slice  func   0.008 ns                    two ``clk_core`` registers
xcor_slice  shift  0.021 ns                    two ``scan_clk`` registers
xcor_top    func   0.093 ns                    ``slice_beam_data[335]`` and ``sample_data[89]`` (``clk_smp``)
xcor_top    shift  0.063 ns                    ``u_east_reset.stage2`` and ``product_qi[13]``
==========  =====  ==========================  ================================

A search over every clock pin of the top, register or clock buffer, found none within 0.018 ns of both
corners' choices for ``clk_core``, so no single reference register can follow the source's per-corner
choice within 0.005 ns. SDC has no corner-dependent delay either. The files are therefore written from a
session of both corners, where the mean-arrival helper picks the register nearest the mean at both, and
the check times them in sessions of both corners too. The top's budget proc refers to the slices'
registers only where the slice's clock file is read and one corner is loaded, so in these sessions it
takes the top's own registers, as the 1.1 wrappers did in a session without that file. Sign-off's flat
mean of ``clk_core`` lies 0.060 ns later at the slow corner and 0.012 ns at the fast corner.

=========================  ===========================  ===========================
Comparison                 Largest difference, before   Largest difference, after
=========================  ===========================  ===========================
xcor_slice func            0.008 ns (fast)              0.000 ns
xcor_slice shift           0.021 ns (fast)              0.000 ns
xcor_top func              0.093 ns (fast)              0.000 ns
xcor_top shift             0.063 ns (fast)              0.000 ns
=========================  ===========================  ===========================

The files keep one register for both corners, so in a session of one corner they differ from the
source's own pick there. Measured that way on the final files (sessions of one corner, hand-off
netlist, Liberty and SPEF): xcor_slice func 0.021 and 0.008 ns (slow, fast), xcor_slice shift 0.044 and
0.041 ns, xcor_top func 0.004 and 0.004 ns, xcor_top shift 0.008 and 0.004 ns. The integration notes
give this.

Two timers
----------

OpenSTA 3.1.0 reads every plain file without a warning, and the check requires that. It does not give
the same slacks as the layout tool's timer on port paths: on the slice's ``scan_out`` at the slow corner
the layout tool took the reference register's latency with the early derate and gave clock
reconvergence credit against it, OpenSTA took the late derate and none, and the slacks differed by
0.113 ns; in sessions of both corners, where generated clocks mix the corners' latencies, the gap
reached 0.43 ns on ``clk_core`` to ``clk_acc`` hold. The check therefore compares source and plain file
in the same timer only. Escaped brackets (``rd_data\[0\]``) matched no port in OpenSTA, so names are
written as they stand.

The hand-off netlist
--------------------

The first OpenSTA sessions of the top reported 9,550 warnings and the layout tool's 1,051: the hand-off
netlist was the flow's final netlist, which leaves out every physical-only cell, the 885 antenna diodes
of the top and the 4 of the slice among them, while the SPEF names their pins. The hand-off now writes
its netlist from the routed database without the fill cells alone (commit 9a44f79), and every session
reads netlist, SPEF and constraints without a warning.

Failing case
------------

``make handoff-cases`` drops ``set_multicycle_path -setup 2 -from [get_ports {smp_sync}]`` from the
top's functional file and runs the comparison, which fails as it must::

    compare_constraints: xcor_top func: FAIL fast clocks clk_smp>clk_core setup differs by -5.7140 ns (source 0.4611, plain -5.2529)
    compare_constraints: xcor_top func: FAIL fast input smp_sync hold differs by +5.7140 ns (source 0.1547, plain 5.8687)
    compare_constraints: xcor_top func: FAIL fast input smp_sync setup differs by -5.7140 ns (source 0.4611, plain -5.2529)

Not checked: the typical corner, which the comparison leaves out, and any timer other than these two.
