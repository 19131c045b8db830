============
Verification
============

The top-level testbench ``xcor_tb`` (``tb/xcor_tb.sv``) surrounds one
``xcor_top``, instance ``dut``, with the blocks it meets in the receiver. It
acts as the down-converter on the west sample bus, the recorder on the beam
stream, the link block on the frame port and the radar controller on the
register port. Everything is observed at the ports. The expected results come
from the reference model ``xcor_model_pkg`` (``tb/xcor_model_pkg.sv``), which
follows the interface specification bit for bit. The bench logs every sample
set that it launches, and the model forms beams, gate sums, accumulators and
frames from that log. The model was written from the specification alone,
not from the RTL.

Running the bench
=================

The sign-off command builds the bench with Verilator and runs every entry of
the bench list in ``design.json``:

.. code-block:: sh

   signoff run signoff/xcor_top.toml --only design,bench

Each run reports its progress and ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the number of errors. The first 40 errors are printed with
their simulation time. A run is chosen with ``+test=NAME``. ``+seed=N`` changes
the random data and timing (default 1), and ``+period_ns`` sets the core
clock period (default 5.714 ns). A watchdog ends a run after 2 ms of
simulated time.

Some entries of the bench list also set Verilator's start state. With
``+verilator+rand+reset+2`` every register and memory of the simulation
starts from a random value, and ``+verilator+seed+N`` picks the values.
``+verilator+rand+reset+1`` starts them all at ones. The list entry's seed
is given after the one that the sign-off command adds, so it is the one that
counts. The bench asserts ``rst_n`` 0.1 ns after time zero and judges no
output before that, and it sets every variable of its own before use.

To run the bench by hand, compile the RTL, the two bench files and the kit's
SRAM model with ``-DFUNCTIONAL`` (``RM_IHPSG13_2P_1024x32_c2_bm_bist.v`` and
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``) using
``verilator --binary --timing --timescale 1ns/1ps``. The kit's models of
``sg13g2_slgcp_1`` and ``sg13g2_mux2_2`` rely on timing checks that Verilator
does not run, so you need plain behavioural models of these two cells. Keep
them outside the repository. The sign-off command supplies its own.

How the bench drives and checks the ports
=========================================

Neighbor timing
---------------

The bench keeps the neighbors' sample clock, a sample edge on every fourth
core edge. It launches each sample set 0.5 to 10.3 ns after a sample edge,
with random data unless a run says otherwise. It raises ``smp_sync`` 6.0 or
10.3 ns after a sample edge and holds it for one to four core cycles. An
assertion at the port checks that every change of ``smp_sync`` falls inside
the capture window of the multicycle path (DR-1). ``frm_ready`` changes 2 ns
after a sample edge. Outputs are sampled on the falling core edge before each
sample edge. To put the block out of phase, the bench lengthens one of its
sample periods by one to three core cycles.

Beam stream
-----------

Every sample on the beam stream is compared with the model: a set launched
after sample edge S must reach the recorder at S + 5 periods, which is three
periods from the west pins to the east pins. ``beam_data`` must be zero
whenever ``beam_valid`` is low, and ``beam_valid`` must stay low until the
first alignment after reset has ended. Two groups of sets are left unchecked
because the specification leaves them open:

* sets captured before an alignment ends, up to the set captured at the
  aligned edge,
* the three sets before sample 0 of an integration that applies a commit,
  which may be formed with either set of weights.

The ``realign`` run checks part of the first group. It holds the sample data
steady across two realignments, so every set captured in that span is the
same whichever edge took it. Each beam of the span, including those formed
while the count was held, must then equal the model's beam of that set.

Phase outputs
-------------

On every core cycle the bench checks that ``beam_phase`` and ``frm_phase``
toggle together and that two toggles are never less than four core cycles
apart (DR-2). From the aligned edge of each strobe on (the first ``clk_smp``
edge after E3, which is E4 when ``clk_smp`` already rose on the neighbors'
sample edges and E8 otherwise), they must toggle on every sample edge and on
no other core edge (DR-1, DR-4). The ``clk_acc``
spacing cannot be seen at the ports and is checked by assertions in the RTL.

