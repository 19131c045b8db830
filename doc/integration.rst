===============================
Foothill-XCOR integration notes
===============================

Foothill-XCOR (``xcor_top``) is a hard block of 4,400 × 2,199.62 µm for the
chip's row between the down-converter on the west and the link block on the
east. It contains four correlator slices (``xcor_slice``, 960 × 1,999.62 µm)
in a row, with the beamformer, register port, sequencer, clock generator and
output framer around them. It runs from one chip clock, ``clk_core`` at
175 MHz, and makes its divided clocks itself. Both outlines are those of RTL
freeze. What the ports and registers do is
specified in the Foothill-XCOR interface specification, and the design behind
them in the Foothill-XCOR specification.

What the block needs from the chip
==================================

* A place in the row with the west edge facing the down-converter and the
  east edge facing the recorder and the link block. The block is not meant
  to be rotated or mirrored.
* ``clk_core`` at the middle of the north edge. The block's clock tree is
  built from there to reach both ends of the row with similar delay.
* TopMetal2 over the whole block. The block routes signals on Metal2 to
  Metal5 and uses Metal5 and TopMetal1 for its grid. It leaves TopMetal2 to
  the chip.
* A TopMetal2 supply grid that crosses the block's TopMetal1 straps, with
  no more than 1.5% static drop down to those straps (see Power).
* Neighbors whose clock latency matches the block's within the ``smp_sync``
  window (see The smp_sync window), and whose port timing keeps to the
  budgets in the interface specification, Ports of xcor_top.

Pins
====

Every signal pin sits on the edge that faces the block it connects to. The
pin script fixes the side and the grouping. Within a region the placer picks
each pin's position, so take exact positions from the abstract or the DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Edge and span
     - Ports
     - Order
   * - West, full height less 10 µm at each corner
     - ``smp_data[127:0]``, ``smp_valid``, ``smp_sync``
     - ``smp_data`` as one group in bit order. In top-place-4 it spans
       y = 1,392 to 1,499 µm with bit 127 southmost.
   * - East, north half (above y = 1,101.7 µm, the middle of the slice row)
     - ``beam_data[95:0]``, ``beam_valid``, ``beam_phase``
     - ``beam_data`` as one group in bit order, bit 95 southmost
       (y = 2,055 to 2,135 µm in top-place-4).
   * - East, south half
     - ``frm_data[63:0]``, ``frm_valid``, ``frm_start``, ``frm_end``,
       ``frm_ready``, ``frm_phase``
     - ``frm_data`` as one group in bit order, bit 63 southmost
       (y = 372 to 425 µm in top-place-4).
   * - North, within 5 µm of the middle (x = 2,200 µm)
     - ``clk_core``
     -
   * - North, above the west region (x = 10 to 310 µm)
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``,
       ``reg_ack``, ``reg_rdata[15:0]``, ``rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Free within the span.

Pins on the north edge are on Metal2, and pins on the west and east edges on
Metal3.

Power
=====

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, which run
the full height of the die. They are 4 µm wide on a 100 µm pitch, with VSS
from 41 to 45 µm and VDD from 91 to 95 µm past each multiple of 100 µm from
the die's west edge, 44 straps of each net. The slices' own TopMetal1 straps
lie under them, because the slices stand 1,000 µm apart, ten strap pitches.
The Foothill-XCOR specification, Power grid, derives the pitch.

Static IR drop is limited to 3% of the supply per rail, and the levels share
it: 1.5% in the slice and 1.5% at the top. The chip's own drop to the
TopMetal1 straps comes on top of that. The routed slice measured 1.38 mV
(0.115%) (slice-signoff-6) and the routed top 1.69 mV (0.141%)
(top-signoff-4).

The pitch of the chip's TopMetal2 grid is not yet fixed, and the top's
analysis assumes none. Until it is fixed, the top's IR-drop check feeds each
net along the whole length of its TopMetal1 straps, which is the best case.
Once the chip fixes the pitch, the crossings of its TopMetal2 straps with the
block's TopMetal1 straps become the feed points of the top's sign-off, and
the check must be run again.

Clocks
======

``clk_core`` is the only functional clock at the pin. ``clk_smp`` (divide by
four) is made by a clock gate in the top, and ``clk_acc`` (divide by two) by a
clock gate in each slice, all from the same root, so the block needs no
second clock from the chip. In test mode a clock mux selects ``scan_clk``
(25 MHz) and every clock gate passes every edge.

