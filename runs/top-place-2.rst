top-place-2: strips kept for wires
==================================

With soft blockages over the north and south strips, the top's logic stays in the west region
(21,096 cells) and the east region (3,696 cells), and global routing of the repaired placement found
32 gcell edges over the adjusted capacity, against 13,169 in top-place-1. A trial ``repair_timing`` on
the placed database left the reset short of its recovery time::

    clock clk_core setup    WNS   -0.480 ns  TNS     -1.784 ns  failing endpoints 25
    clock clk_core recovery WNS   -1.461 ns  TNS   -663.031 ns  failing endpoints 1067
    clock clk_smp  setup    WNS   -0.003 ns  TNS     -0.003 ns  failing endpoints 1

Cause
-----

The release of ``u_reset_sync.stage2`` reaches ``u_reg_file.active_int_length[11]`` through a chain of
about thirty buffers. The floorplan step's timing repair, which runs before any cell is placed, had
reworked the synthesized buffer trees (369 buffers removed, 362 inserted), and repair after placement
padded the resulting chain instead of rebuilding it.

Fix
---

The flow removes the synthesized buffers before placement (``REMOVE_ABC_BUFFERS = 1``), which also
skips the floorplan step's repair, so ``repair_design`` builds every tree from the placement
(top-place-3).

=================================  ===============  ================
Figure, after trial repair         Buffers kept     Buffers removed
=================================  ===============  ================
Setup WNS clk_core (ns)            -0.480           +0.012
Setup WNS clk_smp (ns)             -0.003           +0.314
Recovery WNS (ns)                  -1.461           +1.005
Global route edges over capacity   32               9
Cells                              25,376           25,377
=================================  ===============  ================

This run used the flow's settings in a separate work folder, not ``make place-top``. Not checked:
hold (ideal clocks), the fast corner and scan.
