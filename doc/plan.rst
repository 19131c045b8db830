===========================
Foothill-XCOR specification
===========================

Foothill-XCOR forms eight beams from the eight subarray streams of the
receiver and cross-correlates sixteen beam pairs at ``LAGS`` lags (8 planned,
6 to 8 accepted). It is built in IHP SG13G2 for 175 MHz at the slow corner
(1.08 V, 125 C) as two levels. The correlator slice ``xcor_slice`` is hardened
once and placed four times. The top ``xcor_top`` holds the ingest register,
the beamformer, the register port, the sequencer, the clock generator and the
output framer. The ports, registers and frame format are specified in the
interface specification. This document gives you the design behind them.

Data flow
=========

A sample set is eight subarrays of 8-bit I and Q (128 bits). One set arrives
in every ``clk_smp`` period of 22.856 ns, which is four ``clk_core`` cycles.
The core cycles of a sample period are numbered by the phase count (0 to 3).
The table follows one sample set through the block.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Level
     - Work and size
   * - Ingest
     - top, west
     - ``smp_data`` and ``smp_valid`` are registered on ``clk_smp`` beside
       the west pins (129 flops).
   * - Beamformer
     - top, west
     - Eight complex multipliers, one per beam, each take one 8-bit sample
       and one 6-bit weight per core cycle. Beam m (direction m/2, half m%2)
       sums four products over subarrays 4·(m%2) to 4·(m%2)+3. The 17-bit sum
       is shifted by ``SHIFT`` with rounding and saturated to ±31.
   * - Beam register
     - top, north strip
     - The eight 12-bit beams (96 bits) are registered on ``clk_smp`` five
       times over: one copy drives the east pins and one copy stands beside
       each slice's north pins.
   * - Pair select
     - slice
     - Each slice owns four pairs. The pair map picks beam A and beam B of
       each pair from the broadcast.
   * - Beam history
     - slice
     - For each pair the slice keeps beam B's last ``LAGS`` samples and beam
       A's current one.
   * - Lag multiply-accumulate
     - slice
     - ``LAGS`` complex multiply-accumulators compute a[n]·conj(b[n-k]) for
       lag k. They take the four pairs one per core cycle, so the 4 ×
       ``LAGS`` products of a sample set retire in one sample period. Each
       keeps the 16-bit I and Q gate sums of the four pairs in a four-deep
       ring over the 16 samples of a gate.
   * - Gate buffer
     - slice, ``clk_core``
     - At the end of a gate the 4 × ``LAGS`` gate sums are copied to a
       holding buffer and the gate sums restart. The buffer drains into the
       accumulator banks during the next gate, one sum per bank per sample
       period.
   * - Accumulator banks
     - slice, ``clk_acc``
     - Two banks, each an I macro and a Q macro (1,024 × 32 bits). A
       read-modify-write pipeline adds each gate sum into its 32-bit
       accumulator. Each slice holds 4 pairs × 8 lags × 64 gates.
   * - Readout and framer
     - top, east, ``clk_smp``
     - After an integration the framer reads every accumulator once and
       sends one frame per pair and gate (a header word and ``LAGS`` lag
       words of 64 bits). The banks write zero behind every read.
   * - Register port and sequencer
     - top, west
     - An asynchronous request and acknowledge port writes staging registers
       that a commit activates. The sequencer counts windows, gates, pulses
       and integrations and drives the slices' ``seq_`` inputs.

The block correlates 16 pairs × ``LAGS`` lags per sample set. At ``LAGS`` = 8
that is 128 complex products per sample period, 32 in each slice.

Floorplan
=========

The block sits in the chip's row between the down-converter on the west and
the link block on the east. Signals route on Metal1 to Metal5. The grid uses
Metal5 and TopMetal1, and TopMetal2 belongs to the chip.

Slice
-----

The slice is 960 × 1,893.78 µm, with the core from (4.8, 3.78) to
(955.2, 1,890.00) µm. The core is 499 rows of 3.78 µm, and one row and ten
sites are kept free along the edges for the pins. The width is set by the
power grid (see Power grid below) and the row count by the utilization (see
Derivative outline). The four macros
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``, 685.49 × 385.37 µm) form a column along
the west edge of the core. From north to south the column holds:

#. the bank 0 I macro (R0, pins down) at y = 1,500.09 µm,
#. a logic band of 44 rows (166.32 µm) with bank 0's read-modify-write
   pipeline,
#. the bank 0 Q macro (MX, pins up) at y = 948.40 µm,
#. the bank 1 I macro (R0, pins down) at y = 555.47 µm, two rows (7.56 µm)
   below the bank 0 Q macro,
#. a second band of 44 rows with bank 1's pipeline,
#. the bank 1 Q macro (MX, pins up) at y = 3.78 µm.

Each macro's pins face its band, so the read and write buses stay short.
Macros are placed R0 or MX only and are never rotated by 90 degrees, and each
has a 10 µm keep-out. The pair select, the history, the lag accumulators and
the gate buffer sit in the east column and the bands.

The main sizes follow from the macro and the outline.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - One macro, 685.49 × 385.37 µm
     - 0.2642 mm²
   * - Four macros
     - 1.0567 mm²
   * - Macro column height, 4 × 385.37 µm
     - 1,541.5 µm
   * - Core height, 499 rows of 3.78 µm
     - 1,886.22 µm
   * - Two bands, (1,886.22 − 1,541.48 − 7.56) / 2, rounded down to rows
     - 44 rows, 166.32 µm each
   * - East column width, 955.2 − 4.8 − 685.49 µm
     - 264.9 µm
   * - Core less macros, 950.4 × 1,886.22 µm − 1.0567 mm²
     - 0.736 mm²

The slice is planned at about 18,500 cells, and ``LAGS`` = 8 fits it. The
trial netlist measured 18,256 logic cells at ``LAGS`` = 8 (3,519 registers)
and 14,335 at ``LAGS`` = 6.

