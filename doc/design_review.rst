=============
Design review
=============

The plan was reviewed against the requirements before design work began, and
a second review worked further cases through the revised plan. Every finding
below was shown with a failing case, and every fix is now in the
specification. Bench runs are named by their ``+test`` argument and run in
the sign-off's ``bench`` group on the RTL. Sign-off checks are named by group
and check (for example ``timing`` ``slack``). A check that needs a level that
is not yet built is marked not yet run.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``smp_sync`` anywhere from 0 to 10.3 ns after the neighbor's
       sample edge and a two-flop synchronizer, ``clk_smp`` settled 3 or 4
       core cycles after that edge. In the 3-cycle case the east outputs
       changed inside the receivers' window, and a board near 5.7 ns could
       flip between the cases from pulse to pulse.
     - high
     - The neighbor launches the strobe one core cycle after its sample edge
       (6.0 to 10.3 ns). One timed flop captures it at the second core edge,
       with a setup multicycle of 2 and the hold check at the first edge.
     - ``+test=phase`` (strobes at 6.0 and 10.3 ns, multicycle assertion at
       the port). ``timing`` ``sdc``, ``exceptions`` and ``slack`` of the top
       at the slow and fast corners: not yet run.
   * - DR-2
     - Holding the count in a phase that enables a clock gate let the gate
       pass every core edge, so ``clk_acc`` ran at 5.7 ns against the macro's
       7.6 ns access. A held phase also repeated a beamformer product and a
       pair's lag products.
     - high
     - Hold only at 0 or 2. Freeze the beamformer and lag accumulators
       while held. Keep ``beam_valid`` low until the first alignment ends, and
       do not integrate an aligning pulse.
     - ``+test=phase`` (period assertions in the clock generator and the
       slice, all four start phases, after reset and every strobe).
       ``+test=reset``. ``make four-state`` (no control output unknown after
       reset).
   * - DR-3
     - Metal1 and Metal5 both run horizontally in this kit. A slice grid that
       ended at Metal5 met a rail only where a strap lay on it, so about 11
       of every 13 rails floated.
     - high
     - Vertical TopMetal1 straps with via stacks to the rails, and Metal5
       straps over the macros' Metal4 supply pins. The top's TopMetal1 straps
       lie on the slices' on the same pitch and offset.
     - ``layout`` ``grid`` and ``ir`` of the slice, run on the routed slice
       (slice-route-1). The flow's supply check on the placed slice
       (slice-scan-1) and the top's floorplan (top-floorplan-1). ``layout``
       ``grid`` and ``ir`` of the top: not yet run.
   * - DR-4
     - The east ports run on ``clk_smp`` but carried neither that clock nor
       its phase, so a receiver could not tell which core edges were sample
       edges.
     - medium
     - ``beam_phase`` and ``frm_phase``, ``clk_smp`` flops that toggle on every
       sample edge, under the east port budgets.
     - ``+test=workload`` and ``+test=phase`` (both phase outputs toggle on
       every sample edge). ``timing`` ``sdc`` and ``slack`` of the east port
       budgets at the top: not yet run.
   * - DR-5
     - With beams saturated to −32, an auto pair with a full-scale echo gives
       2,048 per sample and 32,768 per gate, which wraps a 16-bit gate sum.
     - medium
     - Symmetric saturation to ±31. The largest gate sum is then 30,752, and
       integrations are capped at 65,535 pulses.
     - ``+test=fullscale``, checked against the model.
   * - DR-6
     - The active set spans dozens of register words written one handshake at
       a time. A strobe that started an integration halfway through the weight
       writes ran the whole integration with half the beams on new weights,
       and nothing in the frames showed it.
     - medium
     - Staging registers and a ``COMMIT`` bit. The staging set is copied at
       the first integration start after a commit, and ``STATUS`` shows a
       pending commit.
     - ``+test=commit``.
   * - DR-7
     - With only a 20 ns bound on each output and ``reg_rdata`` registered one
       core cycle before ``reg_ack``, a 1 ns ack path and a 19 ns data path
       showed the acknowledge about 12 ns before the data settled.
     - medium
     - ``reg_ack`` rises four core cycles after ``reg_rdata`` is registered,
       and ``reg_rdata`` holds until the request falls.
     - ``+test=registers`` (``reg_rdata`` steady for four core cycles before
       ``reg_ack``). ``timing`` ``constrained`` and ``slack`` of the 20 ns
       bounds at the top: not yet run.
   * - C1
     - The slice registered the top's phase count, so its copy lagged by one
       cycle and had to predict the next value. During a hold at 0 the
       predicting value repeated, the gate stayed enabled, and ``clk_acc``
       pulsed on consecutive core edges, 5.7 ns apart.
     - high
     - The top drives ``smp_phase`` from a lead flop, so the slice's copy
       equals the top's count in every cycle. Holds only at 0 or 2, and an
       assertion on the spacing of ``clk_acc`` edges.
     - ``+test=phase`` (``clk_acc`` spacing assertion in the slice).
       ``+test=cases``. ``make clock-slice`` skew across the ``clk_core`` to
       ``clk_acc`` crossing on the routed slice (slice-route-1).
   * - C2
     - The ``smp_sync`` window is counted from the neighbor's own sample edge.
       A budget counted from the clock pin made the tree latency look like a
       hold violation at the first edge, and hold repair could add enough
       delay to move the capture by one core cycle.
     - high
     - Port budgets count from the mean clock arrival at the port registers.
       The block's tree latency stands for the neighbors', since both hang on
       the chip clock. The integration notes state the latency mismatch that
       the window tolerates (0.236 ns early, 0.958 ns late, less the flop's
       hold and setup times).
     - ``timing`` ``sdc``, ``clocks`` and ``slack`` of the ``smp_sync``
       budget and the hold check at the first edge, at the top: not yet
       run.
   * - C3
     - A staging write after a commit and before the next integration start
       was copied with the committed set, mixing two configurations.
     - medium
     - Any staging write cancels a pending commit.
     - ``+test=commit``, ``+test=registers`` (commit, cancel and restart
       against the pending bit).
   * - C4
     - A restart during the readout cut off the frame in progress, and the
       receiver saw a header without its end.
     - medium
     - The framer completes the frame through ``frm_end`` and then stops. A
       new integration waits for that frame to end.
     - ``+test=restart``.
   * - C5
     - With the gate start below ``LAGS``, the first gate after a settings
       change multiplied beams formed with the old set held in the history.
     - medium
     - The gate start has a floor of ``LAGS`` samples.
     - ``+test=commit``, ``+test=cases``.
   * - C6
     - The effect of a sample set with ``smp_valid`` low on the gates and lags
       was not defined.
     - low
     - Gates and lags count sample periods. An invalid set enters as zero
       beams.
     - ``+test=cases``, ``+test=workload``.