Frames
------

The link block checks every transferred word against the model, in order: the
header, then ``LAGS`` lag words, with ``frm_start`` on the header and ``frm_end``
on the last lag word. While ``frm_ready`` is low the word and its flags must
hold, and ``frm_valid`` must not fall. ``frm_valid`` must stay low whenever no
frame is due, before alignment included. The bench takes a restart at the
first sample edge after C0 + 5, where the write takes effect. The frame whose
header has been offered by that edge must complete, and no later frame may
start. The first header of every readout must be offered exactly 42 sample
periods after the edge on which the last sample of the integration was
launched. The bench skips this check when a realignment fell between that
sample and the header.

Register port
-------------

The controller sets the address, direction and data, waits 0.5 to 15 ns and
raises ``reg_req``. After ``reg_ack`` rises it waits up to 20 ns, reads
``reg_rdata``, changes the address and data lines to random values and lowers
``reg_req``. On every access the bench checks that:

* ``reg_ack`` rises exactly at C0 + 11 and falls exactly two core edges after
  the first core edge that sees ``reg_req`` low, where C0 is the first core
  edge after the bench raises ``reg_req`` (a request within 10 ps of an edge
  is left out of this count),
* for a read, ``reg_rdata`` did not change in the four core cycles before
  ``reg_ack`` rose (DR-7) and holds until ``reg_ack`` falls,
* the value read matches the model's register map.

Resets
------

While ``rst_n`` is low, ``beam_valid``, ``frm_valid``, ``reg_ack``, ``beam_data``,
``beam_phase`` and ``frm_phase`` must all be low. The model returns to its
reset state when the bench asserts ``rst_n``. A frame cut by the reset is
discarded.

