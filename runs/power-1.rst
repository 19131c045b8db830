power-1: where the power of release 1.0 goes
=============================================

This record splits the workload power of release 1.0 by group, clock and unit at both levels, and
gives each register group's load rate on the workload. The power comes from the clean sign-off run
signoff-time-2 (commit 26a5d06): the power check's per-instance table at the typical corner
(1.20 V, 25 C) in functional mode, with the activity of the testbench's workload run over its whole
266.2 us. The top is counted without its slices, which sign-off counts with the slice's own run.

You can regenerate every table below from a sign-off output folder::

    make power-groups                       # both levels under build/signoff, with the load rates
    make power-groups SIGNOFF_OUT=DIR       # another run, such as 1.1's for power-2
    make power-slices                       # each slice copy on the top's workload
    make power-groups-case                  # the script must refuse a damaged table

``flow/power_groups.py tables FOLDER ...`` reads each folder's ``power/instances.tsv``,
``report.json``, ``layout/final.v`` and the Liberty files that the power check read, and prints
the tables in this form.

How the groups are formed
-------------------------

The clock tree is every buffer, inverter and clock mux found by tracing each clock pin of the
routed netlist back to its clock gate or port. The same trace names each register's clock, so
``clk_acc``, ``clk_smp`` and ``clk_active`` are the branches below their gates. Registers are the
scan flops and lockup latches, placed in a unit and a register group by their instance names.
Repair and hold buffers are the buffers outside the tree that the layout flow added (names
starting ``rebuffer``, ``split``, ``hold``, ``input``, ``output``, ``fanout``, ``load_slew``,
``max_cap``, ``max_length`` and ``remap``). Every other cell is logic. Synthesis flattened the
logic, so a logic cell or repair buffer is given the unit of the nearest register, macro or port
that it feeds. Each leaf buffer's power is shared evenly among the clock pins that it drives, which
gives each register group its own part of the tree.

The groups add up to the table and to the report at both levels, with a residue below 1 nW. The
top's figure of 197.989 mW counts each slice with the 38.318 mW of the slice's own run::

    power-groups: groups 38.318 mW, instances.tsv 38.318 mW, report.json 38.318 mW less blocks 0.000 mW
    power-groups: residue against instances.tsv 0.000000 mW, against report.json 0.000000 mW
    power-groups: groups 44.717 mW, instances.tsv 44.717 mW, report.json 197.989 mW less blocks 153.272 mW
    power-groups: residue against instances.tsv 0.000000 mW, against report.json 0.000000 mW

Power by group
--------------

Slice (mW):

=======================  ======  ========  =========  =======  ======  =====
group                    cells   internal  switching  leakage  total   %
=======================  ======  ========  =========  =======  ======  =====
clock tree               544     3.679     4.980      0.000    8.659   22.6
clock gates              1       0.010     0.002      0.000    0.012   0.0
registers                3521    25.152    0.660      0.002    25.815  67.4
logic                    14587   0.644     1.133      0.002    1.779   4.6
repair and hold buffers  5987    0.221     1.082      0.001    1.304   3.4
macros                   4       0.741     0.006      0.003    0.749   2.0
fill, tap, antenna, tie  99061   0.000     0.000      0.000    0.000   0.0
sum                      123705                                38.318  100.0
=======================  ======  ========  =========  =======  ======  =====

Top without its slices (mW). The four slice instances are its macros, at zero here:

=======================  ======  ========  =========  =======  ======  =====
group                    cells   internal  switching  leakage  total   %
=======================  ======  ========  =========  =======  ======  =====
clock tree               707     3.343     4.086      0.000    7.430   16.6
clock gates              2       0.007     0.001      0.000    0.008   0.0
registers                3507    18.886    2.013      0.002    20.901  46.7
logic                    16837   3.679     5.941      0.002    9.622   21.5
repair and hold buffers  9507    1.585     5.170      0.002    6.757   15.1
macros                   4       0.000     0.000      0.000    0.000   0.0
fill, tap, antenna, tie  280867  0.000     0.000      0.000    0.000   0.0
sum                      311431                                44.717  100.0
=======================  ======  ========  =========  =======  ======  =====

The report's own split agrees with these groups:

========================  ==========  ==========  ========================================
report.json figure        xcor_slice  xcor_top    groups that make it up
========================  ==========  ==========  ========================================
clock_power_mw            8.671       7.437       clock tree and clock gates
sequential_power_mw       25.815      20.901      registers
combinational_power_mw    3.083       16.379      logic and repair buffers
macro_power_mw            0.749       153.272     macros (at the top, 4 x 38.318 mW)
========================  ==========  ==========  ========================================