Found while building
====================

Three faults were found by the testbench and by reading the RTL against the
interface specification, after the plan was reviewed. Each was fixed in the
RTL, since the specification already stated the intended outcome.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - The request synchronizer reset low, so its output read low at release
       whatever ``reg_req`` was. A request held through reset was then taken
       as a new one and acknowledged.
     - medium
     - The synchronizer stages have no reset and keep sampling in reset, so
       the port sees the true level of ``reg_req`` at release.
     - ``+test=reset``.
   * - B-2
     - The pulse-sync capture flop reset low, so a strobe already high at
       release was taken for a rise one edge late, and ``clk_smp`` aligned
       one core cycle off the neighbors' sample edges.
     - high
     - Both capture flops reset high, so a strobe high at release is not a
       rise.
     - ``+test=reset``, ``+test=phase``.
   * - B-3
     - A running window continued after a restart or an abandoned
       integration. The next aligned strobe was counted as an overlap instead
       of starting the integration again, and ``STATUS`` showed a window with
       nothing integrating.
     - medium
     - The sequencer stops the window at once. The slice starts a fresh sum
       at the first sample of every gate, so a cut gate leaves nothing
       behind.
     - ``+test=restart``, ``+test=phase``, ``+test=commit``.

Found in closure
================

Seven items stood between the routed design at RTL freeze and its sign-off. Each was traced to its
cause in the layout, the flow or the constraints. None needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The top's DRC on its final layout ran over 72 minutes and never
       finished.
     - high
     - The slice's GDS had been written again after its sign-off, so the
       top's DRC flattened all four slices into its check. With the slice
       signed off on the same file, they are black boxes and the DRC takes
       22 minutes. ``make signoff`` signs off the slice first.
     - top-drc-2, top-signoff-9, top-signoff-11.
   * - C-2
     - Skew within ``clk_smp`` across the hierarchy was 1.228 ns against
       0.7 ns. The beam register copies sat behind buf_1 stages and a branch
       that crossed the north strip four times.
     - high
     - The tree takes buf_4 and larger only. The timing ECO moves each inner
       ``clk_smp`` tree cell to the median of its driver and loads, and
       buffers the leaf nets that lead the latest register by over 0.55 ns.
     - top-route-20, ``make flat-timing``.
   * - C-3
     - Output hold at ``beam_data[38]`` in shift mode was -0.070 ns across the
       hierarchy and +0.081 ns in the top alone.
     - medium
     - The slices' registers move the mean clock arrival that the budgets
       refer to. The ECO counts them from the slice views' register count
       and latency, and repairs output hold without common-path credit.
     - top-route-20, ``make flat-timing``.
   * - C-4
     - Skew between related clocks was measured only across the slice edges.
       Measured at every crossing flop, clk_core to clk_smp was 0.859 ns.
     - medium
     - Flat timing measures every crossing flop per clock pair, the top's own
       crossings included. The ``clk_smp`` tree fix of C-2 closes it.
     - ``make flat-timing``, ``make flat-cases``.
   * - C-5
     - The flow's placement, tree and routing repairs time with nominal
       capacitance, a tenth of the kit's via resistance and the kit folder's
       Liberty, and the ECO corrects 0.05 to 0.5 ns afterwards.
     - medium
     - Open after three attempts, none landed. Sign-off's figures in every
       stage made the reports agree but deepened the trees and broke the
       slice's utilization. Estimates fitted to the extraction agreed within
       0.021 ns and emptied the slice's ECO, but not every build of the
       series passed. The fitted figures from global route on only, with
       placement and tree unchanged, agreed at the worst endpoints, but the
       slice's reset recovery closed in one build of three, and that one
       reached 52.9% utilization. The flow keeps the platform's figures and
       the ECO on the corner extraction.
     - flow-rc-1, flow-rc-2, flow-rc-3; ``signoff/pending``.
   * - C-6
     - The top's IR drop was measured with every TopMetal1 strap fed along
       its whole length, the best case.
     - medium
     - The chip's TopMetal2 straps (10 µm, 210 µm pitch) feed the top at
       484 crossings a net, which ``make feed-points`` keeps in step with
       the routed DEF.
     - top-ir-1, top-signoff-9.
   * - C-7
     - The time of a whole ``make signoff`` was not known.
     - low
     - The slice's sign-off runs beside the top's layout, and the top's DRC
       reads the slices as black boxes. The whole run now takes 67 minutes.
     - signoff-time-1, signoff-time-2.

