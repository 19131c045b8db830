top-route-39: release 1.6's top, with the taps' floor lowered and one trunk per clock
=====================================================================================

Release 1.5's sign-off read 40.36 mW for the top's own power on the workload (top-signoff-32), where
release 1.4 read 38.75 mW (top-signoff-27). The RTL, the constraints and the slice are release 1.5's
in every run below. Each is ``make final-top THREADS=8``, then ``make flat-timing`` and
``signoff run signoff/xcor_top.toml --only power``. Release 1.4 (7d1f24d) and release 1.5 (25e037d)
were laid out again on this machine the same way and read 38.755 and 40.359 mW, their sign-off
figures.

Cause
-----

The power check's table of instances (``power/instances.tsv``) was summed by instance name: the
trunk's repeaters (``clock_trunk*``), taps, pads and root buffers, the tree builder's buffers
(``clkbuf*``), the timing repair's buffers (``rebuffer*``, ``hold*``) and the rest, for example::

    awk -F'\t' '$1 ~ /^clock_trunk/ {sum += $6} END {print sum * 1e3}' power/instances.tsv

Between releases
1.4 and 1.5 the clock network rose by 1.06 mW and the repair buffers by 0.68 mW:

==============================  ============  ============  ============
Group (mW)                      Release 1.4   Release 1.5   top-route-39
==============================  ============  ============  ============
Trunk repeaters                 1.397 (54)    1.824 (62)    0.653 (21)
Taps and root buffers           0.427 (14)    0.505 (16)    0.490 (16)
Tap pads                        0.255 (53)    0.490 (76)    0.328 (62)
Tap splits                      0.123 (7)     0             0.024 (2)
Tree buffers                    5.943 (783)   6.370 (805)   6.064 (759)
Register clock gates            0.115 (26)    0.125 (28)    0.171 (36)
Registers                       15.787        15.648        15.500
Logic                           10.578        10.589        9.922
Repair and hold buffers         4.132         4.808         4.009
Top's own power                 38.755        40.359        37.161
==============================  ============  ============  ============

The latest tap sets the floor to which every other tap is padded. The ECO's balance on the routed
slow-corner parasitics targets 3.258 ns in release 1.5 and 3.013 ns in release 1.4::

    eco: clock taps from 3.184 to 3.320 ns, target 3.258 ns, 2 off

A diagnostic session on the same parasitics (arrivals at each tap's and each gate's registers, not
kept in the project) found the floor at the west ``clk_smp`` tap, which has no pad. Behind it, the register file's active gate clocks 457 registers,
418 of them 118 to 800 um and 37 of them 1,750 to 2,008 um from the die's south edge, and its tree
took 1.495 ns from the gate's clock pin to the registers' mean (1.181 ns in release 1.4). The new
RTL had also moved eight of the pair group's registers into the north strip beside slices 2 and 3,
so two ``clk_core`` taps there, each with a trunk of four ``sg13g2_buf_16`` repeaters from the root,
clocked four registers each behind 9 and 10 pads. Every tap had its own trunk from the root, so the
north strip carried one clock wire per tap. The deeper trees also lengthen the clock paths that the
5% derates act on, and the repair buffers rose with them.

Fix
---

Two changes to the trunk script, in one commit:

* Each gate gets a copy for every run of its registers along y, cut where two neighbours stand more
  than 300 um apart (runs under four registers join the run beside them), and every gate and copy
  stands at the median of its registers. Eight gates gained a second copy in the west region, and
  the tree behind the active gate's larger run is 1.0 ns deep.
* The taps share one trunk per clock along the north strip, with a repeater every 700 um and one
  beside the root on each side. A tap branches off at the repeater nearest the point where its way
  leaves the strip, and only branches longer than 700 um have repeaters of their own (west and east
  regions). The nearer taps are padded after the tree as before.

Runs
----

Flat timing, slow corner unless marked:

==============================  ==============  ==============  ==============  ==============
Figure                          top-route-37    top-route-38    top-route-39    release 1.5
                                                                                (top-route-35)
==============================  ==============  ==============  ==============  ==============
Gate copies by run              yes             yes             yes             no
North-strip pair registers      on the east     own taps        own taps        own taps
                                copy
Trunk                           one per tap     one per tap     one per clock   one per tap
Top's own power                 38.01 mW        39.30 mW        37.16 mW        40.36 mW
Skew clk_core / acc / smp       0.610 / 0.459   0.369 / 0.449   0.394 / 0.498   0.311 / 0.462
                                / 0.248         / 0.311         / 0.278         / 0.240
Insertion delay, clk_core       2.83 to 3.44    2.81 to 3.18    2.69 to 3.09    3.16 to 3.47
``smp_sync`` ends, slow         0.253 / 0.261   0.258 / 0.260   0.257 / 0.275   0.243 / 0.208
``smp_sync`` ends, typical      0.485 / 0.278   0.482 / 0.283   0.501 / 0.274   0.486 / 0.239
``smp_sync`` ends, fast         not read        0.625 / 0.282   0.655 / 0.260   0.647 / 0.234
Flat worst setup / hold         +0.053 / +0.061 +0.058 / +0.060 +0.057 / +0.060 +0.043 / +0.008
==============================  ==============  ==============  ==============  ==============

top-route-36, the first trial, joined the north-strip pair registers to the east copy with the gates
at the mean of their registers, which put that copy over slice 3 (38.10 mW, flat timing not run).
top-route-37 placed the gates at the median instead. Both save the two north-strip trunks, but the
eight registers then hang 1.3 mm from their gate, and ``clk_core``'s skew rose to 0.610 ns, over the
goal of 0.55 ns. top-route-38 kept the north-strip copies on taps of their own and saved only the
floor (39.30 mW). top-route-39 shares the trunk, and the two north-strip taps cost a tap buffer and
their pads each::

    clock_trunk: tap core_north2 with 1 loads, 0 repeaters on its branch
    clock_trunk: tap smp_west with 339 loads, 1 repeaters on its branch
    clock_trunk: tap smp_east with 613 loads, 2 repeaters on its branch
    eco: clock taps from 2.742 to 2.864 ns, target 2.802 ns, 2 off
    eco: smp_sync window ends, late 0.257 ns, early 0.275 ns, slow corner

The ECO's target is 2.802 ns, 0.46 ns below release 1.5's and 0.21 ns below release 1.4's. The floor
is still the west ``clk_smp`` tap, with no pad, and the active gate's tree reads 1.009 ns in the
diagnostic session.

Sign-off
--------

top-signoff-34 passed every check on top-route-39 after slice-signoff-28 on the unchanged slice, and
wrote the record's new top figures::

    PASS  power        3 of 3 items passed
    figures: ... power_mw=95.324 ... setup_slack_ns=0.075802 hold_slack_ns=0.0671 ...
    SIGNOFF PASS xcor_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The block reads 95.32 mW, so the top's own power is 37.16 mW (95.32 mW less four times the slice's
14.54 mW), 1.59 mW under release 1.4's 38.75 mW and 1.36 mW over the target of 35.8 mW.

What is left
------------

``clk_acc``'s skew at the top rose from 0.462 to 0.498 ns and keeps 0.052 ns to its goal of 0.55 ns.
Sign-off's clock-skew figure, the spread of the top's own register latencies, which no check judges,
reads 0.531 ns; it comes from shift mode at the slow corner, where the lockup latches of the scan
chains (3.537 ns) and the register file's active registers (4.068 ns) stand furthest apart. The
functional spread at the slow corner is 0.388 ns. The north-strip taps still hold only four pair
registers each.
