top-route-8 to top-route-13: beam register copies, the reset release and repair after routing
==============================================================================================

top-signoff-1 left two misses at the top: recovery -2.049 ns from the register unit's reset
synchronizer into the active configuration, and setup -0.986 ns on the beam broadcast into
``u_slice0``. Each run below took the top from synthesis to global routing or to a routed database
with the slice of slice-route-7 (960 x 2,003.4 um), on eight threads. The figures are the flow's
own report at the slow corner in functional mode unless a sign-off run is named.

Reset release
-------------

The units leave reset four core edges before the first ``clk_smp`` edge, so the release into every
``clk_smp`` flop now has four core cycles (setup multicycle 4 on the launching clock, removal at the
launching edge), which the assertions ``smp_after_release`` and ``units_leave_reset_together`` state.
Recovery into ``clk_smp`` has had 8 to 17 ns of slack in every run since, against -2.049 ns.

Beam register copies
--------------------

The beam register is now copied once for each slice and once for the east pins, and a placement hook
puts each copy beside the pins it drives. The copies first moved a long way after the hook:

==============  ===============================================  ============  =========  ========
Run             Change                                           GR overflow   Setup WNS  Hold WNS
==============  ===============================================  ============  =========  ========
top-route-8     slice copies moved beside their pins             2,041 gcells  -0.491     -0.591
top-route-9     east copy moved beside the east pins too         2,082 gcells  -0.408     +0.101
top-route-10    pockets left open above each slice's beam pins   95 gcells     -0.575     +0.074
==============  ===============================================  ============  =========  ========

(global route figures). In top-route-8 and top-route-9 the copies ended in the west and east regions,
because the north strip is a soft blockage, in which the detailed placer puts buffers only. A second
96-bit bus then ran the length of the strip beside the one that feeds the copies, and the strip
overflowed. From top-route-10 on, the floorplan leaves a pocket 50 um deep above each slice's beam
pins, and the copies stay there::

    grt-top: 95 gcells over capacity after the last route

top-route-10 routed with no violation. The broadcast no longer shows among the worst paths, and
setup was -0.127 ns at 13 endpoints (beamformer sums, the pulse-sync capture) with recovery
+0.136 ns. Sign-off's timing on it (``--only slack,electrical``) read:

    fail recovery/func/slow_1p08V_125C: -0.128 ns, u_register_reset to u_reg_file.staged_pair, 5 endpoints
    fail setup/func/slow_1p08V_125C: -0.200 ns, u_reg_file.pair_addr to u_reg_file.pair_value, 4 endpoints
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer8087/Y 629.1 fF (at most 600)

top-route-11 gave repair a setup margin of 0.2 ns. The register read then came out -0.474 ns through
a chain of eight inverters, and the margin was taken out again. top-route-12 is top-route-10 built
once more from the committed files, with the same result.

Repair on the routed wires
--------------------------

top-route-13 adds a stage after detailed routing (``flow/xcor_top/post_route.tcl``): the routed
top is extracted, the fan-out repair mends slew and capacitance, setup repair works on the failing
paths only, sizing cells up and adding buffers, and hold is repaired. Only nets whose pins changed
lose their wires, and the router draws them again (2 routing iterations to no violation). A first
try let setup repair size every cell, and it sized 3,074 cells down and took out 1,934 buffers; the
routed result was worse (-0.362 ns) and that freedom was taken away. The flow's report after fill:

==============  ============  ============  ============
Run             Setup WNS     Recovery      Hold WNS
==============  ============  ============  ============
top-route-12    -0.127 (13)   +0.136        +0.343
top-route-13    -0.207 (1)    +0.229        +0.111
==============  ============  ============  ============

Sign-off's timing, electrical, clock and constraint checks on top-route-13 (``--only
slack,electrical,clocks,sdc``) left two misses, and the capacitance and clock slew misses of
top-route-12 were gone::

    fail recovery/func/slow_1p08V_125C: -0.048 ns, u_register_reset to u_reg_file.staged_pair[8][4]; 8 of 2448 endpoints
    fail setup/func/slow_1p08V_125C: -0.078 ns, smp_sync to u_clock_gen.sync_capture; 1 of 7590 endpoints

The pulse-sync input's budget counts from the mean ``clk_smp`` arrival, and the slice copies of the
beam register stand far from the ``clk_smp`` gate in the west, so they raise that mean. Flat timing
(``make flat-timing``) on top-route-13 fails in three places: the same capture (-0.152 ns), the
skew of ``clk_acc`` across the four slices (0.711 ns against 0.7 ns) and, in shift mode at the fast
corner, output hold at ``beam_data[54]`` (-0.019 ns), now that the east copy of the beam register
stands beside the east pins. ``make scan-top`` passes on all eight chains (2,196 and 2,197 flops).