Utilization is the placed standard-cell area (scan flops, clock gates and
buffers included, fill and decap excluded) over the core area less the
macros. The target is 52%, and ``make utilization-slice`` holds the routed
slice to it within half a point, about one row's worth of core.

The slice's ``beam_``, ``seq_``, ``cfg_`` and ``smp_phase`` pins are on its
north edge, and its ``rd_`` pins on its south edge. The clock, reset and test
pins are also on the north edge, where the top's tree and scan segments
arrive. All pins are on Metal2 and lie over the east column only (x from 700
to 950 µm), so that no pin wire crosses a macro. The north edge carries about
140 pins and the south edge about 80, far below the 0.48 µm sites along
250 µm.

Top
---

The top is 4,400 × 2,093.78 µm (2.10:1, 9.21 mm²). The four slices stand R0
in a row at x = 320 + 1,000 k µm (k = 0 to 3) and y = 100 µm, so each slice
and one plain 40 µm channel span 1,000 µm, ten strap pitches. The arithmetic:

* width: 320 µm west region + 4 × 960 µm + 3 × 40 µm + 120 µm east region =
  4,400 µm,
* height: 1,893.78 µm of slice + a 100 µm strip north + a 100 µm strip south =
  2,093.78 µm.

The width is fixed by the 1,000 µm slice pitch, so only the height follows
the slice. The layout derives the top's outline, the slices' places, the
grid over them and the IR feed points from the slice's abstract, so only the
slice's row count is set by hand.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents and pins
   * - West, 320 µm
     - Ingest, beamformer, register file and sequencer. ``smp_`` pins on the
       west edge.
   * - North edge
     - ``clk_core`` and the clock generator at the middle, so the tree
       reaches both ends and all four slices with similar delay. The register
       port and the test pins above the west region.
   * - North strip, 100 µm
     - The beam register and the buses into the slices.
   * - South strip, 100 µm
     - The readout buses.
   * - East, 120 µm
     - Framer, ``beam_`` pins on the north half and ``frm_`` pins on the
       south half of the east edge.

The strips are kept for wires by soft placement blockages across the row of
slices, because beamformer and register logic would otherwise fill them
(13,169 gcell edges over capacity at global route, top-place-1). Repair can
still put repeaters and bus buffers in them. The strips are sized by their
horizontal tracks. Metal3 and Metal5 run horizontally at a 0.42 µm pitch, so a
100 µm strip offers about 238 tracks on each layer, 476 in all. The north
strip carries the 96-bit beam bus, four 24-bit pair maps, the 9 ``seq_`` bits,
``smp_phase`` and the reset, test and scan nets, about 220 wires (46%). The
south strip carries four 64-bit ``rd_data`` buses and the 12 request bits,
about 270 wires (57%).

The top is planned at about 21,000 cells of its own, above the 15,000 first
planned, because of the 420 bits of staging and 420 bits of active
configuration, the framer's FIFO and the 32 beamformer multipliers. The trial
netlist measured 20,664 logic cells (2,967 registers). The specification's
limits keep a ceiling of 30,000 cells for the top.

Derivative outline
------------------

The slice's row count is the one whose routed standard cells come nearest
52% of the core less the macros. The slice is 960 µm wide, so that it and one
40 µm channel span ten strap pitches of the top, and the macro column
(1,541.48 µm and the 7.56 µm between the middle pair) is fixed, so the row
count sets only the height of the two logic bands.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - One row of the core, 950.4 × 3.78 µm
     - 3,593 µm², about 0.5 points of utilization
   * - Rows for 52% at 1.2's 382,477 µm², (382,477 / 0.52 + 1,056,669) / 3,593
     - 499 rows
   * - Slice outline, 501 rows high
     - 960 × 1,893.78 µm

The cells that the tree and the repairs add move the area by up to 3% between
outlines, so the row count is chosen on the routed slice. Of 498, 499 and 500
rows (slice-trial-1), 499 rows is the only one within half a point of 52%
after routing (51.9%, against 52.8% for 498 rows), and it has no overflow and
meets timing. Placement reads it about three points lower (48.8%), before the
tree and the repairs.

The outlines of RTL freeze, 960 × 1,999.62 µm for the slice (527 core rows)
and 4,400 × 2,199.62 µm for the top, are the die-area ceilings of the
specification's limits, and the outlines above stay below them. Every pin has
the edge and order that it has on those outlines. The slice's south pins keep
their places, and its north pins their x positions on the north edge. The
top's north pins keep their x positions too. Its west and east pins are spread
over the shorter edges in proportion, on the Metal3 tracks, at least 0.84 µm
apart: the ``smp_`` pins from y = 1,016.82 to 2,044.98 µm, and the ``frm_``
and ``beam_`` pins from 35.70 to 1,275.54 µm, the beam stream above the middle
of the slice row.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only fixes. A group holds
two inverters, two NAND2, two NOR2, an AND-OR-invert, an XOR2, a 2:1 mux, a
buffer of drive 2 and a reset flop, all of the kit's smallest drive, with
three tie cells for its 22 inputs at a fanout of at most 8. Its outputs are
left open. The groups are placed after global placement, in proportion to
each region's free row area and at least one to a region, so a fix anywhere
finds a group within a few hundred micrometres.

Spares count in the slice's utilization, so their number follows from the
room that the slice leaves. With its reset tree (516 buffers, 8,700 µm²) and
no spares the routed slice reads about 51.1%. The sizes below set the count.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - One group with its tie cells
     - 165.1 µm², 0.022 points of the slice's 0.736 mm²
   * - Headroom from 51.1% to the band's upper edge, 52.5%
     - about 10,300 µm², 61 groups
   * - Groups to reach the band's lower edge, 51.5%
     - 18
   * - Slice groups chosen
     - 20 (3,302 µm²): 4 in ``band_0``, 3 in ``band_1``, 13 in the east
       column
   * - Top groups chosen
     - 40 (6,604 µm²): 27 west, 9 east, one beside each of the four
       north-strip pockets