Review of release 1.0
=====================

Release 1.1 adds register clock gates for power, and the review of release 1.0
gave two findings for it. R9 is fixed in the 1.1 candidate, and R10 is fixed.
The rows below also list what the gated design's layout showed on its way to
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - The Liberty views are functional only, so the chip cannot time its
       scan chains through the block (``scan_in``, ``scan_out``,
       ``scan_en`` and ``test_mode`` against ``scan_clk``) from the views.
     - medium
     - ``make handoff`` writes a shift-mode view of each level at all three
       corners, each in a session of its own, with ``scan_en`` left free so
       that it has arcs against the shift clock. ``make handoff-check``
       holds every shift view to its level's shift-mode sign-off figures.
       ``test_mode`` and ``rst_n`` are static during test and have no arcs.
     - handoff-4 in signoff-time-3, ``make handoff-cases``.
   * - R10
     - The integration notes let the neighbor's clock be 0.37 ns late but
       only 0.12 ns early at ``smp_sync`` (slow corner), because the capture
       path's hold slack (+0.126 ns flat) lay far below its setup slack.
     - medium
     - The constraints widen the window by 0.2 ns at each end at every
       corner (input delays of 10.5 ns ``-max`` and 5.8 ns ``-min`` against
       the sample edge). Sign-off's setup and hold checks judge both ends,
       and flat timing prints them with a verdict. The ECO's last step puts
       the one cell between pin and flop that leaves the shorter end the
       longest at the slow corner, and where even that leaves setup short,
       one cell on the capture flop's clock pin. On the 1.1 candidate the
       early end kept only 0.188 and 0.147 ns at the typical and fast
       corners; release 1.1 keeps at least 0.214 ns at its early end and
       0.333 ns at its late end at every corner.
     - gating-1, top-signoff-12, signoff-time-5, ``make flat-timing``,
       ``make flat-cases``.
   * - R-1
     - With the register groups gated, the tree's branches behind the gates
       came 0.3 ns early, and skew across the hierarchy reached 0.767 ns
       within ``clk_core`` and 0.740 ns at the slice edges.
     - high
     - The top's tree is bounded at 0.2 ns of skew, and the ``clk_smp``
       groups, whose second gate level made ``clk_smp`` late, stay ungated.
     - gating-1, ``make flat-timing``, ``make clock-slice``.
   * - R-2
     - The pin placer follows the placement, so the gated RTL moved 133 of
       the slice's 215 signal pins away from the abstract that chip
       integration holds.
     - high
     - Both levels place every signal pin where release 1.0 had it.
       ``flow/compare_abstracts.py`` holds the abstracts and pin order of
       the two releases to each other.
     - abstracts-1.
   * - R-3
     - The hand-off check of the 1.1 candidate finds the slice's view of
       ``rd_data[9]`` 0.655 ns early at the slow corner, where a buf_1
       output buffer drives 0.169 pF of wire with a 1.06 ns slew, and two
       of the top's shift-mode ``scan_out`` early arcs up to 0.375 ns early.
     - high
     - Closed in release 1.1. The cause is R11 (views-1), and part of the
       reported differences came from the check itself, which read
       sign-off's output arrivals with the wrong derate; the check is
       corrected. With every output driven from its pin, the hand-off
       check passes in the clean ``make signoff`` of release 1.1
       (handoff-6): every view within 0.068 ns of sign-off, every output
       within 15.2 um of its pin.
     - handoff-4 in signoff-time-3; views-1; handoff-6 in signoff-time-5.

