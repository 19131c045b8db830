outputs-1: trial layouts with every output driven from its pin
==================================================================

Review finding R11 asks that every output of both levels leave through a buffer beside its pin, so that
the timing views carry the whole port path (views-1). These layouts were built on this machine at
THREADS=8 from the working tree on top of commit 40b0575, one after another, each from the stage that
its change touched. T1 and T2 are the flow of commits ff1335b and 1c60b3e; T8 and T13 are that flow
built again, and give the same layout as T2 to the byte. T15 adds commit 0d11513, T16 commit 6d89f27,
T17 commit ac696ba, T18 commit 6c5da08, T20 commit 8b3d3db (top-route-23) and T23 commit b056a36
(top-route-24), the layout that the committed flow builds; T21 and T22 are in the last section. The other trials were taken out again, and are recorded here with their
results.

The slice
---------

T1 built the slice with ``buffer_outputs_at_pins`` after global placement: 66 outputs, each driven by
an sg13g2_buf_2 (slow-corner slew 0.146 ns with buf_1 against 0.089 ns with buf_2, at a fixed 0.3 ns
input slew, into the constraints' 0.02 pF), 11 to 30 um from its pin, 0.116 ns at the pin at most.
Setup +0.253 ns and hold +0.185 ns at the slow corner in the flow's own extraction. ``signoff run
--record`` on that layout gave ``SIGNOFF PASS xcor_slice`` (29 checks; setup +0.310 ns, hold +0.076 ns,
14.73 mW on the workload), and the slice's views then agree with that sign-off within 0.039 ns on every
clock-to-output arc at every corner (Liberty less sign-off -0.039 to +0.037 ns at the slow corner,
``rd_data[39]`` the largest), where ``rd_data[9]`` read 0.706 ns early on the 1.1 candidate.

The top
-------

The top drives its 191 outputs with sg13g2_buf_1 (0.089 to 0.093 ns into its 0.01 pF). Its global
placement is timing-driven on the slice's views, which changed with the slice's output drive, so every
trial below has a new placement and a new clock tree.

=====  ================================================  ==================================================
Trial  Change                                            Result
=====  ================================================  ==================================================
T1     Output buffers at the pins (commit ff1335b)       The ``smp_sync`` capture flop's clock came 0.18 ns
                                                         earlier and the ``clk_smp`` reference 0.05 ns
                                                         later than in top-route-22: setup at the pulse
                                                         sync -0.190 ns after the ECO's centring step, whose
                                                         fastest data cell left -0.196 ns
T2     The ECO's centring step may put one cell on the   ``smp_sync`` window +0.074 ns late and +0.077 ns
       capture flop's clock pin (commit 1c60b3e)         early beyond the constraints' tolerance (slow);
                                                         every slack across the hierarchy met but
                                                         ``clk_core``'s skew: 1.382 ns (slow), 0.921 ns
                                                         (fast), against 0.7 ns
T3     All 20 register clock gates moved to their        Worse: setup -0.35 ns, skew 0.83 ns, slice edges
       registers' centroid after global placement        0.92 ns, crossings 1.08 ns; taken out
T4     Only the three die-wide groups' gates to their    Stopped: those centroids lie near the gates' own
       registers' centroid                               places, since most of the registers are west
T5     The ECO straightens the gated trees of the three  Setup -0.714 ns and hold -0.613 ns after the step;
       die-wide groups as it does clk_smp's              taken out
T6     The three die-wide gates to the middle of their   The tree builder moved them back (the lookup gate
       registers' box after global placement             from x = 2,203 um to 678 um): skew 1.357 ns
T7     As T6, held (FIRM) from global placement          Detailed placement stops: a held cell off the site
                                                         grid (DPL-0033)
T9     As T6, held from ahead of the tree                The gates stayed and the lookup group's far leaves
                                                         came in (latest 3.532 ns), but the three gated
                                                         trees now ran 0.4 to 0.6 ns after the free tree and
                                                         the slices' clock pins 0.45 ns earlier: skew 0.960
                                                         ns, slice edges 0.775 ns, crossings 0.724 and 0.775
                                                         ns; taken out
T10,   The ECO moves each late register to an earlier    No leaf of its own tree arrives early enough within
T11    leaf of its own tree within 200 (T10) or 600 um   reach; nothing moved
       (T11)
T12    The ECO feeds each late register from a buffer    The two lookup registers in the north strip and 24
       of its own, tapped from an earlier net of its     of the pair group's were fed, but three lookup
       own tree                                          registers at the east edge (3.950 ns) have no net
                                                         of their tree near enough; taken out
T13    The committed flow again (commits ff1335b and     The same layout as T2 to the byte. Sign-off's
       1c60b3e), for the hand-off                        timing checks pass on it (setup +0.104 ns, hold
                                                         +0.081 ns, ten checks) and so do both levels'
                                                         views; ``make output-drive`` fails on the top's
                                                         eight ``scan_out`` buffers, 77 to 100 um from
                                                         their pins
T14    T12 with the buffers on the late registers'       The six buffers sized up brought the latest to
       paths sized up to buf_16 first                    4.227 ns; the taps then slowed the trunk nets that
                                                         they hang on, and the next round read 4.657 ns;
                                                         stopped
T15    The top's output buffers held (FIRM) from         ``scan_out`` buffers 37 to 53 um from their pins,
       detailed placement on (commit 0d11513)            all others within 31 um; a new tree: skew 1.396 ns
                                                         (slow) and 0.912 ns (fast), crossings
                                                         ``clk_smp`` to ``clk_core`` 0.702 ns, ``smp_sync``
                                                         window +0.063 and +0.106 ns (slow)
T16    After global placement, a gated group's           ``clk_core``'s skew across the hierarchy 0.446
       registers more than half the die from the         ns (slow): the lookup group's far leaves are
       group's median go to the median, where three      gone. Ten registers moved (the read path's pair
       quarters of the group lie within 500 um of it     copies and three of the beamformer's result
       (commit 6d89f27)                                  registers); the repair after routing closed the
                                                         longer read paths (+0.108 ns). Two new misses in
                                                         flat timing at the slow corner: ``clk_smp``'s
                                                         skew 0.737 ns, because the ECO delayed the clock
                                                         of the framer's ``capture_data[43]``, and setup
                                                         -0.171 ns from ``u_slice0/rd_data[43]`` to that
                                                         flop, whose path carries a 0.681 ns hold cell
T17    As T16, with the ECO's repair leaving slice-      Flat timing passes in both modes at both
       launched paths to their data path and a second    corners: ``clk_core`` skew 0.446 ns, ``clk_smp``
       round of finding, judging and repairing (commit   0.608 ns, worst setup +0.087 ns and hold +0.072
       ac696ba)                                          ns (slow); the second round removed the 0.681
                                                         ns hold cell, which kept +0.560 ns of hold at
                                                         the fast corner without it. Five ``scan_out``
                                                         buffers 44 to 47 um from their pins
T18    Each of the top's output buffers held on a free   Flat timing passes: ``clk_core`` skew 0.439 ns,
       site of the nearest row beside its pin, after     ``clk_smp`` 0.662 ns, ``smp_sync`` window +0.133
       global placement (commit 6c5da08)                 and +0.114 ns beyond the tolerance (slow). All
                                                         191 outputs within 15.2 um of their pins, 0.103
                                                         ns at the pin at most: ``make output-drive``
                                                         passes
T19    T18 built again in the working tree (commit       The same layout as T18 to the byte. Its clean
       d877f66)                                          sign-off failed the top's structure and
                                                         equivalence checks: where an output's net also
                                                         fed the top's own logic (``scan_out[6]`` and
                                                         ``[7]``) the new buffer's pin net had another
                                                         name than the port, which read as the inner net
                                                         driving the port in a loop
