flow-rc-3: the flow's repairs at global route on fitted wire figures, third attempt
===================================================================================

flow-rc-1 and flow-rc-2 changed the wire figures of every stage, and both lost layout quality at
placement and in the clock tree: deeper trees and more repair area in the first, a clk_smp gate hung far
from its root in the second. flow-rc-3 kept placement and the tree exactly as they are and changed only
what times the layout from global route on. It ran in a scratch folder from 26a5d06, at eight threads,
with the layouts of signoff-time-2 (slice-route-11, top-route-21) as the baseline.

What changed, for both levels:

* From global route on, the per-layer resistance and capacitance and the via resistance fitted to the
  slow corner's extraction in flow-rc-2 (Metal2 to Metal5 0.90, 0.84, 0.81 and 0.40 ohm/um, 0.166,
  0.199, 0.150 and 0.154 fF/um, vias 14.4 ohm), loaded in the global route hook, so that the repairs
  there and the stage's report see them. Placement, the tree and its repair keep the platform's.
* The global route stage's report read the same figures.

The three builds of the series, slow-corner setup in ns:

=================================================  ==========  ==========  ==========  ==========
Figure                                             Baseline    Build A     Build B     Build C
=================================================  ==========  ==========  ==========  ==========
Slice: repair at global route ends at              0.290       -0.568      -0.109      -0.707
Slice: the same layout extracted (ECO's start)     0.082       -0.562      -0.026      -0.654
Slice: worst 10 endpoints in common                2 of 10                 8 of 10     10 of 10
Slice: nets routed again by the ECO                2           621         159
Slice: after the ECO, setup and fast hold          0.082,      -0.368,     0.063,      -0.545,
                                                   0.056       0.055       0.054       0.055
Slice utilization (52% within 0.5)                 52.3%       51.9%       52.9%       50.9%
Top: repair at global route ends at                -0.617                  -0.625      -0.447
Top: the same layout extracted                     -0.093                  0.252       0.088
Top: worst 10 endpoints in common                  1 of 10                 6 of 10     9 of 10
Top: after the ECO, setup and fast hold            0.108,      -0.211,     0.150,      0.100,
                                                   0.093       0.086       0.082       0.082
Flat timing (``make flat-timing``)                 passes      fails (2)   passes      fails (1)
=================================================  ==========  ==========  ==========  ==========

The endpoint lists come from ``flow/worst_endpoints.tcl`` on each level's global route database (the
flow's estimate) and on its routed database before the ECO (the slow corner's extraction), in
functional mode. Build A's figures come from the logs of its repair and its ECO, since its databases
were built over before the script was written; blank cells were not measured. The top's worst
estimated endpoint in builds B and C is a single scan net into a slice (``u_slice2/scan_in[1]``,
-0.625 ns estimated against 0.516 extracted in build B); its next one reads 0.049 ns against 0.252.

Build A, the change as above, left the slice's reset short: the repair at global route strings the
reset from ``rst_n`` through chains of a dozen buffers and more, rebuilt them on the platform's figures
(998 buffers out, 1,196 in), and on the fitted ones took that step back as no gain, ending at -0.568 ns
on the recovery of ``u_buffer.held_i`` registers. The estimate and the extraction then agreed within
0.006 ns, but the slice missed by 0.368 ns after the ECO. The top, built on the new slice's views, hung
one ``clk_smp`` register at 3.80 ns; the ECO buffered early leaves up to it, the mean ``clk_smp``
arrival that the ``smp_sync`` budget refers to moved 0.4 ns later, and that input missed by 0.211 ns.

Build B added, before the repair at global route, the removal of the 1,372 repair buffers in the
slice's reset tree, so that the repair built the tree again from the fanout. Both levels then met
timing and every flat check passed, with less skew than the baseline (``clk_smp`` 0.421 ns against
0.588, ``clk_core`` 0.338 against 0.525, crossings at most 0.399 against 0.438). The slice's ECO moved
four clock pins and routed 159 nets. One figure failed: the slice's repair inserted about 1,000 more
buffers than the baseline's, aiming 0.2 ns past zero on figures that no longer need that margin, and
the routed slice reached 52.9% utilization, over the 52.5% that ``make utilization-slice`` allows.

Build C aimed the repairs at global route 0.05 ns past zero instead. The repair then kept the reset
chains again and ended at -0.707 ns; after the ECO the slice missed by 0.545 ns.

The worst endpoints now agree, but the slice's repair on realistic figures reaches the reset tree's
recovery only in some builds, and where it does it takes area that the outline at RTL freeze does not
hold. The top's flow report stays about 0.5 ns pessimistic at its worst endpoints, because figures
fitted to the slice's short nets overstate the top's long ones. Sign-off was not run on these
layouts, and the change did not land: the flow keeps the platform's figures, a 0.2 ns setup margin in
the slice, and the ECO on the corner extraction. With flow-rc-1 and flow-rc-2 this is the third
attempt at the flow's wire figures, and the item stays open.