Review of the 1.1 candidate
===========================

The review of the 1.1 candidate (commit e3d0f35) gave two further findings. R11 is the cause of R-3,
and R12 is left open for the release after 1.1, because the bench is locked for 1.1. The trial layouts
of the fix showed two more, R-4 and R-5, both fixed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - No output port is driven from its pin. Each output leaves through
       whatever cell repair left beside its register; ``rd_data[9]`` of
       the slice through a buf_1 742 um from its pin (0.171 pF, 1.07 ns
       slew), and the top's ``scan_out[4]`` through a buf_4 1,366 um from
       its pin. A timing view leaves the port net's wire out, so its
       arcs depend on the internal placement.
     - high
     - Every output of both levels is driven by a buffer that drives its
       pin alone, placed in the rows beside it after global placement and
       sized for the constraints' port load, with the net behind it
       repaired like any other (``buffer_outputs_at_pins``).
       ``make output-drive`` lists each output's driver, distance and slew
       and fails where an output is not driven so. The top's buffers are
       held on free sites of the rows beside their pins, because its eight
       ``scan_out`` pins stand within 7 um of each other. The slice's 66
       outputs end 11 to 30 um from their pins, the top's 191 within
       15.2 um (outputs-1, T18; signoff-time-5). Closed in release 1.1.
     - views-1; outputs-1; ``make output-drive``; ``make handoff-cases``
       (an output buffer moved 300 um from its pin fails).
   * - R12
     - The bench never starts from unknown register values. Five slice
       mutants that remove a register's reset survive: ``history_b``,
       ``history_sample``, ``ring_i``, ``operand_valid`` and
       ``product_valid``. The last two are valid flags.
     - medium
     - Closed in release 1.2. Five runs of each level start the RTL from
       random values or all ones, and every run passes (bench-run-3), as
       does each run from ten more random starts and from all ones
       (bench-start-1). The five lost resets still survive from those
       starts, because each register is written again, or cleared by the
       free-running clock, before any sum reaches a bank. Every surviving
       control mutant of both levels has the port sequences tried and its
       reason in the Foothill-XCOR verification plan (Coverage and mutants, Survivors), and the ``realign`` run's
       second window now catches ``phase_step`` stuck at 1 (slice control
       mutants 15 of 20, bench-mut-4 and slice-signoff-15). In the
       sign-off command's RTL build
       Verilator starts ``history_b``, the banks' word registers and the
       beamformer's sums at zero whatever the start state; the mutant
       check's netlist starts them like every other register.
     - The mutant reports of slice-signoff-10; bench-run-3;
       bench-start-1; bench-mut-3 and bench-mut-4.
   * - R-4
     - A register group whose registers sit beside every slice has a gated
       tree across the die. With every output driven from its pin, the
       top's new tree hung seven registers of the register file's lookup
       group on a trunk from the gate in the west to the east edge, 0.27
       to 0.68 ns beyond clk_core's 0.7 ns window (1.396 ns of skew).
     - high
     - Fixed. After global placement, a register more than half the die
       from its gated group's median goes to that median, where three
       quarters of the group lie within 500 um of it; the read path's pair
       copies moved to the rest of their group, and clk_core's skew came
       to 0.446 ns. Moving, holding or straightening the gate and its
       tree, and moving or re-feeding the late registers, had not closed
       it. The ECO's repair no longer delays the capture clock of a path
       that a clock launches through a slice, and a second round removes
       the hold cells that such a path no longer needs.
     - outputs-1 (T16 to T18); ``make flat-timing``.
   * - R-5
     - The top's antenna check failed on one net: the Metal3 wire into
       ``u_slice2/smp_phase[0]`` reached a ratio of 694 against 200,
       because the router joined the diode beside that slice input above
       Metal3. The slice's abstract gives its input gates on Metal5, so
       the router's own check passed the net.
     - high
     - Fixed. An ECO step gives the block inputs their gate area at the
       pin as well, lists the slice pins that the router's check then
       fails, and puts a buffer beside each (16), ahead of the ECO's
       second round. Giving the check the gates at the pins alone had
       found 12 nets that the router's repair could not mend.
     - outputs-1 (T21 to T23); signoff-time-5.