Registers and their tree take 90% of the slice and 63% of the top. The top's logic and repair
buffers are mostly the beamformer's eight multipliers.

Registers and tree by clock
---------------------------

Slice (mW):

========  =========  ===========  ==========  =======
clock     registers  register mW  tree cells  tree mW
========  =========  ===========  ==========  =======
clk_acc   218        0.785        46          0.438
clk_core  3303       25.030       498         8.221
========  =========  ===========  ==========  =======

Top (mW):

==========  =========  ===========  ==========  =======
clock       registers  register mW  tree cells  tree mW
==========  =========  ===========  ==========  =======
clk_active  520        0.010        114         0.001
clk_core    1684       17.049       306         6.007
clk_smp     1303       3.842        285         1.422
scan_clk    0          0.000        2           0.000
==========  =========  ===========  ==========  =======

The two cells on the ``scan_clk`` input of the top's clock mux carry no power in functional mode.
The ``clk_active`` branch shows what a gated group costs when its enable is rare: 520 registers
and 114 tree cells for 11 uW.

Power by unit
-------------

The leaf tree column is part of the clock tree group and is left out of the unit's total. The
eight lag accumulators (``u_lags.g_lag``) are identical and see the same load rates, so each takes
one eighth of that row. ``g_bank`` holds the four SRAMs (0.749 mW) in its logic column.

Slice (mW):

==============  =========  ========  =========  =============  ======  =================
unit            registers  register  leaf tree  logic, macros  repair  total, tree aside
==============  =========  ========  =========  =============  ======  =================
u_lags.g_lag    1408       11.308    2.681      1.273          0.334   12.915
u_buffer        1113       7.862     2.092      0.084          0.056   8.003
u_history       443        3.236     0.828      0.307          0.450   3.993
g_bank          218        0.785     0.249      0.787          0.107   1.680
u_lags          126        1.038     0.237      0.067          0.146   1.252
inputs          141        1.008     0.259      0.000          0.056   1.064
readout         66         0.498     0.122      0.009          0.112   0.619
clocking        5          0.071     0.010      0.012          0.023   0.105
outputs         0          0.000     0.000      0.000          0.016   0.016
scan            1          0.008     0.005      0.000          0.000   0.008
reset and scan  0          0.000     0.000      0.000          0.003   0.003
==============  =========  ========  =========  =============  ======  =================

Top (mW):

=====================  =========  ========  =========  =============  ======  =================
unit                   registers  register  leaf tree  logic, macros  repair  total, tree aside
=====================  =========  ========  =========  =============  ======  =================
u_beamformer.gen_beam  816        10.185    1.638      7.963          2.565   20.713
u_beamformer           713        3.318     0.670      1.539          2.564   7.422
u_reg_file             1144       4.829     1.348      0.001          0.004   4.834
u_framer               468        1.060     0.222      0.078          0.555   1.693
to slices              0          0.000     0.000      0.027          0.542   0.569
u_ingest               129        0.408     0.072      0.000          0.093   0.501
u_reg_port             50         0.381     0.096      0.000          0.001   0.383
u_clock_gen            30         0.261     0.062      0.012          0.044   0.317
reset and scan         0          0.000     0.000      0.000          0.246   0.246
u_sequencer            119        0.224     0.062      0.001          0.001   0.225
resets                 22         0.171     0.059      0.000          0.000   0.171
clocking               0          0.000     0.000      0.009          0.073   0.082
scan                   16         0.064     0.069      0.000          0.012   0.076
outputs                0          0.000     0.000      0.000          0.056   0.056
slices                 0          0.000     0.000      0.000          0.000   0.000
=====================  =========  ========  =========  =============  ======  =================

Load rates
----------

The load rate is the fraction of its clock's edges at which a group's load enable is true. It was
counted in the simulator on the RTL with the workload test (``+test=workload +period_ns=5.714``)
by ``tests/load_rate.sv``, a monitor bound into the locked testbench that reads each enable by
hierarchical reference. In run load-rates-1 (``make load-rates``) the bench passed and the
monitor counted 46,608 ``clk_core`` edges::

    load-rate: u_slice0_held        clk_core  u_buffer.copy             46608  128    0.0027
    load-rate: u_slice0_rings       clk_core  u_lags.product_valid      46608  8192   0.1758
    load-rate: u_slice0_bank0_words clk_acc   g_bank[0] reading         23296  3072   0.1319
    load-rate: top_staged           clk_core  u_reg_file.staging_write  46608  51     0.0011
    load-rate: 69 groups

