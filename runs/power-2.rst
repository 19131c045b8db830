power-2: where the power of the 1.1 candidate goes
==================================================

This record splits the workload power of release 1.1 as power-1 split that of release 1.0, with the
same script (``make power-groups``) on the sign-off runs of slice-route-12 and top-route-22: the power
check's per-instance table at the typical corner (1.20 V, 25 C) in functional mode, on the activity of
the testbench's workload run (266.2 us). The load rates come from ``make load-rates`` on the RTL of
release 1.1. The figures below are those of the runs that recorded release 1.1's figures
(``runs/signoff.csv``); signoff-time-3 built the same layouts again, and its power checks gave the same
totals (see signoff-time-3).

Targets
-------

==========================  ============  ============  ==========  ===========
Part                        Release 1.0   Release 1.1   Target      Met
==========================  ============  ============  ==========  ===========
Slice                       38.32 mW      14.64 mW      28.7 mW     yes, -62%
Top without its slices      44.72 mW      37.48 mW      35.8 mW     no, -16%
Block, four slices counted  198.0 mW      96.03 mW      151 mW      yes, -52%
==========================  ============  ============  ==========  ===========

Each slice counts at the slice's own figure in the block, as in release 1.0. power-1 measured the four
slice copies of release 1.0 on the top's workload within 0.17 mW of that figure, and this was not
measured again for release 1.1.

Power by group
--------------

==========================  ==========  ==========  ==========  ==========
Group (mW)                  Slice 1.0   Slice 1.1   Top 1.0     Top 1.1
==========================  ==========  ==========  ==========  ==========
Clock tree                  8.659       3.092       7.430       5.990
Clock gates                 0.012       0.099       0.008       0.110
Registers                   25.815      8.406       20.901      16.489
Logic                       1.779       1.447       9.622       9.079
Repair and hold buffers     1.304       0.845       6.757       5.808
Macros                      0.749       0.749       0           0
Sum                         38.318      14.638      44.717      37.476
==========================  ==========  ==========  ==========  ==========

Both levels' groups add up to the power check's table and to its report with no residue::

    power-groups: groups 14.638 mW, instances.tsv 14.638 mW, report.json 14.638 mW less blocks 0.000 mW
    power-groups: groups 37.476 mW, instances.tsv 37.476 mW, report.json 96.026 mW less blocks 58.550 mW

In the slice the gated groups fell as their load rates said: held sums from 7.9 mW (power-1's gate
buffer) to 0.82 mW (load rate 0.003), rings and products to 3.2 mW with their leaf tree (0.176), the
history to 1.4 mW (0.25). The 22 gates themselves take 0.10 mW. The tree fell from 8.66 to 3.09 mW,
because the leaves behind a gate switch only when it opens.

In the top the staged set (0.001) and the read path (0.020) fell to 0.05 mW together, from 4.8 mW in
the register file, and the requantized beams to 0.51 mW. What remains is the beamformer's
multiply-accumulators (816 flops loading on every core edge, 21.1 mW with their logic, leaf tree and
repair buffers), its beam register copies on ``clk_smp`` (6.6 mW for the unit), and the tree's trunk
(1.37 mW on clk_core's ungated leaves and trunk, 1.58 mW on clk_smp). The top's own figure moved by
up to 1.4 mW between layouts of the same RTL (gating-1, builds D to G: 36.12 to 36.81 mW), mostly in
the tree and the repair buffers.

Load rates
----------

The enables of release 1.1's gated groups on the workload (``make load-rates``), with the core edges
counted over the whole run (46,608)::

    slice held sums         u_buffer.copy           0.003
    slice rings, products   u_lags.product_valid    0.176
    slice history           u_history.load          0.250
    top staged set          u_reg_file.staging_write   0.0011
    top read path           u_reg_port.request      0.0200
    top beam operands, MACs u_beamformer.phase_step 1.0000
    top requantized beams   phase_step in phase 2   0.2499

The script's gating bound column assumes a group without a gate, so for release 1.1's gated groups it
shows what the gate already took, not a further saving.

The tree's own power
--------------------

The top's tree was reviewed for its cell sizes (gating-1, build F). A tree of buf_4 and buf_8 only,
with buf_4 at every leaf, took 6.06 mW against 5.91 to 6.28 mW with buf_16, because most of a leaf's
power is the switching of its wires and clock pins, and it raised the insertion delay by 0.4 ns and
clk_core's skew across the hierarchy to 0.80 ns. The top keeps buf_16. Downsizing tree cells in the
ECO stage was not tried, so it has no saving to report.

What went unmeasured
--------------------

Glitch power is left out, as in sign-off. The typical corner only was measured. The four slice copies
were not measured one by one for release 1.1.