Review of release 1.1
=====================

The review of release 1.1 (read at a8152d0) found the hand-off constraints
tied to the sign-off command, R13 below, and kept R12 open for the bench.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The hand-off constraints cannot be read without the sign-off
       command. ``xcor_top_func.sdc`` set the mode in a Tcl variable and
       read ``xcor_top.sdc``, which sources the sign-off command's own
       ``sdc.tcl``, finds the ``clk_smp`` gate with a loop over cells and
       picks its budget reference register in a proc that calls one
       timer's internal commands. In a timer session on a machine without
       the sign-off command it stops at its ``source`` line.
     - high
     - ``make handoff`` writes ``NAME_func.sdc`` and ``NAME_shift.sdc`` of
       both levels as plain SDC, from a session that times the mode on the
       routed layout at the slow and fast corners: every command that the
       constraints' top level runs, with objects, budgets and mode choices
       resolved, and each exception's reason above it. The source copy and
       the wrappers are gone. The hand-off netlist keeps the antenna
       diodes, whose pins the SPEF names.
       Closed in release 1.2: every file agrees with its source to
       0.0000 ns in handoff-8 (signoff-time-7).
     - constraints-1; handoff-8; ``make handoff-check`` (every clock pair
       and port group within 0.005 ns of the source constraints, OpenSTA
       reads every file without a warning); ``make handoff-cases`` (a file
       without the ``smp_sync`` multicycle path fails).

Review of the derivative outline
================================