The bench counts core edges from the rise of ``rst_n``. Edge 1 is the first
core edge after the rise, and release is edge 2. A request or strobe that
rises after release is handled normally, even in the first core cycle. One
that is already high at release must be ignored: a held request is not
acknowledged until ``reg_req`` has been low, and a held strobe does not align
the clocks, so ``STATUS`` must read not aligned until the next rise.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Plusargs
     - What the run does
     - Covers
   * - ``+test=workload``
     - Random weights and pair map with two auto pairs, ``SHIFT`` 8,
       ``GATE_START`` 10 and ``INT_LENGTH`` 2. Two windows of random data, a
       readout with ``frm_ready`` always high, which must deliver one word in
       every sample period. Prints the figures below. Gives the activity for
       power.
     - Beam stream, Frames, Gates and integrations. C6, DR-4.
   * - ``+test=reset``
     - Reset in the middle of gate 20 of a window, followed by a write that
       rises in the first core cycle after release and must be taken. Reset
       in mid-readout while a read request is held high, which must not be
       acknowledged until it has been lowered and raised again. A complete
       integration over the stale accumulators. Reset released in the core
       cycle in which a strobe rises, with a request that rises before edge
       1. Both are high at release and must be ignored, and the next strobe
       aligns. Then two resets, each released one core cycle before a
       neighbor sample edge. The strobe of that edge rises 6.0 ns and then
       10.3 ns after it, in the first core cycle after release, and must
       align the clocks. A request that rises between edge 1 and release
       must be ignored.
     - Resets, Where requests meet. DR-2.
   * - ``+test=testmode``
     - ``test_mode`` high with ``scan_en`` low and ``scan_clk`` at 40 ns.
       ``rst_n`` released between ``scan_clk`` edges, after which
       ``beam_phase`` and ``frm_phase`` must toggle on every ``scan_clk``
       edge from the first on. ``rst_n`` asserted between edges must clear
       them at once. A second slice, placed in the bench beside the top, is
       then shifted alone for 24 ``scan_clk`` cycles with ``test_mode`` and
       ``scan_en`` high and ``smp_phase`` stepping 1, 3, 1, 3 as shift data,
       and no assertion may fire. Then functional mode, where the first
       ``clk_smp`` edge must come eight core edges after ``rst_n`` rises.
     - Resets (test mode), Clocks, Test.
   * - ``+test=restart``
     - Restart in mid-window, which must leave the sequencer idle so that the
       next strobe starts an integration. A complete integration (BSN 0), then
       a restart in mid-readout with a frame stalled halfway and
       ``frm_ready`` random. Two restarts on the last frame of a readout while
       ``frm_ready`` holds it, with ``STATUS`` busy and a strobe that must be
       dropped and counted until the frame has transferred. A restart at
       L + 40, before the first header, after which ``STATUS`` must read the
       framer idle and a strobe at L + 44 must start an integration with
       BSN 0. A restart at L + 48 while frame 0 is on the port, which must
       complete with its last transfer at L + 51 and no later frame, after
       which ``STATUS`` registered at L + 53 must read the framer idle and a
       strobe at L + 54 must start an integration with BSN 0. A restart at
       L + 42, the edge that launches the first header, after which frame 0
       must still complete at L + 51. Then a complete integration with BSN 0.
       These ``STATUS`` reads are compared with the model as it stood at
       C0 + 6.
     - Resets (restart), Where requests meet, Pulse sync outcomes, Register
       map. C4.
   * - ``+test=phase``
     - From each of the four release phases of reset: an aligning strobe, an
       integration start, three realignments after the neighbor moves by one,
       two and three core cycles, and a new start. The first realignment
       abandons the integration that the start began. Strobes alternate
       between 6.0 and 10.3 ns. The first ``clk_smp`` edge must come eight
       core edges after ``rst_n`` rises in all four cases.
     - Pulse sync outcomes (mismatch). DR-1, DR-2, C1.
   * - ``+test=fullscale``
     - Every subarray at −128 − 128j and weights that saturate at ``SHIFT``
       0, on two auto pairs and two cross pairs, ``INT_LENGTH`` 0 (acts as 1).
       Lag 0 of gate 0 must read 30,752 on the auto pairs, −30,752 and
       30,752j on the cross pairs, and every frame must match the model.
     - Beam stream (saturation), Frames. DR-5.
   * - ``+test=commit``
     - Set A committed and used by a complete integration while half of set
       B is staged. Set B staged in full without a commit, then with a commit
       cancelled by a later staging write, each time followed by a start that
       must still use set A. Set B committed and used by a complete
       integration. Set B has ``GATE_START`` 2, so its first gate must use
       only beams formed with set B. Then an integration of two windows with
       ``GATE_START`` 30, where ``GATE_START`` 8 is written and committed in
       the first window. The second window must keep 30, so its sums match
       the model and the first header comes at L + 42, and the commit must
       stay pending until the next integration start.
     - Commit, Gates and integrations, Where requests meet. DR-6, C3, C5.
   * - ``+test=registers``
     - Reads all 256 addresses after reset. Writes three patterns to every
       staged register and reads them back. Writes to the read-only and
       unlisted addresses, which must be ignored. Commit, cancel and restart
       against the pending bit. ``scan_clk`` runs at 40 ns with ``test_mode``
       low through this run.
     - Register port, Commit. DR-7, C3.
   * - ``+test=backpressure``
     - ``frm_ready`` low for 300 periods with the first header offered, 400
       periods in mid-frame halfway through and 250 periods near the end, and
       random low bursts of up to eight periods in between.
     - Frames (stall rules), Where requests meet.
   * - ``+test=cases``
     - ``GATE_START`` 3, which acts as ``LAGS``. Invalid sets inside gates,
       at the first and last sample of a gate, in the lag history of gate 0
       and at the last sample of a window. A strobe inside the second window
       (``OVERLAP_COUNT``). A mismatch while the last gate drains, after the
       neighbor moves by three core cycles, which must realign the clocks and
       leave the readout intact. One strobe during the drain wait and one
       during the readout (``DROP_COUNT``). A mismatch in mid-readout with
       ``frm_ready`` held low across the realignment.
     - Gates and integrations, Pulse sync outcomes. C5, C6.
   * - ``+test=late``
     - Seven integrations of two windows with ``INT_LENGTH`` 2. After the
       last sample of each, the neighbor moves by one to three core cycles
       and a strobe follows 1, 2, 3, 3, 3, 4 and 5 sample periods after that
       sample. The three strobes at three periods follow moves of one, two
       and three core cycles. The first five must abandon the integration,
       with no frame where its first header would be due, and the next
       start runs it again with the same BSN. The last two must keep it, and
       every frame of both readouts (BSN 0 and then 1) must match the model.
       ``STATUS``, BSN and the three counters are read after each strobe.
     - Pulse sync outcomes (mismatch after the last sample).
   * - ``+test=realign``
     - One window with ``INT_LENGTH`` 1, after which the neighbor moves by
       three core cycles twice. The first strobe holds the count between
       the first two drain steps of the last gate and the second holds it
       after that gate's last drain step, each for three core cycles. The
       sample data stays the same across both, and beam 6 has a different
       product in each phase. Every frame and every beam of the steady span
       must match the model. A second window follows, and a strobe four
       sample periods after its last sample moves the neighbor by one core
       cycle. That holds phase 0 for one core cycle while the last sample
       of gate 63 is still being added.
     - Pulse sync outcomes (mismatch in the drain wait), Beam stream. DR-2.