T20    The pin's net takes the port's name (commit       Structure and equivalence pass; timing as T18
       8b3d3db)                                          (the same ECO and flat timing figures)
T23    An ECO step gives the block inputs their gate     16 buffers beside slice inputs, among them
       area at the pin as well, and puts a buffer        ``u_slice2/smp_phase[0]``; sign-off's antenna,
       beside each slice pin that the router's check     structure and equivalence checks pass; flat
       then fails, ahead of the second round (commit     timing passes with the same pulse-sync window
       b056a36)                                          and worst slacks as T18 (top-route-24)
=====  ================================================  ==================================================

What held the top
-----------------

In T2 (and T8, T13) the only miss across the hierarchy was ``clk_core``'s skew; T15 had the same cause.
Across the hierarchy the earliest ``clk_core`` register is in ``u_slice1`` at 3.010 ns (slow corner,
flat timing). Of the top's own 3,507 ``clk_core`` register clock pins, 3,500 lay between 3.031 and
3.71 ns on the flow's extraction, and seven registers of the register file's lookup group lay beyond:
``pair_value[1][0]``, ``[1][4]`` and ``[1][5]`` and ``pair_addr[1][1]`` and ``[1][2]`` at the east edge
(3.969 to 3.977 ns), and ``pair_addr[1][0]`` and ``pair_value[1][1]`` in the north strip (4.260 and
4.392 ns). The lookup group is the read path's copies of the staged words; nearly all of them sit in the
west, but global placement put the copies of the pair words beside the east slices, where those words
are staged. Its gate stands in the west, beside its enable logic; the gated tree's trunk to the east ran
3.2 mm through five buffers (2.754 ns at x = 1,093 um, 3.416 ns at x = 2,797 um, 3.821 ns at x = 4,244
um), and two single-register leaves in the north strip hung from that trunk on the way back west.