Twenty groups keep the slice nearest the middle of the band that the
repairs' spread allows. The repairs move the routed area by up to
3,000 µm² between placements of the same netlist (a trial with 24 groups
read 52.0%, 0.4 points above 20 groups for 0.09 points of spares), so the
count is judged on the routed slice, as the row count is. The 499-row
slice reads 51.6% with them (slice-route-15).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Clock
     - Source
     - Period
     - Structure
   * - ``clk_core``
     - north pin
     - 5.714 ns
     - A clock mux (``sg13g2_mux2_2``) selects ``scan_clk`` in test mode and
       feeds one root.
   * - ``clk_smp``
     - top clock gate
     - 22.856 ns
     - ``sg13g2_slgcp_1`` on the root, enabled while the phase count is 3
       (``-edges {1 2 9}``).
   * - ``clk_acc``
     - clock gate in each slice
     - 11.428 ns
     - ``sg13g2_slgcp_1`` on the slice's ``clk_core``. Its enable is bit 0 of
       the slice's registered copy of the phase, high in phases 1 and 3
       (``-edges {1 2 5}``).
   * - ``scan_clk``
     - north pin
     - 40 ns
     - Shift mode only. Every clock gate's test enable is tied to
       ``test_mode``, so the gates pass every edge.

The phase count lives in the top's clock generator on the root clock. It
steps by one in every core cycle except while alignment holds it, and reset
release starts it at 0. ``clk_smp`` rises on the core edge where the count
goes from 3 to 0. ``clk_acc`` rises where it goes from 1 to 2 and from 3 to 0,
so ``clk_acc`` and ``clk_smp`` rise together on every sample edge. The
``clk_smp`` enable is a flop that is set while the phase count is 3, ORed in
one gate with the inverted synchronized reset, so ``clk_smp`` also runs in
reset (see Resets). The ``clk_acc`` enable is bit 0
of the slice's phase input register, with no logic between the flop and the
gate.

The dividers are clock gates rather than toggle flops. The divided clocks
therefore leave the same tree as ``clk_core`` with one cell of delay, and the
tree builder balances them as gated branches. The divider's delay stays out
of the skew between related clocks.

No false path or clock group is set among ``clk_core``, ``clk_acc`` and
``clk_smp``. They come from one root and one phase count, so every crossing is
synchronous and is timed at its closest edges. A false path would hide the
crossings that the requirements, Floorplan and known risks, name as the main
hold risk. One multicycle is set between them: each unit's reset synchronizer
releases the unit on a core edge at least four core cycles ahead of the next
``clk_smp`` edge, so the release has four core cycles to every ``clk_smp``
flop (setup multicycle 4 on the launching clock, removal at the launching
edge). The assertions ``smp_after_release`` and ``units_leave_reset_together``
state this, and ``make assertions`` runs them with the testbench. Within
``clk_core``, the register unit's release has two core cycles into the
register file's ``clk_core`` flops (removal at the launching edge): no write,
address or data reaches the register file in the first three core cycles
after release, and no read data is taken in the first six, so its staged set
holds and its read pipeline refills before it is read whichever of two edges
releases a flop. The assertions ``register_file_quiet`` and
``register_read_late`` state this. The other multicycle is on the
``smp_sync`` port (see below), and a testbench assertion covers it.

After routing, each level takes a timing ECO that times one corner and one
mode per session on the corner parasitics that sign-off extracts. At the top
it balances the four slices' clock pins to within 0.1 ns, because
``clk_acc``'s skew across the slices adds the spread of those pins to the
skew inside a slice (0.42 ns).

At the top the root does not feed one tree for the whole die. Each clock has
a trunk of ``sg13g2_buf_16`` repeaters that runs from the clock generator
west and east along the north strip, with a repeater about every 700 µm and
one beside the root on each side. Taps hang off it: one for each slice's
clock pin, one for the west and one for the east region, and one for each
part of the north strip beside a slice. A tap branches off at the repeater
nearest to where its way leaves the strip, and a branch longer than 700 µm
(down the west and east regions) has repeaters of its own. ``clk_smp`` has a
trunk of its own behind its gate. The tree builder makes only the local trees
below the taps and behind the gates.

A register clock gate has a copy, with the same enable, for each run of its
registers in each region, and runs are cut where two registers stand more
than 300 µm apart along the 2 mm of the west and east regions (runs of fewer
than four registers join a neighbour). Every gate and copy stands at the
median of its registers. No gate's tree then reaches across a region, which
would set a later floor for the taps. Buffers in front of the taps bring them
to the latency of the latest one, first on estimates after the tree and
again in the ECO on the routed wires, where buffers also come out where a tap
is late. The taps nearest the root take the most of them.

The trunk's goal is 0.55 ns of skew in ``clk_core`` and ``clk_acc`` at the
end of the flow, 0.15 ns inside the limit of 0.7 ns, which leaves room for
one tap pad (about 0.11 ns on the routed wires) and the spread between the
estimates and extraction. ``clk_acc`` is the spread of the four slice pins
plus the slice's own 0.38 ns, so the slice pins' taps must agree within
about 0.15 ns. The tree builder can leave a tap over a narrow part of the
north strip driving more than eight leaf buffers, so the flow splits such a
tap's loads into runs of at most eight behind a buffer each, before the taps
are balanced. The gates' own trees are kept from the taps' tree step, because
that step would size their cells up to ``sg13g2_buf_16``. Release 1.6 reads
0.394 ns (``clk_core``), 0.498 ns (``clk_acc``) and 0.278 ns (``clk_smp``) at
the slow corner (top-route-39).

Register clock gates
--------------------