All twelve runs take 7.6 s of simulation together at the top and 6.3 s at
the slice (bench-run-4, by the sign-off command's count, with other jobs on
the machine), of which the ``late`` run takes 1.1 to 1.8 s. Each integration
with its readout takes about 11,000 sample periods.

The sign-off command takes twelve entries in a bench list, so the
``release`` sequence runs inside the ``reset`` run, after the reset
sequence. It also runs alone as ``+test=release``, which ``make
assertion-cases`` uses.

The ``late`` run fails on two damaged copies outside the repository, a
sequencer that lets a window's end win over a mismatch on the same edge
(bench-late-3) and a model that keeps the integration at three periods
(bench-late-4). Both fail at the first strobe three periods after a last
sample, on ``STATUS`` and, for the sequencer, on a frame that no integration
owns (run record bench-late-2). The ``commit``, ``restart`` and
``testmode`` runs fail on release 1.4's RTL (bench-release15-1).

Figures
=======

The workload run prints three figures, which sign-off compares with the
specification's goals.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - How it is measured
   * - ``lags``
     - The ``LAGS`` register, which every frame's header and length must
       agree with.
   * - ``lag_products_per_set``
     - Lag products in the frames that matched the model (16 per lag word
       and pulse) divided by the sample sets integrated (1,024 per window).
       A full-rate correlator gives 16 × ``LAGS``.
   * - ``beam_latency_periods``
     - The delay that maps the recorded beam stream onto the model's beams
       for 64 sample periods of random data, counted in ``clk_smp`` periods
       from the capture edge at the west pins to the edge at which the beam
       leaves on the east pins.

Coverage and mutants
====================

Coverage and mutants are measured by the sign-off command at each level:

.. code-block:: sh

   signoff run signoff/xcor_top.toml --only coverage
   signoff run signoff/xcor_top.toml --only mutants
   signoff run signoff/xcor_slice.toml --only coverage
   signoff run signoff/xcor_slice.toml --only mutants

The slice is measured where it stands, through the top's testbench, with
the runs that its own design file lists. The two unused state codes of the
register port and of the sequencer's window are excluded from the top's
coverage, because no input sequence reaches them. The test-mode arm of the
reset synchronizer is reached by the ``testmode`` run.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Level
     - Runs
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``xcor_top``
     - top-signoff-34
     - 100% (719)
     - 99.6% (280 of 281)
     - 26 of 30
     - 16 of 20
   * - ``xcor_slice``
     - slice-signoff-28
     - 100% (209)
     - 100% (61)
     - 26 of 30
     - 15 of 20