The four slices give the same rates to three digits (``rd_*`` changes differ by one edge), and the
slice table uses ``u_slice0``. An input register without an enable is counted at the edges where
its input differs from what it holds, which is the most that an enable could skip. A group without
an enable or such a count is shown at a rate of 1. The gating bound is
(1 - load rate) x (the group's register internal power + its leaf tree share).

Slice (mW):

=========================  ============  ========  =====  =====  =========  ====================  =========  ============
group                      unit          clock     flops  power  leaf tree  enable                load rate  gating bound
=========================  ============  ========  =====  =====  =========  ====================  =========  ============
beam register              inputs        clk_core  96     0.685  0.176      beam_data changes     0.244      0.639
sequence inputs            inputs        clk_core  9      0.064  0.017      seq_* changes         0.006      0.080
pair map                   inputs        clk_core  24     0.187  0.044      cfg_pair_* changes    0.000      0.230
readout request            inputs        clk_core  12     0.073  0.023      rd_* changes          0.198      0.076
history                    u_history     clk_core  432    3.159  0.807      u_history.load        0.250      2.886
history tags               u_history     clk_core  11     0.077  0.021      u_history.load        0.250      0.073
operands                   u_lags        clk_core  108    0.898  0.203      u_lags.issue          0.176      0.874
products                   u_lags.g_lag  clk_core  384    3.172  0.753      u_lags.operand_valid  0.176      3.096
rings                      u_lags.g_lag  clk_core  1024   8.136  1.928      u_lags.product_valid  0.176      8.102
pipeline tags              u_lags        clk_core  18     0.140  0.034      every edge            1.000      0.000
held sums                  u_buffer      clk_core  1031   7.262  1.937      u_buffer.copy         0.003      9.171
drain registers            u_buffer      clk_core  77     0.564  0.145      u_buffer.drain_step   0.250      0.518
drain count                u_buffer      clk_core  5      0.036  0.010      every edge            1.000      0.000
bank words and write data  g_bank        clk_acc   214    0.766  0.244      g_bank[0] reading     0.132      0.860
bank control               g_bank        clk_acc   4      0.020  0.005      every edge            1.000      0.000
readout answer             readout       clk_core  66     0.498  0.122      phase == 1            0.250      0.449
phase                      clocking      clk_core  5      0.071  0.010      every edge            1.000      0.000
lockup latch               scan          clk_core  1      0.008  0.005      every edge            1.000      0.000
sum                                                                                                          27.056
=========================  ============  ========  =====  =====  =========  ====================  =========  ============

Top (mW):

=======================  =====================  ===========================  =====  ======  =========  ============================  =========  ============
group                    unit                   clock                        flops  power   leaf tree  enable                        load rate  gating bound
=======================  =====================  ===========================  =====  ======  =========  ============================  =========  ============
samples                  u_ingest               clk_smp                      129    0.408   0.072      smp_valid                     1.000      0.000
operands                 u_beamformer           clk_core                     32     0.395   0.063      u_beamformer.phase_step       1.000      0.000
weights, products, sums  u_beamformer.gen_beam  clk_core                     816    10.185  1.638      u_beamformer.phase_step       1.000      0.000
requantized beams        u_beamformer           clk_core                     97     0.772   0.209      phase_step in phase 2         0.250      0.684
beam and slice copies    u_beamformer           clk_smp                      579    2.134   0.387      u_beamformer.delay_valid      0.977      0.049
beamformer control       u_beamformer           clk_core/clk_smp             5      0.017   0.011      every edge                    1.000      0.000
staged set               u_reg_file             clk_core                     516    3.936   1.062      u_reg_file.staging_write      0.001      4.992
active set               u_reg_file             clk_active                   516    0.010   0.000      u_reg_file.active_enable      0.001      0.010
read path                u_reg_file             clk_core                     110    0.868   0.280      u_reg_port.request            0.020      1.125
commit and restart       u_reg_file             clk_core                     2      0.015   0.005      every edge                    1.000      0.000
read data                u_reg_port             clk_core                     16     0.128   0.031      u_reg_port.read_taken         0.000      0.158
handshake                u_reg_port             clk_core                     34     0.254   0.065      every edge                    1.000      0.000
capture                  u_framer               clk_smp                      67     0.212   0.032      u_framer.flight_valid         0.790      0.043
FIFO                     u_framer               clk_smp                      267    0.507   0.125      u_framer.capture_valid        0.790      0.130
frame port               u_framer               clk_smp                      68     0.209   0.031      u_framer.pop and not discard  0.790      0.042
framer control           u_framer               clk_smp                      66     0.133   0.033      every edge                    1.000      0.000
sequencer                u_sequencer            clk_smp                      119    0.224   0.062      every edge                    1.000      0.000
clock generator          u_clock_gen            clk_core                     30     0.261   0.062      every edge                    1.000      0.000
reset synchronizers      resets                 clk_core                     22     0.171   0.059      every edge                    1.000      0.000
lockup latches           scan                   clk_active/clk_core/clk_smp  16     0.064   0.069      every edge                    1.000      0.000
sum                                                                                                                                             7.233
=======================  =====================  ===========================  =====  ======  =========  ============================  =========  ============

What gating could save
----------------------

In the slice, a clock gate on ``copy`` for the held sums would remove almost all of their 9.2 mW,
because they load once a gate. In operation that is one edge in 64 inside a window, so the bound
holds there as well. The history, the drain registers and the readout answer load once a sample
period whatever the traffic, and gates on them would save up to 3.9 mW together. The lag
accumulators' rate of 0.176 belongs to this workload, in which the framer moves a word at 79% of
the ``clk_smp`` edges. Inside a receive window ``issue`` is true at every edge, so their 12.1 mW bound
shrinks to the share of time outside windows in a real pulse pattern.

At the top, a gate on the staged set would save up to 5.0 mW, because it loads only on register
writes, and one on the register file's read path up to 1.1 mW. The beamformer loads at every core
edge and offers nothing. Every bound leaves out the gate cells, their enable logic and the upper
tree, and each enable must be timed to its clock's edge.

The four slices
---------------

Sign-off measures a slice's power on the instance that ``designs/xcor_slice.json`` names. Runs
power-slice-0 to power-slice-3 used copies of that file and of ``signoff/xcor_slice.toml`` that
name ``dut.u_slice0`` to ``dut.u_slice3`` and read copies of the 1.0 slice layout
(``signoff run ... --only power -j 2``, two side by side, about 7 minutes each). A second pass
through ``make power-slices`` gave the same four figures to the last digit.

===========  ==========  ================  ==========================
Instance     Power (mW)  Against 38.318    Pairs with beam A = beam B
===========  ==========  ================  ==========================
u_slice0     38.318      0.000             pair 0
u_slice1     38.217      -0.101
u_slice2     38.298      -0.020            pair 9
u_slice3     38.152      -0.166
Sum          152.985     -0.286 (-0.19%)
===========  ==========  ================  ==========================

The run on ``u_slice0`` repeats the slice's own figure to the last digit, so the copies are the
same inputs. The clock tree is 8.659 mW in all four. The slices differ only in their registers'
and logic's data activity, by at most 0.17 mW, and ``u_slice0`` is the highest. Four times the
slice's own figure (153.272 mW) therefore bounds the four slices (152.985 mW) on this workload,
with 0.286 mW to spare, and the top's 197.989 mW is 0.14% above the sum of its parts (197.703 mW).

What failed or was not checked
------------------------------

- ``make power-groups-case`` removes the row of ``u_lags.operand_valid`` from a copy of the
  slice's table. The script refused it with exit status 1::

      power-groups: FAILED, instances.tsv lacks 1 instances of the netlist, such as u_lags.operand_valid$_DFF_PN0_

  A folder without ``report.json`` also ends it with status 1, and ``tools/load_rate.sh`` exits 1
  on a run whose bench does not pass (seen with an unknown test name, ``BENCH FAIL 1 errors``).
- Power is at the typical corner only, and glitch power is left out, as in sign-off.
- A logic cone that feeds several units is counted in the unit of its nearest register.
- The gating bounds are upper limits from this workload's rates. No gate was built or measured.
- The register file's read path uses the synchronized request as its enable, which stands for
  the cycles in which an access is under way.
- Whether four times the slice bounds the four slices was shown for this workload only.
- The monitor's run lasted 46,608 core edges and sign-off's run of the same test 46,589. Its
  pulses start two edges later (edge 261 against 259) and it ends at 266.32 us against 266.22 us.
  The pulses, the 2,048 integrated sets and the 9,216-word readout are the same in both, so the
  rates differ by less than 0.1%.