Registers that share a load enable and load on few edges sit behind a clock
gate of their own (``xcor_clock_gate``, one ``sg13g2_slgcp_1``), one gate per
group and per module copy, so that each gate is placed with its registers. The
gate's enable is the group's load condition, which comes from a flop or a
gate or two of logic on flops. In the top, a gate whose registers have a reset
also opens on the inverted reset, so that its registers are cleared by clock
edges as well as by the reset level. The gate's test enable is ``test_mode``, so every
gate passes every edge in test mode and the scan chains are as they would be
without it. Registers behind a gate load on every edge of the gated clock,
with no feedback multiplexer. A group that loads on nearly every edge, or
that has only a few flops, stays on its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Level and unit
     - Group
     - Flops
     - Enable
   * - Slice, beam history
     - history and its tags
     - 443
     - phase 1 (``load``)
   * - Slice, lag array
     - operands and their tags
     - 112
     - ``issue``
   * - Slice, each lag MAC
     - products; ring of gate sums
     - 48; 128
     - ``operand_valid``; ``product_valid``
   * - Slice, gate buffer
     - held sums; bank requests
     - 1,031; 77
     - ``copy``; ``drain_step``
   * - Slice
     - readout answer
     - 66
     - phase 1
   * - Top, beamformer
     - operands; each beam's multiply-accumulator; requantized beams
     - 32; 102; 96
     - ``phase_step``; ``phase_step``; ``phase_step`` in phase 2
   * - Top, register file
     - staged weights in four groups; pair map; scalars; read path
     - 96 each; 96; 36; 110
     - a write to the group; an access in progress (the synchronized
       request)
   * - Top, register port
     - access registers; read data
     - 25; 16
     - the access cycle; ``read_taken``
   * - Top, clock generator
     - mismatch count
     - 16
     - a phase mismatch

The beamformer's multiply-accumulators load on almost every edge, so their
gates save little clock power. They remove the feedback multiplexers at the
end of the multiplier paths instead. The ``clk_smp`` registers (framer,
sequencer) stay ungated, because they load at a quarter of the core rate and
a second gate level behind the ``clk_smp`` divider would make ``clk_smp``
later than ``clk_core`` at the pulse-sync capture.

The tree builder balances the branches behind the gates against the rest of
each clock. The gate's enable must meet the gate's own clock, which arrives
earlier than the registers' clock by the branch below the gate, and is timed
as a clock-gating check in both modes at both corners.

The slice's copy of the phase
-----------------------------

The slice has one clock port and makes ``clk_acc`` itself. The top drives the
slice's ``smp_phase`` input from a lead flop that holds the value the phase
count will take in the next core cycle. The slice registers ``smp_phase`` on
``clk_core``, so its copy equals the top's count in every cycle, holds
included. A hold at 0 or 2 therefore keeps the slice's gate off exactly when
the top's gates are off.

The copy must not lag. A slice that registered the top's count itself would
see it one cycle late and would have to predict the next value to enable its
gate in time. During a hold the predicting value repeats, the gate stays
enabled, and ``clk_acc`` pulses on consecutive core edges 5.714 ns apart,
which is shorter than the macro's 7.6 ns access.

Period assertions in the clock generator and in the slice check that
``clk_acc`` edges are at least two core cycles apart and ``clk_smp`` edges at
least four.

Pulse sync capture and alignment
================================

The down-converter launches ``smp_sync`` from a ``clk_core`` flop one core
cycle after its own sample edge E0. The strobe therefore changes between 6.0
and 10.3 ns after E0. Core edges after E0 are called E1, E2 and so on, 5.714 ns
apart. The neighbors' sample edges are E0, E4, E8 and so on.

One timed ``clk_core`` flop beside the west pin samples ``smp_sync`` on every
core edge. The constraints give it a two-cycle setup multicycle from the port
and leave the hold check at the first edge, so the window is checked on both
sides. A rising strobe is first seen at E2, always. A second flop forms the
edge detect. Capturing at a fixed edge removes the flip between 3 and 4 core
cycles that a two-flop synchronizer would allow.

The clocks are aligned when ``clk_smp`` rises on E4, E8 and so on. Then the
phase count is 2 in the cycle from E2 to E3. At each detected rise the clock
generator compares its count with that value. If it differs, the count is held
at 0 or 2 for the extra cycles that put the next ``clk_smp`` edge after E3 on
E8. If it matches, the next edge is E4. The first rise after reset aligns the
same way and sets the block aligned instead of counting a mismatch. The count
is never held at 1 or 3, because a gate enabled in a held cycle would pass
every core edge.

.. list-table:: Alignment cases, by the phase count c in the cycle from E2 to E3
   :header-rows: 1
   :widths: 10 40 50

   * - c
     - Action
     - Sequence from E2 (one value per core cycle)
   * - 2
     - none, aligned
     - 2 3 | 0 1 2 3 | 0 (``clk_smp`` at E4 and E8)
   * - 3
     - hold 0 for one extra cycle
     - 3 | 0 0 1 2 3 | 0 (``clk_smp`` at E3, then E8)
   * - 0
     - hold 2 for two extra cycles
     - 0 1 2 2 2 3 | 0 (``clk_smp`` at E8)
   * - 1
     - hold 2 for three extra cycles
     - 1 2 2 2 2 3 | 0 (``clk_smp`` at E8)