The bars are 90% of lines and branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic. The top's one uncovered branch is the
mismatch count held at its maximum in the clock generator, which stands
alone behind the count's clock gate. The bench never counts 65,535
mismatches, and the bar is met without an exclusion for it.

The ``realign`` run catches mutants that act only while the count is held.
An inverted bit of the gate buffer's held sums (drawn in slices 1 and 3)
also feeds the register's own hold path, so it toggles in every core cycle
and reads right at each drain step as long as the number of core cycles
since the copy stays the same. A hold of three core cycles between the copy
and a drain step shows it. The drain's ``drain_valid`` loading off the drain
step instead of on it shows only when a hold follows the last drain step of
a gate, and a beam product register that loads in held cycles shows only in
the beams formed across a hold. The run's second window catches
``phase_step`` stuck at 1 in ``issue`` (``xcor_lag_array``). A strobe four
sample periods after the last sample of the window is taken in the drain
wait, and it holds phase 0 for one core cycle while that sample's pairs 2
and 3 are still to be added. The mutant issues pair 2 again in the held
cycle, and every pair of gate 63 then reads wrong. The strobe is taken after
the window has ended, so only the clocks are realigned, while the last
sample is still in the history. The holds of the first window come after
that sample has left the history.

Survivors
---------

No survivor changes a port in functional mode, and no sequence at the ports
shows one. The sequences tried are the random and all-ones starts (see
Random start states), resets in mid-window, mid-drain and mid-readout with a
request held through them (``reset``), releases at each of the four phases
(``phase``) and one core cycle before a sample edge (``release``), and
alignment holds of one, two and three core cycles in phases 0 and 2, in a
window, in the drain and in the readout (``phase``, ``cases``,
``realign``). The reasons are these:

* ``operand_valid`` and ``product_valid`` without reset (slice). Both are
  clocked by the free-running core clock and load ``issue`` and
  ``operand_valid``, which reset holds low, so they are low from the first
  core edge in reset. The slice's reset passes the synchronizer and lasts at
  least four core edges, whatever the width of the ``rst_n`` pulse.
* ``history_b``, ``history_sample`` and ``ring_i`` without reset (slice, and
  ``history_b`` at the top). Their clock gates stay closed in reset, so they
  keep any value through it. ``history_b`` is shifted out before the first
  product issues, because the window's lead lasts at least ``LAGS`` + 2
  sample periods. A stale ``history_sample`` issues pairs only until the
  history next loads, from a history that reset cleared, and adds zero to a
  ring that reset cleared. ``ring_i`` is loaded afresh by the first sample of
  every gate, before any sum leaves it.
* ``history_gate_end`` stuck at 1 in the load of ``copy_gate`` and
  ``copy_first`` (slice). They then load at every pair 3 issue. The held
  registers take them three core cycles after the gate's last pair 3 issue,
  and the next pair 3 issue comes at least four core cycles later, because a
  hold only lengthens phase 0 or 2.
* ``draining`` stuck at 1 in the load of the drain sums (slice) and of
  ``drain_first`` (top). The drain registers then also load at the drain
  steps outside a drain, while ``drain_valid`` stays low, so no bank reads.
  In every period, holds included, a bank takes the address and addend of a
  drain read at the ``clk_acc`` edge that ends phase 1, before the next
  drain step at the end of phase 2.
* ``access_load`` stuck at 1 (top). The access registers then follow the
  pins at every core edge. You must hold ``reg_addr``, ``reg_write`` and
  ``reg_wdata`` from the rise of ``reg_req`` until you see ``reg_ack`` high
  (C0 + 11), and the registers are used only up to C0 + 7. The bench changes
  all three to random values right after every acknowledge.
* ``xcor_ingest``: ``sample_data`` without reset, and the ingest's second
  reset stage stuck high, which leaves the whole ingest register without
  reset. ``clk_smp`` runs at the core rate while the first reset stage holds,
  so the register loads ``smp_data``, and ``smp_valid`` gated by the cleared
  ``aligned``, at every core edge in reset. The set is therefore invalid from
  the first core edge of a reset until the first alignment, and the
  beamformer gives zero beams for an invalid set whatever its data.