Holding the gate in the middle (T9) mended the lookup group but made every die-wide gated tree late
against the free tree. Neither moving registers to other leaves (T10, T11) nor tapping earlier nets
(T12, T14) reached the east registers, because no net of their own tree passed near them early enough.
Bringing the stray copies to the rest of their group (T16) removed the trunk: ``clk_core``'s skew came to
0.446 ns, and the read path's longer wires were repaired within the cycle.

What held the top after T16
---------------------------

T16 missed two figures of flat timing at the slow corner, both at the framer's capture of the slices'
read data. The path from ``u_slice0/rd_data[43]`` runs about 4 mm from the west slice to the framer in the
east and carried a hold cell (``hold15106``, sg13g2_dlygate4sd3_1, 0.681 ns at the slow corner) that hold
repair had put in for the fast corner; at the slow corner it missed setup by 0.171 ns. The ECO's repair
had taken the path, which a clock launches through the slice, for a port path and delayed the capture
flop's clock by one buffer, which made that flop the latest ``clk_smp`` register (3.398 ns) and
``clk_smp``'s skew 0.737 ns. With such paths left to their data path and a second round of the ECO's
finding, judging and repairing (T17), the hold cell came out, since the fast corner kept +0.560 ns of
hold without it, and flat timing passed.

The ``scan_out`` buffers
------------------------

The eight ``scan_out`` pins stand within 7 um of each other on the north edge (x = 301 to 308 um). Left
to legalization, their buffers, each about 2 um wide, shared the rows there with the cells already
placed and ended 37 to 53 um from their pins (T15 to T17), beyond ``make output-drive``'s 40 um. Each
output buffer of the top now takes a legal site of the nearest row with room beside its pin, after the
buffers placed before it, and is held there (T18): all 191 end within 15.2 um. The slice's 66 outputs are
spread along its south edge and end 11 to 30 um from their pins without this.

The antenna check
-----------------

A whole sign-off of top-route-23 (top-signoff-14, stopped after 14 minutes) passed the 22 checks that it
reached and failed the antenna check on one net: the Metal3 wire into ``u_slice2/smp_phase[0]`` reached
a ratio of 694 against 200. The net carries ``smp_phase[0]`` to ``u_slice2`` and ``u_slice3``, with a
diode fixed beside each slice pin, and the router joined the diode at ``u_slice2`` above Metal3. The
same net fails on T19's layout, so the cause is older than T20's renamed nets. The router's own check
passed it, because the slice's abstract gives each input's gate area on Metal5, the layer by which the
slice reaches the gate inside.

T21 and T22 gave the router's check the slice inputs' gates at their pins, in the ECO's sessions (a
block input with no model got the kit's smallest buffer input, 0.1807 um2, in T21, which the abstract's
Metal5 model then hid; T22 added the gate at the pin beside the abstract's). The check then found 12
nets into slices that its repair could not mend ("12 lead into blocks: diodes and repeaters need rows
near the wire"), so both were taken out. T23 keeps the gate at the pin for the check, and puts a buffer
of its own beside each slice pin that the check fails, 16 of them, ahead of the ECO's second round. The
long wire then ends at a standard cell's gate, and sign-off's antenna check passes.