Every case ends with the count at 3 in the cycle before E8, within seven core
cycles of the capture. No ``clk_smp`` or ``clk_acc`` period is shorter than
nominal. The extra periods are at most three core cycles longer. The rise is
detected in the cycle after E2, from the capture flop and the second flop.
The clock generator keeps a lead count one core cycle ahead of the phase
count (the same count that drives the slices' ``smp_phase``), and holds the
lead count from that cycle on, so the phase count holds from E3.

While the count is held, logic that acts once per sample period must not act
twice. Every such action is qualified by a phase value that is never held (1
or 3), or by a step of the count. The beamformer and the lag accumulators are
frozen during a hold. The first rise after reset is spent on alignment and is
not integrated, and ``beam_valid`` stays low until that alignment ends. A later
rise that finds a mismatch increments ``MISMATCH_COUNT``, realigns the same way
and is not integrated. The testbench shows both divided clocks in the same
phase after reset and after every strobe, from all four start phases.

Resets
======

``rst_n`` asserts asynchronously everywhere. It is released through a two-flop
synchronizer on ``clk_core``. The synchronized reset drives only a second
stage beside each unit of the top and each slice, which keeps every reset tree
local, and every flop leaves reset at the same edge. A single tree across the
die misses recovery by up to 2 ns. In test mode the synchronizer is bypassed.
There is one reset for all three clock domains, so no domain is reset alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Domain or unit
     - State in reset and at release
   * - Clock generator
     - Phase count 0, not aligned. ``clk_smp`` runs at the core rate while
       the synchronized reset is low, which is while ``rst_n`` is low and for
       two core edges after it rises, so the ``clk_smp`` flops that have a
       reset are cleared by clock edges as well as by the reset level. It
       stops two core edges before release, and ``clk_acc`` does not run in
       reset. The reset releases at the fourth core edge after ``rst_n``
       rises, through the synchronizer and the second stage beside each
       unit. The first ``clk_acc`` edge comes two core edges after
       that release and the first ``clk_smp`` edge four, so eight core edges
       after ``rst_n`` rises.
   * - ``clk_core`` logic
     - Registers and staging at their reset values, no commit pending,
       counters and block sequence number 0, sequencer idle.
   * - ``clk_smp`` logic
     - Beam register zero with ``beam_valid`` low, framer idle with
       ``frm_valid`` low, phase outputs low.
   * - ``clk_acc`` logic
     - Read-modify-write pipeline empty, macro write enables low.
   * - Register port
     - ``reg_ack`` low. A request held through reset is ignored until
       ``reg_req`` has been seen low.
   * - Memories
     - Not reset. The first pulse of an integration writes every
       accumulator, so no clear pass is needed.

No port accepts a transfer while the logic behind it is in reset. ``beam_valid``,
``frm_valid`` and ``reg_ack`` stay low.

Each reset net is laid out as a buffer tree of its own, built after global
placement and before the clock tree. Its root is the slice's ``rst_n`` pin,
or at the top the output of a synchronizer stage or the ``rst_n`` port. The
reset pins are clustered by place into leaves of at most eight, because the
kit's fanout limit of 8 holds on every net, and the leaves are joined eight at
a time. The leaves and their first joins stay within one band, one part of the
slice's east column or one top region. The slice's 3,520 reset pins take four
levels (446, 60, 8 and 1 buffers) behind one buffer at the pin, and a branch
longer than 1,500 um gets repeaters. The tree's nets are kept from timing
repair, which may size the tree's buffers but never adds or removes one.

The slice's reset has 2.286 ns at its pin (the top takes 60% of the period).
After uncertainty, recovery time, early clock arrival and OCV about 1.5 ns is
left for the tree. Global route reads the slice up to 0.2 ns better than
extraction, so the tree must show at least 0.25 ns of recovery slack at global
route, at the chosen row count and one row either side. Removal is checked at
the fast corner like any hold.

The restart command (``CONTROL`` bit 1) is the only partial reset. It returns
the sequencer to idle, sets the block sequence number to 0 and clears the
pulse count. A window that is running stops at once. The slice starts a fresh
sum at the first sample of every gate, so a gate cut short leaves nothing
behind. A readout in progress finishes the frame
it has started and sends no more. Registers, counters and clocks are left as
they are.

Pipeline schedule
=================

The schedule is given in sample periods, numbered by the ``clk_smp`` edge k
that starts them, and in core phases 0 to 3 within a period.

Beamformer
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Period, phase
     - Action
   * - edge k
     - The ingest register captures sample set n.
   * - k, end of phase p
     - The operand registers load subarray p of each half, and each beam's
       weight register loads w[m][p]. Each loads once per phase, on a step
       of the count.
   * - one and two core cycles later
     - The four real products are registered, and then added into the beam's
       17-bit sum. The product of subarray 0 restarts the sum.
   * - k+1, phase 2
     - The sum is complete. It is rounded, shifted and saturated, and the
       result is registered at the end of phase 2.
   * - edge k+2
     - A delay register takes the beams.
   * - edge k+3
     - The beam register launches set n's beams to the east pins and the
       slices.

The latency is three sample periods from the capturing edge at the west pins
to the launching edge at the east pins, with the same count after every reset
and pulse sync. Across the pins it is at most 4 × 22.856 + (22.856 − 9.1) =
105.2 ns within the port budgets, below the 114 ns of the requirements,
Targets. The shift is applied one sample period after the active set changes,
because set n's sum is requantized in period k+1, so every beam is formed
with one set of weights and shift.

Slice lag multiply-accumulate
-----------------------------

The top launches ``beam_data``, ``seq_`` and ``cfg_`` on the sample edge that
starts period j, and they hold for the whole period. The ``seq_`` signals
describe the beams launched with them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Period, phase
     - Action
   * - j, end of phase 0
     - The slice's input registers capture the beams, ``seq_``, ``cfg_`` and
       ``rd_``.
   * - j, end of phase 1
     - The pair crossbar loads beam A of each pair and shifts beam B into
       the history.
   * - one pair per core cycle
     - Pair p issues in the cycle with phase (p + 2) mod 4: pairs 0 and 1 in
       phases 2 and 3 of period j, pairs 2 and 3 in phases 0 and 1 of period
       j+1. The operands are registered at the end of the issuing cycle.
   * - next cycle
     - Each lag registers the four real 6 × 6 products.
   * - next cycle
     - The products are summed into the complex product and added to the
       gate sum that leaves the lag's four-deep ring, and the result enters
       the ring. The first sample of a gate loads instead of adding.
   * - j+2, phase 0
     - After pair 3 of a gate's last sample is added, the 4 × ``LAGS`` gate
       sums are copied to the gate buffer.

Every sample brings the pairs in the order 0 to 3, so the sum that leaves a
ring always belongs to the pair being added, and the ring needs no pair
index. Each issue is qualified by a step of the count, so an alignment hold
adds nothing twice. A gate's first sample is any sample with ``seq_sample``
high whose previous sample was outside a gate or ended one.

Gate buffer drain
-----------------

A gate lasts 16 sample periods, which is 32 ``clk_acc`` cycles. Each bank
receives 4 pairs × 4 lags = 16 gate sums per gate (8 in bank 1 at ``LAGS`` = 6).
Each bank has two read slots per sample period on port A: the ``clk_acc``
edge that ends phase 1 belongs to the readout, and the edge that ends phase 3
to the drain. The drain issues one gate sum per bank in each sample period,
so a gate drains during the 16 periods of the next gate, and each bank is
busy half of its ``clk_acc`` cycles. Each update runs a read-modify-write
pipeline on ``clk_acc``:

#. read the accumulator on port A at edge a,
#. register the read data at edge a+1,
#. add the sign-extended gate sum in a 32-bit adder,
#. write the result on port B at edge a+2.

The first pulse of an integration writes the gate sum without adding. The two
ports never access one address in the same cycle, because each address is
read once and written two edges later while a different address is read.
Every ``clk_core`` signal into the macros changes only at the core edges that
end phases 0 and 2, where ``clk_acc`` never rises. The gate buffer launches on
``clk_core`` into the ``clk_acc`` adders, a one-core-cycle path at the closest
edges.

A gate's drain ends about 19 sample periods after the top launches the beams
of its last sample. The last gate of a window therefore drains inside the
32-period wait that the sequencer keeps before the readout.

Readout
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Time
     - Action
   * - edge k
     - The framer launches ``rd_valid``, ``rd_pair``, ``rd_lag`` and
       ``rd_gate`` to one slice. A header word takes a slot in the pipeline
       without a read.
   * - k, end of phase 0
     - The slice registers the request.
   * - k, end of phase 1
     - Port A of the bank reads the I and Q words in the readout slot.
   * - edge k+1
     - The read data is registered on ``clk_acc``.
   * - k+1, end of phase 1
     - ``rd_data`` is loaded. It holds until the end of phase 1 of period
       k+2, two core cycles on either side of the next sample edge.
   * - k+1, end of phase 1
     - Port B writes zero to the address while port A reads the next
       request's address.
   * - edge k+2
     - The top captures ``rd_data`` and selects the answering slice's word.

The framer issues reads against credits for a four-word FIFO. Words in
flight count against the FIFO, so it sends one word per sample period while
``frm_ready`` is high and stops reading when the FIFO fills. A read of a lag at
or above ``LAGS`` returns the memory's word there, which no integration writes,
and clears it like any read.

Memory map
==========

Pair P (0 to 15) lives in slice P/4 as local pair P%4. Within a slice, bank b
holds the lags whose bit 2 is b. The word address in a bank is
{pair[1:0], lag[1:0], gate[5:0]}, 4 × 4 × 64 = 1,024 words, so every word of
every macro is used at ``LAGS`` = 8. The I macro of a bank holds the real part
and the Q macro the imaginary part at the same address. One integration gives
4 slices × 2 banks × 1,024 = 8,192 accumulator words of each part.

Arithmetic
==========

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Width
     - Range and margin
   * - Sample, weight
     - 8, 6 bits
     - Two's complement I and Q.
   * - Beam sum (four products)
     - 17 bits
     - The bound 4 × 2 × 128 × 32 = 32,768 needs 17 bits. The exact
       extreme is ±32,640.
   * - Beam
     - 6 bits
     - Rounded half up, saturated symmetrically to ±31. −32 is never
       produced.
   * - Lag product part
     - 12 bits
     - At most 2 × 31² = 1,922.
   * - Gate sum
     - 16 bits
     - At most 16 × 1,922 = 30,752, a margin of 2,015 below 32,767.
   * - Accumulator
     - 32 bits
     - At most 65,535 × 30,752 = 2,015,332,320, a margin of 132,151,327
       below 2³¹ − 1. Integrations are capped at 65,535 pulses.

The symmetric saturation matters. With −32 allowed, a full-scale echo on an
auto pair gives 2 × 32² = 2,048 per sample and 32,768 per gate, which wraps a
16-bit gate sum.

SRAM read budget
----------------

The macro's read data arrives about 7.6 ns after the ``clk_acc`` edge at the
slow corner. The budget for the wire to the read register is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - ``clk_acc`` period
     - 11.428
   * - Read access, 7.6 ns with 5% OCV
     - −7.98
   * - Setup uncertainty (3% of 11.428 ns)
     - −0.34
   * - Skew allowed at the crossing flops
     - −0.70
   * - Register setup time, about
     - −0.20
   * - Left for the wire
     - about 2.2

The read register therefore sits in the band right beside the macro's pins.
Address hold at the macro is near 0.8 ns at the slow corner, so hold repair
must reach the macro pins.

When requests meet
==================

The outcome at the ports of every such case is given in the interface
specification, Where requests meet. This section gives the reasons.

A pulse sync inside an active window is not integrated, because the running
window owns the gate counters. It is counted in ``OVERLAP_COUNT``. The
sequencer sees a window as active until it has passed the window's last
sample, which is four sample periods after that sample leaves the
down-converter, because the sequencer's outputs travel with the beams. A
pulse sync during the drain wait or the readout is not integrated, because
the banks are busy. It is counted in ``DROP_COUNT``. A pulse sync during an
alignment is checked like any other, because the held count already leads to
the aligned edge.

A pulse sync that finds a mismatch realigns the clocks. Samples captured
before it may have been taken at the wrong edge, so an integration that is
still collecting windows is abandoned, and the sequencer waits for the next
aligned pulse with the same block sequence number. A window that is running
stops at once. A gate that was already copied drains into the accumulators,
and the first window of the restarted integration overwrites those words. Once the last window has ended, the integration is kept: a mismatch in
the drain wait or the readout changes nothing but the clocks, because a hold
only lengthens periods. A pulse sync in the same sample period as a restart
or a mismatch is neither integrated nor counted, because the sequencer takes
the restart or the mismatch in its place.

A register write during an integration changes only the staging registers. A
commit copies them into the active set at the next integration start, and any
staging write cancels a pending commit. A commit therefore always activates
exactly the set that was written before it, and one integration never mixes
two sets. The active set is held in ``clk_smp`` flops and is copied at the
sample edge that starts the integration, which is the edge that captures
sample 0. The weights apply from sample 0, and the shift one sample period
later, when sample 0 reaches the requantizer. The first window uses the new
``GATE_START``. The gate start has a floor of ``LAGS`` samples, so the first
gate's history holds only beams formed with the new set.

``frm_ready`` low stalls the framer. Reads stop when the FIFO is full, and
nothing is lost. The readout lasts longer, and pulses that arrive meanwhile
are dropped and counted. The beam stream has no back-pressure and is not
affected.

A restart during a readout lets the framer finish the frame whose header has
reached ``frm_data``, through ``frm_end``, so the receiver never sees a cut
frame. Words already read for later frames are discarded. The framer counts
as busy until that frame has ended, so pulses meanwhile are dropped and
counted in ``DROP_COUNT``, and a new integration cannot start before then.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Interface
     - Clock
     - Budget
   * - ``smp_sync``
     - ``clk_smp``
     - Input delay 6.0 ns min and 10.3 ns max, captured on ``clk_core`` at
       the second core edge (setup multicycle 2, hold at the first edge).
   * - ``smp_data``, ``smp_valid``
     - ``clk_smp``
     - Input delay 0 ns min, 10.3 ns max.
   * - ``beam_*``
     - ``clk_smp``
     - Output delay 0 ns min, 9.1 ns max.
   * - ``frm_*``
     - ``clk_smp``
     - Input and output delay 0 ns min, 11.4 ns max.
   * - ``reg_*``
     - none
     - 20 ns maximum delay to or from the first flop. Hold is not checked.
   * - Uncertainty
     - all
     - Setup 3% of the capturing period (0.17, 0.34 and 0.69 ns, 1.2 ns for
       ``scan_clk``). Hold 0.05 ns.

Port budgets are counted from the mean clock arrival at the registers behind
the ports, not from the clock pin. The block's own tree latency to those
registers stands for the latency of the neighbors' registers, because all of
them hang on the chip clock. Setup is met at the slow corner with 5% OCV, and
hold at the slow and fast corners in both modes. Insertion delay is at most
5.1 ns in every functional clock. Skew is at most 0.7 ns within each clock and
between related clocks at the flops that cross. Sign-off reports the worst
setup and hold slack for each pair of clocks.

The ``smp_sync`` window
-----------------------

The capture flop must see the strobe at E2 and never at E1 or E3. The hold
check at E1 and the setup check at E2 give these margins before the flop's own
hold and setup times:

* hold: 6.0 − 5.714 − 0.05 = 0.236 ns,
* setup: 11.428 − 10.3 − 0.17 = 0.958 ns.

The window therefore tolerates a difference in clock latency between the
neighbors' launching flop and the capture flop. The neighbors' clock may
arrive up to 0.236 ns earlier than the block's, less the flop's hold time, or
up to 0.958 ns later, less its setup time. The Foothill-XCOR integration
notes, The smp_sync window, carry these figures for the chip team.

The constraints widen the window for the neighbor's clock by 0.2 ns at each
end, so sign-off's setup and hold checks hold the capture to a neighbor clock
0.2 ns late or early at every corner, and flat timing prints both ends with a
verdict. The pin drives the flop through one cell, which the layout chooses so
that the shorter end of the window at the slow corner is the longest. Where
the tree leaves the capture flop so early that even the fastest cell misses
setup while hold keeps more than the shortfall, the layout also puts one
cell on the flop's clock pin, chosen the same way, and the flop stays within
the skew of ``clk_core``. Each of those cells moves the window by about 0.1 ns,
so the layout then sizes the tree's leaf buffer that clocks the capture flop
and the synchronizers beside it, which moves the window in steps of 0.01 to
0.06 ns, and keeps the size that lengthens the shorter end. The integration notes give the figures that the
layout reaches at each corner.

Counting from the mean arrival also protects the capture edge. With a budget
counted from the clock pin, the tree's latency would show up as a hold
violation of several nanoseconds at E1. Hold repair would then add that much
delay and push the strobe past E2, so the capture would move by one core cycle
and every alignment with it.

Other margins
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Derivation
   * - ``smp_data`` into the ingest register
     - 22.856 − 10.3 − 0.69 = 11.87 ns inside the block
   * - Beam register to the east pins
     - 22.856 − 9.1 − 0.69 = 13.07 ns
   * - ``frm_`` inputs and outputs
     - 22.856 − 11.4 − 0.69 = 10.77 ns
   * - Beam broadcast, beamformer to each slice's beam register copy
     - 22.856 − 0.69 = 22.17 ns, wire across up to 4 mm
   * - Beam register copy into its slice (one core cycle)
     - 5.714 × 60% = 3.43 ns of the slice's port budget, a few µm of wire
   * - Register port sampling (four core cycles against 20 ns)
     - 22.856 − 20 = 2.86 ns
   * - ``reg_rdata`` ahead of ``reg_ack`` (four core cycles)
     - 22.856 − 20 = 2.86 ns

The beam register is copied once for each slice, because the wire to the
slices spans 3.7 mm and the slice captures one core cycle after the sample
edge. A single register driving the east pins and all four slices misses that
capture by 0.99 ns (top-signoff-1). The layout places each copy just outside
its slice's north edge beside the pins it drives, so the long wires run
between ``clk_smp`` registers. The north strip is a soft
blockage, in which the detailed placer puts only buffers, so the floorplan
leaves a pocket 50 µm deep over each slice's beam pins for its copy
(top-route-10). The east copy stands beside the east pins.

Every path between the top and a slice is a single-cycle path between
``clk_core`` and ``clk_smp`` at the closest edges. The slice registers every
input and drives every output from a ``clk_core`` flop, so its timing model is
exact at the top. Sign-off of the top does not see latency or skew inside the
slices, so a flat-timing script measures them across the hierarchy.

Readout time
============

One integration gives 16 pairs × 64 gates = 1,024 frames of ``LAGS`` + 1
words, sent at one word per sample period at most, so the readout takes at
least 16 × 64 × (``LAGS`` + 1) sample periods. Around it the block spends 43
sample periods of its own, counted from the sample edge L on which the
down-converter launches the last sample of the integration's last window:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sample edge
     - Event
   * - L + 5
     - The sequencer has passed the window's last sample (one period to
       capture it, three through the beam pipeline, one to register the end)
       and starts the 32-period drain wait.
   * - L + 37
     - The drain wait ends and the framer starts reading.
   * - L + 42
     - The first header word is on ``frm_data``, after five periods of read
       pipeline and FIFO.
   * - L + 42 + 16 × 64 × (``LAGS`` + 1) − 1
     - The last word is on ``frm_data``. It transfers at the next edge with
       ``frm_ready`` high.
   * - L + 43 + 16 × 64 × (``LAGS`` + 1)
     - The sequencer is idle, and the block sequence number has
       incremented. A pulse sync whose sample edge E0 is this edge or later
       starts the next integration.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``LAGS``
     - Readout alone, periods and time
     - From L to the next pulse sync
   * - 8
     - 9,216 periods, 210.6 µs
     - 9,259 periods, 211.6 µs
   * - 6
     - 7,168 periods, 163.8 µs
     - 7,211 periods, 164.8 µs