* ``xcor_reset_sync``: the sequencer's second reset stage without reset. The
  first synchronizer holds its input low until two core edges after
  ``rst_n`` rises, so the second stage is low from the first core edge after
  ``rst_n`` falls, while every other unit is held in reset. No port is
  driven by the sequencer, and its release edge is unchanged.
* ``xcor_sequencer``: bit 0 of the next ``seq_gate`` inverted, except on a
  restart or an abandoned integration. The bit then toggles in every sample
  period and is right again on the 16th sample of every gate. The slice takes
  the gate index only with ``seq_gate_end``, and the window end compares it
  only on that sample.
* ``xcor_acc_bank``: the write address loads when ``reading`` is low instead
  of high, which is at the read edge instead of the edge after it. A bank
  never reads on two consecutive ``clk_acc`` edges, because the readout reads
  on the edges that end phase 1 and the drain on those that end phase 3, and
  a readout never overlaps a drain. The address holds across both edges, so
  the same word is written.
* ``xcor_sram_2p``: one macro's clock inverted (slice, all modules). The
  slice's requests hold for a whole sample period, while the banks sample
  them on fewer edges.

The register port's ``access_write`` without reset is proved equivalent when
the analysis finishes in time, because every access loads it before the
write strobe and the read data use it. Under machine load the analysis can
time out, and the mutant then counts as a survivor.

Assertions
==========

The sign-off command builds the bench without assertions, so the RTL's
concurrent assertions are run by the project's own check:

.. code-block:: sh

   make assertions          # every run, from a random and an all-ones start state
   make assertion-cases     # damaged copies that must trip the release assertions

The check builds the RTL and the bench with assertions enabled and passes
only when all 24 runs end with ``BENCH PASS`` and no assertion fires. It also
makes each of the nine assertion sites fail in a copy of its file, to show
that each one is compiled in and evaluated. Four of them stand behind the
constraints' multicycles on reset release:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - What it states
   * - ``smp_after_release``
     - No ``clk_smp`` edge comes within three core edges of the units'
       release.
   * - ``units_leave_reset_together``
     - Every unit and slice leaves reset on the same core edge.
   * - ``register_file_quiet``
     - No write, address or data reaches the register file in the first
       three core cycles after the register unit leaves reset.
   * - ``register_read_late``
     - The register port takes no read data in the first six core cycles
       after the register unit leaves reset.

``make assertion-cases`` patches three copies of the RTL and runs one test
on each: a clock generator that passes a ``clk_smp`` edge right after
release trips ``smp_after_release``, a register port that leaves reset with
access data 1 trips ``register_file_quiet``, and one that leaves reset about
to take read data trips ``register_read_late``. All three trip their
assertion (assertion-cases-1), and all 24 runs pass on the RTL
(assertions-1).

Random start states
===================

Five entries of each level's bench list start the RTL from unknown register
values (R12), and the other runs start from zeros:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Random start (``+verilator+rand+reset+2``)
     - All ones (``+verilator+rand+reset+1``)
   * - ``xcor_top``
     - ``reset`` (seed 2), ``restart`` (seed 3), ``cases`` (seed 4),
       ``late`` (seed 5)
     - ``registers``
   * - ``xcor_slice``
     - ``reset`` (seed 6), ``cases`` (seed 7), ``backpressure`` (seed 8),
       ``realign`` (seed 9)
     - ``restart``

The mutant check runs every entry a second time from all ones. With the
sign-off command's build options every register of the RTL starts random,
except those that Verilator (5.046) holds in the temporary of their module's
output port. Those start at zero whatever the plusargs: ``history_b`` of the
beam history, the banks' ``word_i`` and ``word_q``, and the beamformer's sums
(``sum_i`` and ``sum_q``). Each SRAM model starts with one random word, the
same at every address, and a different word in each macro. The bench cannot
reach inside the design to change either. The mutant check simulates a
netlist of the design, in which those registers start from the same random
values or ones as every other. The reset run fills the memories with real
sums through the ports before its integration over the stale accumulators.
Every run also passes from ten further random starts (seeds 2 to 11) and
from all ones (132 runs in bench-start-1, on a list that gives ``release``
its own entry in place of ``late``).

