slice-scan-1: scan chains in the slice
======================================

Every flop of the slice now has a mux-D scan input, and the flops form two chains between
``scan_in[1:0]`` and ``scan_out[1:0]``. Two hook scripts of the layout flow do the work:

* ``flow/xcor_slice/scan_insert.tcl`` runs after the floorplan, before the power grid. It replaces each
  ``sg13g2_dfrbpq_1`` and ``_2`` with ``sg13g2_sdfrbpq_1`` and ``_2`` under the same instance name and ties
  every ``SCE`` to ``scan_en``.
* ``flow/xcor_slice/scan_stitch.tcl`` runs after the first global placement. It traces each flop's clock
  back to the ``clk_core`` port or to the ``clk_acc`` gate, orders the flops in strips of four rows, and
  writes the chain list to ``scan_chains.txt`` in the flow's results.

Chain 0 runs south through the westmost ``clk_core`` flops and back north through the 218 ``clk_acc``
flops of both banks. Chain 1 runs south and back north through the rest of the ``clk_core`` flops. Both
start and end at the north edge, where the scan pins are.

=====  ======  ===================================================
Chain  Flops   Clock trees
=====  ======  ===================================================
0      1,672   ``clk_core`` (1,454), then ``clk_acc`` (218)
1      1,672   ``clk_core`` only
=====  ======  ===================================================

Where chain 0 passes from ``clk_core`` to ``clk_acc``, a lockup latch (``scan_lockup_0``,
``sg13g2_dllrq_1`` with ``RESET_B`` tied high) is clocked by the launching flop's clock, so the gated
branch captures half a period later. The slice has no synchronizer, so no chain can end on one. The
placer's repair builds the ``scan_en`` tree: it reaches all 3,344 ``SCE`` pins through 12 levels, with
no net above 8 loads.

Placement
---------

With scan the placed slice has 23,133 cells at 48.2% utilization (41.5% before). Data setup on
``clk_core`` reads -0.063 ns with ideal clocks (+0.017 before), about the 0.18 ns that the scan mux adds
to every path. Recovery of the reset reads -1.260 ns, as in slice-place-1, and is closed by later
repair.

Scan shift
----------

``make scan-slice`` writes the netlist of the latest database and shifts a random pattern through both
chains at 25 MHz in the simulator, with the kit's cell models and no delays. Every bit that leaves a
chain is compared with the bit shifted in one chain length earlier::

    scan_shift: chains of 1672 and 1672 flops, 1872 shifts at 40 ns
    scan_shift: chain 0 passed, 200 bits
    scan_shift: chain 1 passed, 200 bits

On a netlist whose middle link of chain 0 is tied low (``tests/cases/scan/cut_link.tcl``) the test
fails as it should::

    cut_link: u_buffer.held_i\[25\]$_DFFE_PN0P_ now shifts in a constant 0
    ERROR: scan_shift: chain 0 FAILED, 106 of 200 bits wrong
    scan_shift: chain 1 passed, 200 bits

The same runs pass on the routed netlist (``6_final.odb``).

Flow gates
----------

``check_supplies.tcl`` runs ``check_power_grid`` on each supply net after the grid is built and again
after detailed placement, and fails on a supply pin that is on no supply net. ``check_placed.tcl`` runs
``check_placement`` after detailed placement. ``make slice-cases`` shows each gate failing on a damaged
database, after passing on the clean one:

===============================  ===========================  ================================
Case                             Damage                       Finding
===============================  ===========================  ================================
``gates/supply_cut.tcl``         VDD rail vias removed        PSM-0038, unconnected rails
``gates/macro_overlap.tcl``      bank 0 I macro moved 50 um   DPL-0033, macros overlap
``clock/late_acc_branch.tcl``    delay cell on ``clk_acc``    skew 1.684 ns against 0.7 ns
``scan/cut_link.tcl``            one scan input tied low      chain 0 fails
===============================  ===========================  ================================

The first gate found a fault of its own making: the lockup latch and its tie cell, added after the
grid's global connection, had no supply until the final report connected them. The stitch script now
connects them at once.

Not checked: capture patterns and fault coverage (no ATPG), and the chains at the top.
