top-route-1: routed top, flat timing and first sign-off
=======================================================

The top of top-cts-1 was routed to a filled database and a GDS that holds the routed slice
(slice-route-2), written to ``build/xcor_top/final.def`` and ``final.gds``. ``make final-top`` runs global
route, detailed route, fill and the GDS merge, and ``build/xcor_top/final.png`` shows the result.

Global route
------------

The layer reserve is 0.40 on Metal2, 0.30 on Metal3 and 0.10 on Metal4 and Metal5. The strips carry the
beam broadcast and the readout buses without trouble. What stays over capacity lies at the north-east
and south-east corners of ``u_slice3``, where the east region's wires turn down past the slice::

    capacity:8 usage:11   (4276.8, 2095.2) - (4284.0, 2102.4)
    capacity:8 usage:9    (4276.8, 93.6) - (4284.0, 100.8)

Six gcell edges stay over by seven tracks in all. The gcells there are half covered by the slice, and a
region with no reserve on Metal2 and Metal4 along that edge left their capacity at 8. Detailed routing
ends with no violation, so these were left.

Antennas
--------

A diode (``sg13g2_antennanp``) stands beside each of the 592 slice inputs and beside each of the 264 top
gates that a slice output drives. In the first routed database (top-route-1a) the diodes were placed
before the flow's repairs at global route, whose repeaters pushed them 20 to 150 um from their pins.
Sign-off then found two slice inputs unprotected on Metal3, which the router's own check had passed::

    fail nets: 2 nets break an antenna rule: net14209 on Metal3 at u_slice3/beam_data[72] (ratio 342.78,
        at most 200.00), net7711 on Metal3 at u_slice0/beam_data[70] (ratio 838.45, at most 200.00)

The diodes now go in after those repairs, fixed on the first free rows straight above or below their
pins, four rows deep, before the rest is legalized (``flow/xcor_top/reroute.tcl``), and a full global
route follows. All 592 lie within 30 um of their pins, and sign-off finds no antenna fault.

Flat timing
-----------

``make flat-timing`` reads both levels' routed netlists and parasitics (``flow/flat_timing.tcl``) and
times the four slices inside the top. At the slow corner in functional mode:

=====================  ======================  ============  ===========
Clock                  Insertion delay (ns)    Skew (ns)     Limit (ns)
=====================  ======================  ============  ===========
``clk_core``           2.352 to 2.692          0.340         5.1, 0.7
``clk_acc``            2.209 to 2.714          0.505         5.1, 0.7
``clk_smp``            2.319 to 2.635          0.316         5.1, 0.7
Across slice edges     828 register pairs      0.285         0.7
=====================  ======================  ============  ===========

At the fast corner the insertion delay is 0.98 to 1.22 ns and no skew exceeds 0.21 ns.

==========================  ===========  ===========  ===========  ===========
Clock pair                  Setup slow   Hold slow    Setup fast   Hold fast
==========================  ===========  ===========  ===========  ===========
clk_core to clk_core        -0.830       +0.237       +1.785       +0.076
clk_core to clk_acc         -0.305       +0.171       +2.172       +0.061
clk_core to clk_smp         -0.047       +0.458       +1.755       +0.144
clk_acc to clk_core         +0.023       +0.587       +1.550       +0.201
clk_acc to clk_acc          +2.595       +0.132       +7.472       +0.053
clk_smp to clk_core         +0.212       +0.295       +0.629       +0.142
clk_smp to clk_smp          +0.912       +0.311       +1.630       +0.111
scan_clk (shift)            +15.957      -0.029       +17.892      -0.060
==========================  ===========  ===========  ===========  ===========

``clk_core`` to ``clk_acc`` is the reset release into the ``clk_acc`` flops of ``u_slice3``, which the top
alone times only up to the slice's ``rst_n`` pin. The script fails, as it should, on a copy of the design
in which the clock buffer that drives ``u_slice3`` takes 1 ns more (``make flat-cases``, with
``tests/cases/flat/late_slice_clock.tcl``)::

    flat_timing: slice edges, 828 register pairs, skew 1.123 ns (limit 0.7) FAIL

Sign-off
--------

``signoff run signoff/xcor_top.toml --only timing,layout`` passes 14 checks and fails only ``slack``::

    fail recovery/func/slow_1p08V_125C: -0.0311 ns (at least 0), u_reset_sync.stage2$_DFF_PN0_/Q to
        u_sequencer.bsn[29]$_DFFE_PP0P_/RESET_B; 7 of 3011 endpoints miss
    fail setup/func/slow_1p08V_125C: -1.5335 ns (at least 0), u_reg_port.access_addr[3]$_DFFE_PP0P_/Q to
        u_reg_file.read_pair[0]$_DFF_PP0_/D; 38 of 6633 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.12264 ns (at least 0), smp_sync to u_clock_gen.sync_capture$_DFF_PP1_/D

==========================  ==============  ==============
Figure                      top-route-1a    top-route-1
==========================  ==============  ==============
Setup WNS, slow (ns)        -1.249          -1.534
Recovery WNS, slow (ns)     -1.092          -0.031
Output setup (ns)           -0.450          met
Hold WNS, shift (ns)        -0.165          -0.123
Antenna nets                2               0
Capacitance over limit      0               0
Cells                       29,618          28,614
Wire length (um)            3,314,620       3,281,792
Router violations           0               0
==========================  ==============  ==============

The register read path runs from the address decode across the west region to the staged pair map
and back, about 3 ns of it in repeated wire, and misses by 1.5 ns once extracted at the slow corner
with the larger capacitance. The read mux needs another register stage or a read mux kept local to
each group of registers. The input ``smp_sync`` is timed for hold only in shift mode, where the tester's
window starts at 0 ns, while the flow repairs hold in the functional window that starts at 6 ns.

The grid passes with an IR drop of 1.43 mV (0.12%), but sign-off feeds it over the whole length of every
TopMetal1 strap. The chip's TopMetal2 grid will feed it only where it crosses them. Assuming TopMetal2
straps on a 200 um pitch (VDD at y = 50 + 200k um, VSS 100 um further), that gives 484 feed points for
each net, which the sign-off configuration does not name yet.

Not checked: DRC and LVS of the GDS, the stricter antenna deck on the merged GDS, IR drop with the
chip's TopMetal2 feed points, equivalence, and the check ``levels``.