The gate-level runs of the sign-off start from three random states and from
all ones. In simulation a unit's reset that starts low never falls, so the
flops behind it are cleared only by clock edges in reset. ``clk_smp``
therefore runs while the first reset stage holds, and the active set's clock
gate is open in reset. On an RTL whose ``clk_smp`` and active-set clock stop
in reset, a random start leaves the beams of the first seven sample sets
after alignment saturated (slice-signoff-2, top-signoff-1).

The slice's ``clk_acc`` flops (the banks' read and write flags and their
registers) are cleared by their reset level alone, since ``clk_acc`` does
not run in reset. From a random start a simulation can therefore leave one
bank write pending at the first ``clk_acc`` edge after release. It writes a
word that the first pulse of every integration overwrites, and no run has
shown an error from it, but no run checks that write either.

Scan shift
==========

``make scan-slice`` shifts through both slice chains of the slice's netlist,
and ``make scan-top`` through the eight top chains with the slices' netlists
behind them, at 25 MHz with ``test_mode`` and ``scan_en`` high. Each chain
gets its own pseudo-random sequence, and the check measures the chain's
length from the delay at which ``scan_out`` repeats it. On top-route-21 all
eight chains pass, with 2,189 to 2,198 flops (429 to 438 top flops, the beam
register copies among them, and a slice chain of 1,760). ``make
scan-top-case`` shows the check failing on a chain that skips one flop.

Utilization and timing across the hierarchy
===========================================

``make utilization-slice`` measures the routed slice's standard cells (fill
left out) over the core less the memories, and fails more than half a point
from 52%. It passes on slice-route-10 (52.3%) and failed on the 525-row trial
slice-route-8 (53.2%, 1.2 points off).

``make flat-timing`` times the top with the four slices' netlists in both
modes at the slow and fast corners, on the corner parasitics of both levels
(``flow/write_spef.tcl``), and fails on any negative slack, an insertion
delay over 5.1 ns or a skew over 0.7 ns. Skew is measured within each clock,
between the registers on either side of a slice edge, and between the
launching and capturing registers of every crossing between two functional
clocks. A missing SPEF stops it. ``make flat-cases`` shows it failing in two
ways. A slice whose clock arrives 1 ns late fails the slice-edge skew, and a
clock wire 1 ns late into one read-data flop of ``u_slice2``
(``tests/cases/flat/late_crossing_clock.tcl``) fails the ``clk_acc`` to
``clk_core`` crossing skew, named at that flop.

Feed points and hand-off views
==============================

``make feed-points`` writes the TopMetal2 feed points from the routed top's
DEF and fails when ``signoff/xcor_top.feeds.toml`` differs from them. ``make
feed-points-case`` shows it failing on a top whose ground has no TopMetal1
straps (``tests/cases/feeds/no_ground.def``).

``make handoff-check`` holds the hand-off views to their levels, as the
Foothill-XCOR integration notes describe under Hand-off views. ``make
handoff-cases`` first passes the undamaged slice abstract, then shows the
check failing on a pin moved by 2 µm, a missing ``VDD`` strap and the fast
Liberty given as the slow one.

Not covered
===========

The bench does not reach a saturated counter (65,535 strobes), a restart
close to a strobe, or a commit on the start edge of an integration. The
specification leaves the order free in the last two. Beams formed while the
clocks realign are compared only in the ``realign`` run's steady span.
Elsewhere the bench cannot tell which edge captured each set.
After a realignment the bench does not check the edge of the first header,
which the ``late`` run's two kept integrations show at L + 42 in its log.
Scan shift is checked by its own simulation, and the ``clk_acc`` period by
assertions in the RTL, which ``make assertions`` runs.