The readout runs in the radar's receive-off time after the last window of an
integration. If the receive-off time is shorter, or if ``frm_ready`` stalls the
framer, the pulses that arrive before the sequencer is idle again are dropped
and counted in ``DROP_COUNT``. You must give the block at least the times in
the last column between the last sample of an integration and the next pulse
sync.

Power grid
==========

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. In this kit Metal1 and Metal5 both run horizontally, so a grid that
ended at Metal5 would touch a rail only where a strap lay on it. The rails
therefore reach the grid through TopMetal1.

In the slice, the vertical TopMetal1 straps connect to the Metal1 rails by via
stacks. They are 4 µm wide on a 100 µm pitch, with VSS from 21 to 25 µm and
VDD from 71 to 75 µm past each multiple of the pitch, counted from the slice's
west edge. Horizontal Metal5 straps, 3 µm wide on a 24 µm pitch, cross the
macros' vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
connect to the TopMetal1 straps. The slice's supply pins are its TopMetal1
straps.

At the top, the TopMetal1 straps run across the whole die on the same pitch
and offset as the slice's, so they lie on the slices' pins, and they are drawn
on across the slices from the south edge of the die to the north edge. The
slices must therefore stand a whole number of strap pitches apart. The pitch
follows from the slice step:

* slice step = slice width + channel = 960 + 40 = 1,000 µm,
* the pitch must divide the step, and 1,000 µm / 10 = 100 µm,
* ten VDD and ten VSS straps cross each slice, and the routed slice reads a
  static drop of 1.68 mV (0.14%) on that grid (slice-route-1), well inside
  its share of 18 mV.