The specification's limits allow at most 5.1 ns of insertion delay to every
flop and macro and 0.7 ns of skew.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path, slow corner
     - Insertion delay
     - Skew
     - Run
   * - Slice ``clk_core`` pin to its ``clk_core`` flops
     - 1.36 to 1.46 ns
     - 0.095 ns
     - slice-route-10
   * - Slice ``clk_core`` pin to its ``clk_acc`` flops and macros
     - 1.04 to 1.46 ns
     - 0.417 ns
     - slice-route-10
   * - Top ``clk_core`` pin to every ``clk_core`` flop and macro, slices included
     - 2.65 to 3.30 ns
     - 0.650 ns
     - top-route-19, flat timing
   * - Top ``clk_core`` pin to every ``clk_acc`` flop and macro
     - 2.79 to 3.30 ns
     - 0.514 ns
     - top-route-19, flat timing
   * - Top ``clk_core`` pin to every ``clk_smp`` flop
     - 2.66 to 3.89 ns
     - 1.228 ns (over the limit, open)
     - top-route-19, flat timing

The design review estimated about 4 ns for the total. The skew within
``clk_smp`` exceeds the specification's 0.7 ns (open): the slice copies of
the beam register, in the pockets of the north strip, are the latest. Every
path across the hierarchy meets setup and hold at both corners in functional
mode with these arrivals, and the slices' four clock pins are balanced to
within 0.1 ns of each other, which keeps ``clk_acc`` inside the limit.

Port budgets are counted from the mean clock arrival at the registers behind
the ports, not from the clock pin. The block's insertion delay therefore
stands for the latency of the neighbors' registers, and the chip's clock
tree must deliver ``clk_core`` to the neighbors' port registers with about
the same latency as the block's own tree. The tightest tolerance is that of
``smp_sync``.

The smp_sync window
===================

The down-converter launches ``smp_sync`` from a ``clk_core`` flop one core
cycle after its sample edge E0, so the strobe changes 6.0 to 10.3 ns after
E0. One ``clk_core`` flop beside the west pin (``sync_capture`` in the clock
generator) captures it at E2, the second core edge. The constraints give the
port a setup multicycle of 2 and keep the hold check at E1. Before the
capture flop's own setup and hold times, the margins are:

* hold at E1: 6.0 − 5.714 − 0.05 = 0.236 ns,
* setup at E2: 11.428 − 10.3 − 0.17 = 0.958 ns.

Let Δ be the clock arrival at the down-converter's launching flop less the
clock arrival at the block's capture flop. The window tolerates

  −(0.236 ns − t_hold) ≤ Δ ≤ 0.958 ns − t_setup,

where t_hold and t_setup are the capture flop's hold and setup times at the
corner in question. A neighbor clock that arrives earlier than that makes
the strobe change before E1 has passed, and one that arrives later makes it
miss E2. Either way the capture moves by one core cycle, and the block
aligns ``clk_smp`` one core cycle off the neighbors' sample edges. Where the
capture flips between two edges from pulse to pulse, ``MISMATCH_COUNT`` counts
the flips and each of those pulses is lost. Keep the
difference in clock latency between the down-converter's ``smp_sync`` flop
and the block's ``clk_core`` pin plus its insertion delay inside this window
at the slow and fast corners.

East ports and their phase
==========================

The beam stream and the frame port run on ``clk_smp``, one edge in four of
``clk_core``. Each carries that clock's phase: ``beam_phase`` and
``frm_phase`` are ``clk_smp`` flops beside their data, launched under the same
output budgets (9.1 ns and 11.4 ns), and each toggles on every ``clk_smp``
edge. Once the block is aligned, the ``clk_smp`` edges are the
down-converter's sample edges. A receiver that runs on ``clk_core`` captures
the east ports on its own sample edges, and the phase output tells it that
those edges are the block's: it holds the opposite value at every correct
capture. Both phase outputs are low in reset, and the first ``clk_smp`` edge
(eight core edges after ``rst_n`` rises) sets them high. Until the first
``smp_sync`` has aligned the block, its ``clk_smp`` edges need not be the
neighbors' sample edges, and ``beam_valid`` stays low.

Register port
=============

The register port is asynchronous. Each input must reach its first flop
within 20 ns, and ``reg_ack`` and ``reg_rdata`` reach their pins within 20 ns
of their flops. Hold is not checked on either side. Counted from the core
edge at which the first synchronizer stage sees ``reg_req`` high:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Event
     - Core cycles
     - Time
   * - Address, direction and data sampled
     - 4
     - 22.9 ns
   * - ``reg_rdata`` registered
     - 6
     - 34.3 ns
   * - ``reg_ack`` rises
     - 10
     - 57.1 ns
   * - ``reg_ack`` falls, counted from the edge that sees ``reg_req`` low
     - 2
     - 11.4 ns

