top-place-3: top placement with the strips kept for wires
=========================================================

``make place-top`` placed the top with soft blockages over both strips and the synthesized buffers
removed. The die is 4,400 x 2,203.4 um, with the slices R0 at x = 320 + 1,000 k um and y = 100 um and
40 um channels. Global placement ended with an overflow of 0.0988. The placed database has 26,536
cells (367,636 um2), 19.0% of the core less the slices and 24.4% of the rows. The floorplan target
check passes.

The placed database is timed before any timing repair, and its slack shows unbuffered reset and
register-port nets rather than the floorplan::

    clock clk_core setup    WNS   -7.062 ns  TNS   -329.187 ns  failing endpoints 272
    clock clk_core recovery WNS   -8.885 ns  TNS  -6817.151 ns  failing endpoints 2839
    clock clk_smp  setup    WNS   -3.485 ns  TNS   -218.981 ns  failing endpoints 137
    clock clk_smp  recovery WNS   -8.885 ns  TNS  -5632.877 ns  failing endpoints 1424

The worst paths are the reset release from ``u_reset_sync.stage2`` to the framer's FIFO on the east
edge (recovery, -8.885 ns) and to the ``rst_n`` pins of ``u_slice2`` and ``u_slice3`` (-7.062 and
-6.414 ns), and the register read from ``u_reg_port.access_addr[6]`` to ``u_reg_port.reg_rdata[2]``
(-4.137 ns).

A trial ``repair_timing`` on the placed database, which the clock tree stage does not take over,
meets every path::

    clock clk_core setup    WNS    0.012 ns  TNS      0.000 ns  failing endpoints 0
    clock clk_core recovery WNS    1.005 ns  TNS      0.000 ns  failing endpoints 0
    clock clk_smp  setup    WNS    0.314 ns  TNS      0.000 ns  failing endpoints 0

Its worst paths are the register read mux (``access_addr[0]`` to ``reg_rdata[2]``, +0.012 ns) and the
beamformer's products (``operand[0][4]`` to ``gen_beam[0].u_mac.product_qq[13]``, +0.197 ns). Global
routing of the repaired database found 9 gcell edges over the adjusted capacity by 10 tracks.

=================================  ==========  ==============
Figure                             Placed      Trial repair
=================================  ==========  ==============
Setup WNS clk_core (ns)            -7.062      +0.012
Setup WNS clk_smp (ns)             -3.485      +0.314
Recovery WNS (ns)                  -8.885      +1.005
Hold WNS, ideal clocks (ns)        +0.094      +0.094
Cells                              26,536      25,377
=================================  ==========  ==============

The register read mux leaves 12 ps at placement. It reads about 1,000 registers spread over the west
region in one core cycle, although the acknowledge follows four core cycles later. All figures rest
on the slice's views from its clock tree database, with placement parasitics, and are estimates.
Not checked: hold with a clock tree, the fast corner, scan, routing and IR drop.