Release 1.3 shrinks the slice in height to return to 52% utilization, and
the top with it. The plan was reviewed before the layouts were built, with
three findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-8
     - The specification's limits give each level's die area as the
       outline of RTL freeze, 1,919,640 and 9,678,400 µm². A derivative
       outline could be taken to break them.
     - low
     - None needed. Both figures are maxima, so the smaller outlines pass
       them: 1,818,029 µm² for the slice and 9,212,632 µm² for the top.
       The limits' comments still name the outlines of RTL freeze, which
       is what they record.
     - sign-off's size check at both levels
   * - DR-9
     - Rows chosen after global placement would read utilization before the
       clock tree and the repairs add their cells. The placed slice reads
       48.8% at 499 rows and the routed one 51.9%, so a choice at placement
       would take about six rows too few.
     - medium
     - The rows were chosen on the routed slice: 498 rows routed at 52.8%
       and 499 rows at 51.9%. ``make utilization-slice`` is again one of
       the checks of ``make signoff`` and fails a routed slice more than
       half a point from 52%. CI holds the placed slice to 48.3% to 49.3%.
     - slice-trial-1; ``make utilization-slice``; ``make
       check-floorplan-slice``
   * - DR-10
     - The top would keep 106 µm of empty height if its outline stayed at
       2,199.62 µm over the shorter slices.
     - low
     - The top's outline follows the slice's abstract, as before: the
       slice's height plus the two 100 µm strips, 4,400 × 2,093.78 µm. Its
       aspect ratio of 2.10:1 is still about the 2:1 of the plan. The west
       and east pins are spread over the shorter edges in their order, and
       the grid, the straps over the slices and the IR feed points follow
       by query.
     - top-route-25 and top-route-26; ``make abstract-compare`` against
       release 1.2 (abstracts-5); ``make feed-points``; signoff-time-10

Review of the reset tree, clock margin and spare cells
======================================================

Release 1.4 builds the reset nets as planned trees, gives the top's clock a
trunk with balanced taps, and adds spare cells at both levels, on 1.3's
outlines. The plan was reviewed before the layouts were built, with four
findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - A reset tree with one buffer for each band and part of the east
       column would drive about 590 reset pins a net, about 4 pF with the
       wire. Sign-off holds every net to a fanout of 8, and resizing cannot
       lower a fanout, so every cluster net would fail.
     - high
     - The tree is built like a clock tree: leaves of at most 8 reset pins
       by place, joined 8 at a time, four levels and 516 buffers in the
       slice (8,700 µm²), 400 at the top. The tree's nets are kept from
       repair, which may only resize its buffers.
     - sign-off's ``electrical`` check at both levels; ``make
       reset-tree-slice`` and ``make reset-tree-top`` after every stage
       (a buffered leaf fails, ``make slice-cases``); reset-tree-1
   * - DR-12
     - 30 spare groups (4,953 µm²) would take the 499-row slice to 52.58%,
       beyond the band of 52% within half a point, and the plan left the
       reset tree's area uncounted.
     - medium
     - The count was set after the reset tree's trial. The tree freed
       about 7,500 µm² (the slice fell to 51.1%), and 20 groups bring it to
       51.6% on 1.3's outline, so the rows stay at 499.
     - ``make utilization-slice`` (slice-route-15); ``make spares``; the
       spares' tables in the integration notes; spares-1
   * - DR-13
     - ``clk_smp`` has 1,823 registers at the two ends of the 4,400 µm top
       and read 0.98 ns of skew from the tree alone, so a goal of 0.55 ns
       for every clock could not be met from the tree.
     - medium
     - The 0.55 ns goal applies to ``clk_core`` and ``clk_acc``.
       ``clk_smp`` and the crossings stay held to 0.7 ns and no worse than
       release 1.3. The trunk gives each region, north-strip part and
       slice pin its own tap, and ``clk_smp`` its own trunks, so
       ``clk_smp`` came to 0.365 ns.
     - ``make flat-timing`` (top-route-29); top-clock-1
   * - DR-14
     - The slice's reset has about 1.5 ns left for the tree, and global
       route reads the slice about 0.2 ns better than extraction. A tree
       that passes at global route with a small slack can fail sign-off,
       as the repair-built reset did (+0.166 ns at global route, -0.609 ns
       routed, slice-route-4 and slice-route-5).
     - medium
     - The tree is judged at global route with at least 0.25 ns of
       recovery slack at 498, 499 and 500 rows (+0.322, +0.404 and
       +0.412 ns), and accepted on the routed slice with sign-off's
       extraction at the slow and fast corners.
     - reset-tree-1 (three row counts); slice-signoff-20 (``slack``,
       recovery and removal at both corners)

