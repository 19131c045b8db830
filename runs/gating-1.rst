gating-1: trial layouts of release 1.1 with the register clock gates
====================================================================

gating-1 is the series of layouts, built from RTL with ``make final-slice``, ``make final-top`` and
``make flat-timing`` at eight threads, that took the clock-gated RTL of release 1.1 to a top that
passes flat timing with the pulse-sync window held 0.2 ns wide at each end. Each build is judged by
flat timing (slow corner, functional mode, the figures that failed) and by sign-off's power check
(``signoff run --only power``) on the top, typical corner, the workload's activity. The slice was
built three times on the way (A, E, and the final pins in E) and closed each time.

Causes
------

*Gated branches early.* The tree builder balances the branches behind the register groups' gates
against the rest of each clock, but with a skew bound of 0.35 ns the routed gated branches came
0.3 ns before the ungated leaves, and clk_core's skew across the hierarchy reached 0.767 ns. A bound
of 0.2 ns brought it to 0.50 ns. An ECO step that buffered every leaf more than 0.45 ns before the
latest register of both clocks followed one late outlier and took the top to -1.45 ns, and was
dropped.

*Second gate level on clk_smp.* The framer's FIFO words and the sequence number had gates behind the
clk_smp divider. Their branches made clk_smp 0.5 ns later than clk_core at the capture flop of
``smp_sync``, whose budget counts from the clk_smp registers' mean arrival, and saved under 0.5 mW
at a quarter of the core rate. They were taken out again (build C on).

*Pins.* The pin placer follows the placement, and with the gated RTL 133 of the slice's 215 signal
pins and most of the top's moved. Since build E both levels place every signal pin where release 1.0
had it (``flow/pin_places.py``).

*The pulse-sync window.* With 0.2 ns kept at each end for the neighbor's clock, the window at the
slow corner has 0.05 to 0.13 ns to spare in all, and where it lies moves by up to 0.3 ns from one
tree to the next. The data path can only add delay, so the capture flop is driven from its pin
without the input buffer (build F on), its net is kept from the flow's hold repair, and the ECO's
last step puts the one cell between pin and flop that leaves setup and hold nearest each other
(build H). Its trials on G: buf_1 left +0.107 and +0.003 ns, buf_2 +0.099 and +0.011 ns, and the
delay cells moved the window past the setup end.

*Power of the top.* The register file's read path loads on every edge but is read during 2% of
them; gating it saved 1.1 mW of registers and leaf tree (build E). The top's total still moves by
0.7 mW from one layout to the next, mostly in the tree and the repair buffers, and stays above the
35.8 mW target.

Results
-------

=====  ==============================================================  ========  ========  ========  ==========  ======
Build  Change                                                          clk_core  Slice     smp_sync  smp_sync    Top
                                                                       skew      edges     setup     hold        power
=====  ==============================================================  ========  ========  ========  ==========  ======
A      gated RTL of both levels, clk_smp groups gated                  0.767     0.740     -0.179    +0.141      n/a
B      A with early leaves of both clocks buffered in the ECO          n/a       n/a       -1.45     n/a         n/a
C      A without the clk_smp gates                                     0.580     0.711     -0.217    +0.244      n/a
D      C with the tree's skew bound at 0.2 ns                          0.496     0.343     +0.027    +0.115      36.19
E      D with the read-path gate and the pins of release 1.0           0.582     0.410     -0.094    +0.171      36.62
F      E without the input buffer, buf_4 and buf_8 only in the tree    0.804     0.415     -0.026    +0.077      36.12
G      F with buf_16 in the tree again                                 0.646     0.482     +0.206    -0.086      36.81
H      G with the ECO's centring step (buf_2 between pin and flop)     0.646     0.482     +0.098    +0.011      n/a
=====  ==============================================================  ========  ========  ========  ==========  ======

Skews are in ns (limit 0.7), the ``smp_sync`` slacks in ns beyond the 0.2 ns tolerance, and the
top's power in mW without its slices. B's figure is the ECO's own worst setup. H passes flat timing in
both modes at both corners: at the fast corner ``smp_sync`` keeps +0.470 ns of setup and +0.033 ns of
hold beyond the tolerance, and the 110 clock-gate enables of the hierarchy keep at least +0.816 ns of
setup and +0.517 ns of hold. The slice's power on
the same measure was 14.48 mW (A) and 14.59 mW (D's slice).

Where the gates stand
---------------------

The placer puts each gate among the registers it clocks. ``flow/gate_places.py`` follows each gate's
tree to its clock pins on build H: the median distance from a gate to the centroid of its registers is
24 um in the slice (21 gates) and 47 um at the top (20 gates). The farthest are the register file's
read-path gate (1,585 um) and pair-map gate (664 um), whose registers lie spread over the whole top
with the staged set they read, and one lag ring gate in the slice (177 um), whose 128 registers lie
within 676 um of their centroid. The tree below each gate is built by the tree builder, which balances
it against the rest of the clock. On release 1.0's slice, which has no register gate, the script stops
with an error, as it must.

What went unchecked
-------------------

The trial builds were judged by flat timing and the power check only. Sign-off, the release checks,
scan and equivalence ran on the final build alone (signoff-time-3).