Adding up to 20 ns of input delay, one core cycle for the first stage to see
the level and 20 ns of output delay, you see ``reg_ack`` rise at most 102.9 ns
after you raise ``reg_req`` and fall at most 57.1 ns after you lower it. You
must hold the address, direction and data until you see ``reg_ack`` high, and
you can read ``reg_rdata`` as soon as you see it.

Readout and the receive-off time
================================

After the last window of an integration the block reads out every
accumulator at one 64-bit word per sample period. The sequencer is idle
again, ready for the next integration, 16 × 64 × (``LAGS`` + 1) + 43 sample
periods after the sample edge on which the down-converter launches the last
sample of that window, if ``frm_ready`` stays high.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``LAGS``
     - Readout alone
     - Last sample to the next pulse sync
   * - 8
     - 9,216 periods, 210.6 µs
     - 9,259 periods, 211.6 µs
   * - 6
     - 7,168 periods, 163.8 µs
     - 7,211 periods, 164.8 µs

The radar's receive-off time after the last pulse of an integration must be
at least the last column. Each sample period that the link block holds
``frm_ready`` low adds one period. A pulse sync that comes earlier is not
integrated and is counted in ``DROP_COUNT``, so you can read that counter to
see whether the receive-off time was long enough.

Scan
====

In shift mode you hold ``test_mode``, ``scan_en`` and ``rst_n`` high and clock
``scan_clk`` at 25 MHz. The top has eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``. Chain c runs through top segments and then through chain
c%2 of slice c/2. Each slice chain holds 1,760 flops, and each top chain
2,196 or 2,197 in all, 436 or 437 of them in the top (top-route-18, ``make
scan-top``). Chains pass from one clock tree to another through lockup
latches.

Hand-off views
==============

``make handoff`` writes the views that you need to place the block in the
chip. It builds them from the final databases of both levels, and runs the
layout flow first if either level is out of date. Each level has a folder of
its own, ``build/handoff/xcor_slice/`` and ``build/handoff/xcor_top/``, and
every file in it is named after the level (``NAME`` below).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``NAME.gds``
     - Layout. The top's contains the four slices and their memories.
   * - ``NAME.lef``
     - Abstract: the outline, the pins, and obstructions over every layer in
       use up to Metal5. TopMetal1 is left open but for the supply straps,
       which are the ``VDD`` and ``VSS`` pins.
   * - ``NAME_slow_1p08V_125C.lib``, ``NAME_typ_1p20V_25C.lib``,
       ``NAME_fast_1p32V_m40C.lib``
     - Timing model of the cell ``NAME``, one file per corner.
   * - ``NAME.v``
     - Final netlist, without fill and other physical-only cells.
   * - ``NAME_slow_1p08V_125C.spef``, ``NAME_typ_1p20V_25C.spef``,
       ``NAME_fast_1p32V_m40C.spef``
     - Parasitics extracted from the routed level, one file per corner.
   * - ``NAME.sdc``
     - The level's constraints, copied unchanged.
   * - ``NAME.pins``
     - Signal pins, one a line, sorted by edge and along it: port,
       direction, edge, layer, and the pin's center (x and y in µm from
       the die's lower left corner).

The three Liberty files are these corners:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Liberty
     - Standard cells
     - Memories (in the slice)
   * - ``NAME_slow_1p08V_125C.lib``
     - slow, 1.08 V, 125 °C
     - slow, 1.08 V, 125 °C
   * - ``NAME_typ_1p20V_25C.lib``
     - typical, 1.20 V, 25 °C
     - typical, 1.20 V, 25 °C
   * - ``NAME_fast_1p32V_m40C.lib``
     - fast, 1.32 V, −40 °C
     - fast, 1.32 V, −55 °C, the kit's only fast view of the memory

Each Liberty file is written in a session that has its corner alone loaded,
so the fast view carries the fast corner's clock-to-output and your hold
checks see the block as it is. The constraints are read without their
driving cell, so every arc starts at the pin and your own driver is added by
your timing. The views time the functional clocks with ``scan_en`` free,
which times the scan paths at the core period. Shift mode at 25 MHz is not in
the views, and ``NAME.sdc`` gives it for your own runs. The register port's
20 ns bounds to its outputs are exceptions that a timing model cannot hold, so
take them from ``xcor_top.sdc`` as well.

The top's view is timed through the slices. Its session reads the slice's
view of the same corner, so the arcs at the top's pins include the paths into
and out of the slices.

The kit's extraction rules have a single corner. The three SPEF files carry
that extraction with the cut layers at the tech LEF's resistance, and with
the capacitance unit scaled to 1.12 at the slow corner and 0.88 at the fast
corner, which are the maximum and minimum capacitance that sign-off applies.
Each Liberty file was written from the SPEF of its own corner, with the cell
Liberty of the layout flow's platform, which is the one that sign-off reads.