Review of release 1.3
=====================

The review of release 1.3 (read at 783e078) found four items, each fixed in
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The slice's reset was built by timing repair: chains of a dozen
       buffers and more to about 3,520 reset pins, and one row more (500
       rows) left 927 recovery endpoints failing by up to 0.32 ns at global
       route.
     - high
     - A planned reset tree at both levels, built after global placement
       and before the clock tree (DR-11, DR-14).
     - reset-tree-1; ``make reset-tree-slice``, ``make reset-tree-top``
   * - R15
     - The top's clock skew closed only by the ECO's clock steps:
       ``clk_core`` 1.01 ns from the tree, 0.664 ns after the ECO against
       0.7 ns, and the clock-gate enables' setup fell from +0.894 to
       +0.178 ns. The sign-off report's clock-skew figure (0.850 ns) was
       not analysed.
     - medium
     - A clock trunk with balanced taps and local trees below each tap
       (DR-13). ``clk_core`` came to 0.384 ns and ``clk_acc`` to 0.473 ns at
       the slow corner. The sign-off figure is explained in top-clock-1:
       it is the spread of the top's own register latencies, the midpoint
       of early and late arrival, in shift mode at the slow corner, with no
       pessimism removed and no limit checked against it. It reads 0.596 ns
       on release 1.4 (top-signoff-27).
     - ``make flat-timing`` (top-route-29); top-clock-1
   * - R16
     - Neither level had spare cells, so neither could take a metal-only
       ECO.
     - medium
     - 20 spare groups in the slice and 40 at the top, tied, kept from
       repair and listed by kind and region in the integration notes
       (DR-12). The CI floorplan check fails a region without a group.
     - ``make spares``; ``make check-floorplan-slice`` and its damaged
       case; spares-1
   * - R17
     - The README had 319 lines and a targets table with eight result
       columns, where the requirements ask for a short one.
     - low
     - The README gives the current release's targets, one line per
       release, the open items and use. Earlier releases' figures moved to
       the release history.
     - the README and the release history

Review of release 1.4
=====================

The review of release 1.4 (read at 503cc52) found four items, each fixed in
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A commit written during an integration changed ``GATE_START`` for the
       integration's later windows, so each accumulator added two ranges
       of samples and the readout started 22 periods early.
     - high
     - The sequencer takes the staged gate start only at an integration
       start with a commit pending, the edge that copies the staging set.
       No other staged value reaches the datapath.
     - bench ``commit`` (bench-release15-1)
   * - R19
     - After a restart in a readout the framer read on to the end of the
       frame it was issuing, up to five words ahead of the port, and stayed
       busy for about ten periods after the last frame, so strobes that
       should start an integration were dropped.
     - medium
     - Reads stop at once unless a frame is open on the port, which is read
       to its end, and the busy bit then follows only the frame on the
       port.
     - bench ``restart`` (bench-release15-1)
   * - R20
     - The slice's ``clk_acc`` spacing assertion fired in test mode, where
       ``smp_phase`` carries shift data and every gate passes every edge.
     - low
     - The assertion is off in test mode, as the clock generator's period
       assertions are.
     - bench ``testmode`` (bench-release15-1)
   * - R21
     - R10's 0.2 ns at the early end of the ``smp_sync`` window was held by
       no check: the constraints widened it by 0.1 ns.
     - medium
     - The constraints widen both ends by 0.2 ns, flat timing judges both
       ends against 0.2 ns at three corners, and the ECO also sizes the
       capture flop's leaf buffer to centre the window (top-route-35).
     - sign-off ``slack``; ``make flat-timing`` and ``make flat-cases``

Review of release 1.5
=====================

Release 1.5's sign-off figures, read against the pending list, show one
item, fixed in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The top's own power on the workload rose from 38.75 mW (release 1.4)
       to 40.36 mW, so a listed miss grew. The tree behind the register
       file's active gate, whose registers stand at both ends of the west
       region, set a floor 0.25 ns later, every other tap was padded to it,
       and each tap had a trunk of its own from the root, two of them for
       four pair registers each.
     - medium
     - Each gate has a copy for every run of its registers, at their
       median, and the taps share one trunk for each clock along the north
       strip. The top reads 37.16 mW and every other target of release 1.5
       is still met (top-route-39).
     - sign-off ``power`` figure (top-signoff-34) and the pending list