With the slices at x = 320 + 1,000 k µm, the top's straps
lie at 41 to 45 µm (VSS) and 91 to 95 µm (VDD) past each multiple of 100 µm
from the die's west edge. The top adds Metal5 straps 1.6 µm wide on a pitch of
26 rows (98.28 µm), each midway between two rails so that no via stack cuts
it (top-floorplan-1). The top's supply pins are its TopMetal1 straps, where the
chip's TopMetal2 grid lands.

Static IR drop is 3% per rail (36 mV). The slice's and the top's drops add,
so each level gets 1.5% (18 mV). The top's feed points are its crossings with
the chip's TopMetal2 grid. The Foothill-XCOR integration notes, Power, state
the pitch assumed for that grid.

Test
====

Every flop has a mux-D scan input. The slice has two chains
(``scan_in[1:0]``, ``scan_out[1:0]``) and the top has eight
(``scan_in[7:0]``, ``scan_out[7:0]``). Top chain c starts with top segments and
ends through chain c%2 of slice c/2. A lockup latch sits where a chain leaves
one clock branch for another, as between a top segment and a slice. No chain
ends on a synchronizer's first stage.

In shift mode ``test_mode`` and ``scan_en`` are high. The clock mux selects
``scan_clk`` (25 MHz), every clock gate's test enable is on, and the reset
synchronizer is bypassed, so ``rst_n`` must be held high while shifting. The
scan ports are declared in the RTL, and ``scan_out`` is tied low there. The
layout flow swaps the flops for scan flops and stitches the chains by
location. In the slice both chains hold 1,672 flops, and chain 0 passes from
the ``clk_core`` flops to the 218 ``clk_acc`` flops through a lockup latch
(slice-scan-1).

Status
======

RTL freeze is declared. Later RTL changes need a reason from a report, a
review or a failing test. The Foothill-XCOR release history gives each
release with its sign-off figures. Figures that name a run were measured in it, and the others
are derivations from the kit's data and the specification's limits, or the
plan's estimates. Figures that rest on the slice's abstract and timing views
at the top are estimates.
