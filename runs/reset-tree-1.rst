reset-tree-1: a planned reset tree at both levels
==================================================

Up to release 1.3 the reset reached its pins through whatever timing repair strung together. In the
routed slice of release 1.3 (slice-route-14) the north pin ``rst_n`` drove its 3,520 reset pins through
1,189 buffers (16,259 um²), with three to nine buffers between the pin and a flop, and the 500-row trial
(slice-trial-1-500) left 927 recovery endpoints failing by up to 0.320 ns at global route. The top's
eight reset roots had 646 buffers (7,428 um²) and up to 57 buffers in a row (top-route-26).

The reset tree is now a flow step of its own (``flow/reset_tree.tcl``), run at both levels from the
global placement hook, after the output buffers and before repair, the clock tree and detailed placement.
It traces every asynchronous reset or set pin back through buffers and delay cells to its root, which is
the ``rst_n`` port in the slice and the output of each reset synchronizer's test bypass at the top. Roots
tied off and roots with eight loads or fewer are left alone. Below each other root it removes every
buffer, splits the loads by place into leaves of at most eight, and joins them level by level, eight at
a time, until one buffer is left. Leaves and the first joins stay within one region, where the macro
edges cut the core into regions: each band, each part of the slice's east column beside a memory or a
band, and at the top the west and east regions and the strip parts above and below each slice. Each
buffer stands at its group's centre, or on the member nearest it where the centre falls on a macro. An
input port drives a buffer beside its pin, and a repeater is added only on runs longer than 1,500 um.
Instances are named ``rst_tree_ROOT_LEVEL_INDEX`` and their nets the same with ``_net``. Every tree net
is kept from repair (``setDoNotTouch``), so repair sizes the tree's buffers but neither adds buffers to
it nor removes them.

``make reset-tree-slice`` and ``make reset-tree-top`` check the placed, clock tree, global route and
final databases of each level (``flow/check_reset_tree.tcl``). A buffer below a root that is not the
tree's, a net with more than eight loads, loads at more than one depth, or a tree net not kept from
repair fails the check. ``tests/slice_cases.sh`` puts a plain buffer under the first leaf of the placed
slice, and the check reports it::

    reset_tree: reset_chain (sg13g2_buf_2) is a buffer below rst_n outside the tree
    reset_tree: loads below rst_n sit at depths 4, 5, not at one
    slice_cases: reset/chain_buffer.tcl caught (outside the tree)

Trials at three row counts
--------------------------

Each trial is this branch with ``SLICE_ROWS`` set in the slice's settings, in a worktree and build
folder of its own at ``THREADS=4``, three side by side, from the floorplan to global route. Nothing else
depends on the row count: the pins keep their x positions and the north edge follows the outline.
The first build (reset-tree-1) ran a repeater every 400 um from the north pin, and the three repeaters
of about 0.14 ns each left 498 and 500 rows short of the 0.25 ns that global route must show. The
second build (reset-tree-2) lets the buffer at the pin drive the top of the tree directly.

Recovery is the flow's global route report (slow corner, the kit's cell Liberty), worst of ``clk_core``
and ``clk_acc``. The last two rows come from ``flow/reset_slack.tcl`` on the same databases with
sign-off's cell Liberty.

====================================  ===============  ===============  ===============
Global route, worst slack (ns)        498 rows         499 rows         500 rows
====================================  ===============  ===============  ===============
Release 1.3 (slice-trial-1)           +0.090 (design)  +0.267           -0.320
reset-tree-1, repeater every 400 um   +0.157           +0.278           +0.198
reset-tree-2, buffer at the pin only  +0.322           +0.404           +0.412
Recovery, slow, sign-off's Liberty    +0.374           +0.453           +0.461
Removal, fast, sign-off's Liberty     +0.376           +0.367           +0.332
Setup, slow                           +0.085           +0.186           +0.140
Hold, slow                            +0.182           +0.193           +0.199
Overflow                              0                0                1 edge
Utilization                           51.2%            51.1%            51.3%
Tree buffers, area (um²)              516, 9,039       516, 8,700       514, 8,965
====================================  ===============  ===============  ===============

Release 1.3's trial reported recovery only within the design's setup figure at 498 rows. Every row
count now has at least 0.32 ns of recovery at global route, and the tree has four levels (446 leaves,
60, 8 and 1) behind the buffer at the pin, so five buffers between the pin and every reset pin. The
check counts the four levels and leaves repeaters out.

The routed slice
----------------

499 rows were routed, repaired on sign-off's extraction by the ECO, and signed off (reset-tree-route-1,
reset-tree-signoff-1). Detailed routing ended with no violation. Sign-off's extraction reads recovery
0.10 ns below global route's figure, within the margin that global route was judged with:

==============================  ================================  ================================
Routed slice, 499 rows          Release 1.3 (slice-signoff-19)    Tree (reset-tree-signoff-1)
==============================  ================================  ================================
Buffers on the reset            1,189                             516
Their area                      16,259 um²                        8,700 um²
Buffers from pin to a flop      3 to 9                            5
Recovery, slow                  +0.362 ns                         +0.306 ns
Removal, fast                   +0.207 ns                         +0.449 ns
Setup, slow                     +0.342 ns                         +0.115 ns
Hold, fast                      +0.049 ns                         +0.062 ns
Standard-cell area              382,069 um²                       376,212 um²
Utilization                     51.9%                             51.1%
==============================  ================================  ================================

Sign-off passes every check but record, which holds the main figures to release 1.3's::

    fail setup_slack_ns: 0.11492, recorded as 0.3417 (within 0.114)
    fail wire_length_um: 1.2943e+06, recorded as 1.3347e+06 (within 2.67e+04)

The wire is 3.0% shorter with the tree. The worst setup path (+0.115 ns) ends at
``u_buffer.drain_sum_q[16]`` and is no reset path: a ``nand4_1`` from repair drives 67 fF over about
330 um from the east column into band 1, with a slew of 1.23 ns, and the ECO leaves it because it is
above the ECO's margin of 0.06 ns. The next setup endpoint has +0.391 ns.

The tree's buffers went through repair's sizing in both directions: 7,553 um² as built, 12,233 um²
after the clock tree stage, where recovery read -0.012 ns on placement estimates, and 8,700 um² after
the repair at global route. The check finds the same 516 buffers, all the tree's, after every stage.

Utilization and the spares
--------------------------

The tree frees 5,857 um² of the routed slice, and ``make utilization-slice`` fails::

    cells 18533, standard-cell area 376212 um2
    utilization: FAILED, 51.1% is 0.9 points from the target of 52%

The core less the memories is 735,994 um², so 52% is 382,717 um², 51.5% is 379,037 um² and 52.5% is
386,397 um². Spare groups of 165 um² bring the slice back into range from 18 groups (379,182 um²,
51.52%). 20 groups give 51.56%, 39 groups reach 52.0%, and 61 groups still fit under 52.5%. The slice
stays out of range until the spares are in.

The top
-------

The same step at the top replaces the repair's buffers on eight roots: the synchronizers of the
register unit (1,199 loads), the beamformer (489), the east unit (468), the ingest unit (129), the
sequencer (119), the clock generator (30) and the first stage (21), and the ``rst_n`` port (13). The
top was built through final on the views of reset-tree-route-1.

The first top (reset-tree-top-1) failed sign-off's slew check at one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst rst_tree_1_2_3/A 3.749 ns (at most 2.507)

The register unit's loads lie in the west region and along the north strip to the east end, so the
top buffer of its tree stood in the west region and drove one of its four branches to the north-east
corner, about 5 mm away. Repair cannot buffer a tree net, so nothing mended it. Every branch longer than
the repeater spacing of 1,500 um now gets repeaters at even steps along it, and the check counts levels
without them. The slice's tree has no branch that long and came out the same, down to its final DEF.
The top rebuilt with them (reset-tree-top-3) passes sign-off's electrical, slack and layout checks:

==============================  ================================  ================================
Top                             Release 1.3 (top-signoff-23)      Tree (reset-tree-top-3)
==============================  ================================  ================================
Buffers on the reset roots      646                               405, 10 of them repeaters
Their area                      7,428 um²                         4,222 um²
Buffers from root to a flop     0 to 57                           2 to 4 levels, with repeaters
Recovery, slow                  +0.845 ns                         +1.454 ns
Removal, fast                   +0.147 ns                         +0.312 ns
Setup, slow                     +0.073 ns                         +0.108 ns
Hold, slow and fast             +0.192 and +0.083 ns              +0.080 and +0.085 ns
==============================  ================================  ================================

Its sign-off (reset-tree-top-signoff-2) passes 29 checks and fails two. Levels fails because the
slice's run fails record. Record fails on cell area (495,032 against 471,510 um²), power (98.68 against
94.93 mW), wire length (6.8% longer) and excepted endpoints (4,943 against 4,951). The growth does not
come from the trees: the same top without them (reset-tree-top-2) has 499,724 um² of cells, 4,692 um²
more, mostly hold buffers (30,324 um² against 23,614 um²) on the new slice views.

``make flat-timing`` passes in both modes at both corners, with ``clk_core`` skew at 0.666 ns. The
pulse-sync window's early end is 0.122 ns after the ECO's centring step, under the 0.2 ns of review R10
(release 1.3 had 0.281 ns). The same top built without its own trees on the same slice views
(reset-tree-top-2) gives 0.128 ns, and reset-tree-top-1 gave 0.081 ns, so the window moves with the new
slice views and the top's placement rather than with the trees. The window must be judged again on the
top with the release's new clock structure.

What was not checked
--------------------

Each trial ran once. Only 499 rows were routed and signed off. The repair's own slew and capacitance
repair never reaches a tree net, so the tree's wire lengths are the only guard there, and sign-off's
electrical check is what holds them. The first top's sign-off (reset-tree-top-signoff-1) was stopped
after its electrical and slack checks, once the slew fault was known.