State of the checks
===================

The bench runs above cover the RTL, and the sign-off repeats them on the
synthesized and final netlists. The whole sign-off has run at both levels on
the routed databases at RTL freeze (slice-signoff-4, top-signoff-4). The
gate-level runs from random power-up states, which failed in slice-signoff-2
and top-signoff-1, pass since ``clk_smp`` and the active configuration's
clock run in reset. Where a row above names a top-level timing check as not
yet run, that check has now run. Both levels pass the whole sign-off from a
clean checkout (signoff-time-2) and the release bars (release-1). The 1.1
candidate passes both sign-offs from a clean checkout (signoff-time-3), but
not its hand-off check (R-3). Release 1.1, with every output driven from its
pin (R11), passes both sign-offs, every project check (the hand-off check
included) and the release bars from a clean checkout of 3acbd08
(signoff-time-5, release-3). Release 1.2, with plain hand-off constraints
(R13) and a bench that starts from random register values (R12), rebuilds
1.1's layouts exactly and passes both sign-offs, every project check and the
release bars from a clean checkout of 0978022 (signoff-time-7, release-4).
Release 1.3, the same design on the derivative outlines (DR-8 to DR-10),
passes both sign-offs, every project check with ``make utilization-slice``
among them, and the release bars from a clean checkout of 1782b53
(signoff-time-10, release-5). The pending list holds only the project's own
rows: C-5 and the top's own power target of release 1.1, which three
attempts missed (gating-1) and release 1.3 misses by 0.57 mW.
Release 1.4 adds the reset trees, the clock trunk and the spare cells
(DR-11 to DR-14, R14 to R17), and a bench run that launches a mismatch
strobe one to five sample periods after an integration's last sample
(bench-late-2), where the model now follows the specification. It passes
both sign-offs, every project check and the release bars from a clean
checkout (signoff-time-11, release-6). The top's own power misses its
target by 2.95 mW. Release 1.5 mends R18 to R21 and passes both sign-offs,
every project check and the release bars from a clean checkout
(signoff-time-13, release-7). The top's own power misses its target by
4.56 mW. Release 1.6 mends R22 and passes both sign-offs, every project
check and the release bars from a clean checkout (signoff-time-14,
release-8). The top's own power misses its target by 1.36 mW.

Figures rechecked without a fault
=================================

* Correlation rate: 32 complex products per slice per sample set.
* Drain load: 16 read-modify-writes per bank per gate, in 32 ``clk_acc``
  cycles.
* The 10-bit address map, and no access to one address on both macro ports
  in one cycle.
* Readout of every accumulator exactly once, 8,192 words per integration.
* Readout time: at least 9,216 sample periods (210.6 µs) at ``LAGS`` = 8.
* Register port input sampling: four core cycles against 20 ns, 2.86 ns of
  margin.
* Accumulator width: 65,535 pulses of 30,752 fit a signed 32-bit word.
* Beam sum: 17 bits hold the exact extreme of ±32,640.
* Beam latency: three sample periods, at most 105.2 ns pin to pin against
  114 ns.
* Slice area: about 47% utilization at the first outline, so the outline
  shrank toward 52%, and the frozen 527-row outline gives 52.3%
  (slice-route-10), which ``make utilization-slice`` holds to 52% within half a
  point. ``make check-floorplan-slice`` holds the placed slice
  to the floorplan targets (utilization, keep-outs, macro orientation and
  column order), and the same check holds the top's channels to 40 µm
  (top-place-3, top-place-4).
* Pin counts on the slice edges and tracks in the top's strips.
* Beam broadcast: the routed wire took 5.3 ns against 4.6 ns (top-signoff-1),
  so each slice now has its own copy of the beam register beside its pins.
* Insertion delay: about 4 ns estimated against 5.1 ns.
* SRAM read: about 2.2 ns left after OCV, uncertainty, setup and skew,
  corrected from the 3 ns first estimated.
