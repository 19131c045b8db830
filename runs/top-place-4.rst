top-place-4: top placement on the re-placed slice
=================================================

The slice was placed again after top-place-3, so its views were written anew from its placement
(``3_place.odb``, ideal clocks), and the top was synthesized again against the new slow view (21,768
cells, 2,976 registers). The floorplan is that of top-place-3 with the Metal5 straps set between the
rails (top-floorplan-1). Global placement ended with an overflow of 0.0993. The placed database has
27,065 cells (372,230 um2), 19.3% of the core less the slices and 24.7% of the rows. The north strip
holds 923 cells and the south strip 686. The floorplan target check passes, and every supply pin is
connected.

Placed, before any timing repair::

    clock clk_core setup    WNS   -6.229 ns  TNS   -483.340 ns  failing endpoints 698
    clock clk_core recovery WNS   -7.478 ns  TNS  -1706.103 ns  failing endpoints 2297
    clock clk_smp  setup    WNS   -1.882 ns  TNS    -72.586 ns  failing endpoints 112
    clock clk_smp  recovery WNS   -7.478 ns  TNS  -1333.899 ns  failing endpoints 1342

After a trial ``repair_timing`` on the placed database::

    clock clk_core setup    WNS   -0.893 ns  TNS     -3.210 ns  failing endpoints 10
    clock clk_core recovery WNS    0.690 ns  TNS      0.000 ns  failing endpoints 0
    clock clk_smp  setup    WNS    0.289 ns  TNS      0.000 ns  failing endpoints 0

Global routing of the repaired database found 161 gcell edges over the adjusted capacity by 180
tracks, all with free tracks.

Cause
-----

All ten failing endpoints are bits of ``u_reg_port.reg_rdata``, from ``u_reg_port.access_addr[4]``
through the register read mux. The mux selects among about 1,000 registers that sit where their
loads are, across the 2.2 mm height of the west region. The path arrives at 6.227 ns against
5.334 ns required, most of it in chains of repeaters to the far registers and back. In top-place-3
the same path met by 12 ps, so it stands at the edge of what one core cycle allows in this
floorplan. The reset release, the worst path before repair, meets recovery with 0.69 ns to spare once
repaired.

Fix
---

None in the layout. The register port raises ``reg_ack`` four core cycles after ``reg_rdata`` is
registered, so the read mux can take a register stage in the RTL (address decode, then the mux)
without changing the port's behaviour. A multicycle on this path would need a written reason and an
assertion.

====================================  ===========  ===========
Figure                                top-place-3  top-place-4
====================================  ===========  ===========
Top netlist cells                     21,809       21,768
Placed cells                          26,536       27,065
Placed setup WNS clk_core (ns)        -7.062       -6.229
Trial repair setup WNS clk_core (ns)  +0.012       -0.893
Trial repair setup WNS clk_smp (ns)   +0.314       +0.289
Trial repair recovery WNS (ns)        +1.005       +0.690
Global route edges over capacity      9            161
====================================  ===========  ===========

The slice's views carry no clock tree latency yet, so the figures at the slice's ports are
estimates. Not checked: hold with a clock tree, the fast corner, scan, routing and IR drop.
