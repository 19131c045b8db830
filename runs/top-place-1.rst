top-place-1: first placement of the top
=======================================

The top netlist (21,809 cells, 2,976 registers, the slice read from its slow timing view) was placed
on the floorplan of top-floorplan-1 with the rows of the north and south strips open to placement.
Global placement, port buffers, ``repair_design`` and detailed placement ran in under a minute.
Timing was read at the slow corner in functional mode, with ideal clocks and placement parasitics::

    clock clk_core setup    WNS   -2.446 ns  TNS   -252.981 ns  failing endpoints 362
    clock clk_core recovery WNS   -2.215 ns  TNS   -936.636 ns  failing endpoints 840
    clock clk_smp  setup    WNS   -0.628 ns  TNS     -5.217 ns  failing endpoints 25
    clock clk_smp  recovery WNS   -2.215 ns  TNS   -854.000 ns  failing endpoints 654

The worst setup path runs from ``u_beamformer.shift_applied[1]`` (``clk_smp``) to
``u_beamformer.result_data[42]`` (``clk_core``) in 7.7 ns, 1.3 ns of it in long wires. The worst
recovery paths run from ``u_reset_sync.stage2`` to the framer's capture registers on the east edge.

Cause
-----

The placer pulled the logic east along the north strip, towards the slices' broadcast pins and the
east edge. The strip held 11,134 cells (129,924 um2), and the beamformer's multipliers for beam 4 sat
near x = 3,100 um. A trial ``repair_timing`` on the placed database met every path (clk_core +0.118 ns,
recovery +0.009 ns), but global routing of that database found the strip full::

    [INFO GRT-9010] 13169 gcell edges exceed the adjusted capacity by 31484 tracks; all have free tracks.

The worst edges lie in the north strip above the third and fourth slices (capacity 21, usage 33),
which the plan reserves for the beam bus, the pair maps and the sequencer nets.

Fix
---

Soft placement blockages now cover both strips across the row of slices, so global placement keeps
the logic in the west and east regions, and repair can still put repeaters and bus buffers in the
strips (top-place-2).

==================================  =============  ===============
Figure                              Strips open    Strips blocked
==================================  =============  ===============
Cells in the north strip            11,134         988
Global route edges over capacity    13,169         32
Setup WNS after trial repair (ns)   +0.118         -0.480
Recovery WNS after trial repair     +0.009         -1.461
==================================  =============  ===============

Not checked: hold (ideal clocks), the fast corner, scan and routing beyond the global route.
