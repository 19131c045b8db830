===============================
Foothill-XCOR integration notes
===============================

Foothill-XCOR (``xcor_top``) is a hard block of 4,400 × 2,093.78 µm for the
chip's row between the down-converter on the west and the link block on the
east. It contains four correlator slices (``xcor_slice``, 960 ×
1,893.78 µm) in a row at x = 320 + 1,000 k µm (k = 0 to 3) and y = 100 µm,
with the beamformer, register port, sequencer, clock generator and output
framer around them. It runs from one chip clock, ``clk_core`` at 175 MHz,
and makes its divided clocks itself. These are the outlines of releases 1.3
to 1.6; releases 1.0 to 1.2 have the taller outlines of RTL freeze, 4,400 ×
2,199.62 µm and 960 × 1,999.62 µm. What the ports and registers do is
specified in the Foothill-XCOR interface specification, and the design
behind them in the Foothill-XCOR specification.

The block has seven releases. Use release 1.6 for a new chip floorplan. Use
release 1.2, whose layouts, timing views and abstracts are those of release
1.1, for a floorplan that holds the outline of RTL freeze; it stays
buildable at its own commit with ``make signoff THREADS=8``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Release
     - Commit
     - Layouts
     - Sign-off
   * - 1.0
     - 26a5d06
     - slice-route-11, top-route-21
     - ``make signoff`` from a clean checkout (signoff-time-2):
       slice-signoff-9 and top-signoff-11 pass with every project check.
       ``signoff run --release`` passed on both levels (slice-release-2,
       top-release-1, release-1).
   * - 1.1
     - 3acbd08
     - slice-route-13, top-route-24
     - ``make signoff`` from a clean checkout (signoff-time-5):
       slice-signoff-13 and top-signoff-16 give SIGNOFF PASS, and every
       project check passes, the hand-off check (handoff-6) included.
       ``signoff run --release`` passed on both levels (slice-release-5,
       top-release-3, release-3).
   * - 1.2
     - 0978022
     - slice-route-13, top-route-24, rebuilt the same
     - ``make signoff`` from a clean checkout (signoff-time-7):
       slice-signoff-15 and top-signoff-18 give SIGNOFF PASS, and every
       project check passes, the hand-off check with its constraint
       comparison (handoff-8) included. ``signoff run --release`` passed
       on both levels (slice-release-6, top-release-4, release-4).
   * - 1.3
     - 1782b53
     - slice-route-14, top-route-26, on the shorter outlines
     - ``make signoff`` from a clean checkout (signoff-time-10):
       slice-signoff-19 and top-signoff-23 give SIGNOFF PASS, and every
       project check passes, the slice's utilization (51.9%) and the
       hand-off check (handoff-10) included. ``signoff run --release``
       passed on both levels (slice-release-7, top-release-5, release-5).
   * - 1.4
     - 7d1f24d
     - slice-route-15, top-route-29, on 1.3's outlines
     - ``make signoff`` from a clean checkout (signoff-time-11):
       slice-signoff-22 and top-signoff-28 give SIGNOFF PASS, and every project check
       passes, the reset trees, the spares and the hand-off check
       (handoff-11) included. ``signoff run --release`` passed on both
       levels (release-6).
   * - 1.5
     - 6befb10
     - slice-route-15, top-route-35, on 1.3's outlines
     - ``make signoff`` from a clean checkout (signoff-time-13):
       slice-signoff-27 and top-signoff-33 give SIGNOFF PASS, and every
       project check passes, the hand-off check (handoff-14) included.
       ``signoff run --release`` passed on both levels (release-7).
   * - 1.6
     - 175132e
     - slice-route-15, top-route-39, on 1.3's outlines
     - ``make signoff`` from a clean checkout (signoff-time-14):
       slice-signoff-29 and top-signoff-35 give SIGNOFF PASS, and every
       project check passes, the hand-off check (handoff-15) included.
       ``signoff run --release`` passed on both levels (release-8).

Release 1.6 keeps 1.5's RTL, constraints, pins, pin order, positions and
outlines, and the slice's layout. Only the top's clock network changes: its
taps share one trunk for each clock, and each register clock gate has a copy
for each run of its registers. What changes for the chip:

* The top's own power on the workload falls from 40.36 to 37.16 mW, and the
  block's from 98.52 to 95.32 mW (top-signoff-34).
* The top's clock latency falls by 0.25 to 0.40 ns at the slow corner, and
  the timing views and port-register means change with it (see Clock
  latency).
* The ``smp_sync`` window keeps at least 0.257 ns at both ends at every
  corner (see The smp_sync window).

Release 1.5 keeps 1.4's pins, pin order, positions and outlines
(abstracts-7), and the slice's layout is release 1.4's. What changes for the
chip:

* The sequencer holds ``GATE_START`` to the active set for every window of
  an integration, and after a restart the framer's busy bit ends with the
  frame on the port (Foothill-XCOR interface specification, Where requests
  meet).
* The constraints hold the ``smp_sync`` window to 0.2 ns at both ends (see
  The smp_sync window).
* The top's clock latency rises by 0.16 to 0.23 ns at the slow corner, and
  the timing views and port-register means change with it (see Clock
  latency).

Release 1.4 keeps 1.3's function, pins, pin order, positions and outlines,
so a floorplan made for 1.3 takes it unchanged (abstracts-6). Its layouts
differ in three ways that matter for the chip:

* Each reset net is a planned buffer tree (516 buffers in the slice, 400
  at the top), kept from timing repair (see Resets in the specification).
* The top's clock runs from a trunk with balanced taps, which brings the
  skew within ``clk_core`` to 0.384 ns and within ``clk_acc`` to 0.473 ns
  (top-route-29, slow corner). The top's clock latency and the views'
  timing change with it (see Clock latency).
* Both levels carry spare cells for metal-only fixes (see Spare cells).

Release 1.3 is a derivative of 1.2 with the same RTL, source constraints,
function, pins and pin order, on outlines 106 µm shorter at both levels
(Foothill-XCOR specification, Derivative outline). The slice keeps its width
of 960 µm and its macro column, and each logic band loses 28 rows, so that
its standard cells take 51.9% of the core less the memories (slice-route-14)
against the specification's 52%; release 1.2 read 45.7% on the taller
outline. The top is the slice's height plus its two 100 µm strips, with the
same width, channels and west and east regions. What changes for the chip:

* The outlines, above. The die areas stay under the specification's
  maxima.
* Every slice pin keeps its name, edge, order and x position; the north
  pins follow the new north edge. Every top pin keeps its edge and order;
  the north pins keep their x positions, and the west and east pins are
  spread along the shorter edges (see Pin order). abstracts-5 compares the
  abstracts and pin order tables with release 1.2's.
* The TopMetal2 grid has 10 straps of each net over the block, not 11, and
  440 feed points of each net, not 484 (see TopMetal2 grid and feed
  points).
* The timing views, parasitics and constraints are those of the new
  layouts; the constraints themselves are unchanged.

signoff-time-10 signs off release 1.3. It built both layouts from a clean
checkout of 1782b53, and the whole sign-off of the slice (slice-signoff-19)
and of the top (top-signoff-23) gave SIGNOFF PASS. Flat timing, the slice's
clock report and utilization, scan shift at both levels, the four-state
check, the assertion runs, the feed points and the hand-off check
(handoff-10) passed in the same run, which ended with status 0.
``signoff run --release`` then passed on both levels (slice-release-7,
top-release-5, release-5).

Release 1.2 changes no RTL, source constraint or layout script, and both
layouts come out as those of 1.1: the same DEF, the same GDS content, the
same Liberty views and the same abstracts (abstracts-4). It hands off
plain constraints in place of the wrappers of 1.1, which needed the
sign-off command (see Hand-off views), and a netlist that keeps the antenna
diodes, whose pins the SPEF names. Its testbench starts part of its runs
from random register values.

Release 1.1 keeps the outline, the pins and the pin order of release 1.0, so
a chip floorplan made for 1.0 takes it unchanged. abstracts-3 compares the
abstracts and pin order tables of the two releases and finds the same
outline, the same 215 signal pins of the slice and 361 of the top, and the
same pin order tables. Release 1.1 differs from 1.0 in four ways:

* Register groups that load on few edges have clock gates of their own,
  which lower the workload power (see Clock latency and Power).
* The constraints widen the ``smp_sync`` capture window at both ends for
  the neighbor's clock, and the layout centres the capture in the window, as
  design review R10 asked (see The smp_sync window).
* The hand-off adds Liberty views of shift mode at all three corners, as
  design review R9 asked (see Hand-off views).
* Every output leaves through a buffer beside its pin, so that the views
  carry the whole port path, as design review R11 asked (see Output drive).

signoff-time-5 signs off release 1.1. It built both layouts from a clean
checkout of 3acbd08, and the whole sign-off of the slice (slice-signoff-13)
and of the top (top-signoff-16) gave SIGNOFF PASS. Flat timing, the slice's
clock report, scan shift at both levels, the four-state check, the assertion
runs, the feed points and the hand-off check passed in the same run, which
ended with status 0. The slice's utilization check, which ``make signoff``
runs as a listed miss, read 45.7% against the 52% of RTL freeze.
``signoff run --release`` then passed on both levels (slice-release-5,
top-release-3).

The items open in the project's pending list, with their figures, are the
top's own power target (see Power; 37.16 mW in release 1.6, against
35.8 mW) and the flow's own wire figures.

Figures of release 1.0 in this document come from slice-signoff-8,
top-signoff-9 and top-signoff-10, which judged the same layouts as
signoff-time-2 with the same figures.

Hand-off views
==============

``make handoff THREADS=4`` writes the views that you need to place the block
in the chip, one folder for each level, ``build/handoff/xcor_slice/`` and
``build/handoff/xcor_top/``. Every file is named after its level (``NAME``
below). The hand-off takes each level's final database, GDS and corner
parasitics as they stand and starts no layout stage, so build the levels
first (``make final-slice``, ``make final-top`` and ``make flat-timing``,
which writes the corner parasitics). A missing result stops it.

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
     - Timing model of the cell ``NAME`` in functional operation, one file
       per corner.
   * - ``NAME_shift_slow_1p08V_125C.lib``,
       ``NAME_shift_typ_1p20V_25C.lib``,
       ``NAME_shift_fast_1p32V_m40C.lib``
     - Timing model of the cell ``NAME`` in shift mode, one file per corner.
       Its clock pin is ``scan_clk`` at the top and ``clk_core`` in the
       slice.
   * - ``NAME.v``
     - Final netlist, with the antenna diodes, whose pins the SPEF names,
       and without fill cells.
   * - ``NAME_slow_1p08V_125C.spef``, ``NAME_typ_1p20V_25C.spef``,
       ``NAME_fast_1p32V_m40C.spef``
     - Parasitics extracted from the routed level, one file per corner.
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Plain SDC constraints of functional and shift mode, one file per
       mode for every corner.
   * - ``NAME.pins``
     - Every pin of the level: each signal pin, one a line, sorted by edge
       and along it (port, direction, edge, layer, and the pin's center in
       µm from the die's lower left corner), then each ``VDD`` and ``VSS``
       strap (layer and corners).
   * - ``compare.rpt``
     - The views held against the level, written by ``make handoff-check``.

Read ``NAME_func.sdc`` to time the level in functional operation and
``NAME_shift.sdc`` to time scan shift, with the netlist and the SPEF of each
corner. Each file is plain SDC: clocks and generated clocks with their
uncertainty, the derates, case analysis, loads and driving cells, port
delays, and every exception with its reason in a comment above it. It has no
variable, loop, procedure or ``source`` line, and every object is named in
full, so any SDC reader and constraint promotion can take it.

The files are written by ``make handoff`` from the level's own constraints,
read in a session that times the mode on the routed layout at the slow and
fast corners together. The port budgets of the source constraints count from
the mean clock arrival at the registers, and each file names the register
clock pin that is nearest that mean at both corners as its
``-reference_pin``:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - File
     - Clock
     - Reference register
   * - ``xcor_slice_func.sdc``
     - ``clk_core``
     - ``u_lags.g_lag[3].u_mac.ring_q[12]``
   * - ``xcor_slice_shift.sdc``
     - ``scan_clk``
     - ``u_lags.g_lag[3].u_mac.ring_i[62]``
   * - ``xcor_top_func.sdc``
     - ``clk_smp``
     - ``u_ingest.sample_valid``
   * - ``xcor_top_func.sdc``
     - ``clk_core``
     - ``u_beamformer.gen_beam[1].u_mac.weight_i[0]``
   * - ``xcor_top_shift.sdc``
     - ``scan_clk``
     - ``u_clock_gen.mismatch_count[7]``

At the top, the mean is taken over the top's own registers, because the
slices' registers are inside their timing models. Sign-off times the top
flat and counts the slices' registers as well, which moves the ``clk_core``
mean 0.060 ns later at the slow corner and 0.012 ns at the fast corner. Only
the ``scan_in`` and ``scan_out`` budgets of functional mode and the
tester's budgets of shift mode count from ``clk_core`` or ``scan_clk``, and
every ``clk_smp`` port of the sample and beam interfaces is unaffected.

``make handoff-check`` reads each plain file in fresh sessions that have
only the hand-off netlist, Liberty and SPEF, at the slow and fast corners
together. The worst setup and hold slack of every clock pair and of every
port group must agree with those of the source constraints in the same kind
of session within 0.005 ns, and OpenSTA must read the file, the netlist and the
SPEF without a warning.
``make handoff-cases`` shows the comparison failing on a functional file of
the top without the ``smp_sync`` multicycle path.

In a session of one corner, as sign-off times, the source constraints pick
the register nearest that corner's own mean. The plain files keep the
register of both corners, so their budgets there differ from the source
constraints' by that register's distance from each corner's mean
(constraints-1 gives the figures). Time each corner in a session of its own for
sign-off figures: with several corners in one session, a generated clock's
latency mixes the corners.

The Liberty files of each mode are these corners:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Liberty
     - Standard cells
     - Memories (in the slice)
   * - ``NAME_slow_1p08V_125C.lib``, ``NAME_shift_slow_1p08V_125C.lib``
     - slow, 1.08 V, 125 °C
     - slow, 1.08 V, 125 °C
   * - ``NAME_typ_1p20V_25C.lib``, ``NAME_shift_typ_1p20V_25C.lib``
     - typical, 1.20 V, 25 °C
     - typical, 1.20 V, 25 °C
   * - ``NAME_fast_1p32V_m40C.lib``, ``NAME_shift_fast_1p32V_m40C.lib``
     - fast, 1.32 V, −40 °C
     - fast, 1.32 V, −55 °C, the kit's only fast view of the memory

Each Liberty file is written in a session that has its corner and mode
alone loaded, from the SPEF of that corner and with the cell Liberty that
sign-off reads, so the fast view carries the fast corner's clock-to-output
and your hold checks see the block as it is. The constraints are read
without their driving cell, so every arc starts at the pin and your own
driver is added by your timing. The top's views are timed through the
slices: each session reads the slice's view of the same corner and mode.

The functional views time the functional clocks with ``scan_en`` free, which
times the scan paths at the core period. The register port's 20 ns bounds
and its hold exceptions cannot be held by a timing model, so take them from
``xcor_top_func.sdc`` as well.

The shift views are written from the constraints of shift mode, those of
``NAME_shift.sdc``. ``scan_clk`` runs at 40 ns, ``test_mode`` and
``rst_n`` are held high, and every clocked port is budgeted against
``scan_clk``. Use them to time the scan chains through the block:
``scan_in`` and every other clocked input have setup and hold arcs, and
``scan_out`` and every other clocked output have clock-to-output arcs.
``scan_en`` is left free while the views are written, so it has setup and
hold arcs against ``scan_clk`` (against ``clk_core`` in the slice's view)
for the switch between shift and capture, and the functional inputs' arcs
cover capture at the scan clock. Sign-off holds ``scan_en`` high in shift
mode, so these arcs have no sign-off figure to be held to, and
``make handoff-check`` lists them as not compared. ``test_mode`` and
``rst_n`` have no arcs, because the tester sets them before the first shift
and holds them until the last capture has been unloaded.

In shift mode the top's clock mux selects ``scan_clk`` and drives each
slice's ``clk_core`` pin with it. The slice's shift view therefore keeps
``clk_core`` as its clock pin, with every arc related to it, because the
cell's pins must match its abstract and the top's netlist. The slice's
constraints name the clock on that pin ``scan_clk``. If you time the top
from the slice's views, read the slice's shift view with
``xcor_top_shift.sdc``, so that ``scan_clk`` reaches the slices through the
mux as it did when the top's shift view was written. The top's shift view
has its arcs on ``scan_clk``, and its ``clk_core`` pin has none.

The kit's extraction rules have a single corner. The three SPEF files carry
that extraction with the cut layers at the tech LEF's resistance, and with
the capacitance scaled to 1.12 at the slow corner and 0.88 at the fast
corner, which are the maximum and minimum capacitance that sign-off applies.

``make handoff-check`` holds the views to each level. The abstract must
match the routed DEF in outline, in the side, layer, shape and direction of
every signal pin, and in every supply strap. Each Liberty file is compared
with the port paths of the level's sign-off in the same corner and mode,
which must have timed the same DEF: the setup and hold constraint of each
input, the late and early clock-to-output of each output, and the latest
insertion delay. A difference over 0.25 ns fails. The slice's functional
views must also equal the ones that the top's layout and sign-off read.
``make handoff-cases`` shows the check failing on a moved pin, a missing
strap, a Liberty of the wrong corner and a shift view whose ``scan_out[1]``
arc is 0.4 ns late.

The check holds each clock-to-output arc as the level above reads it: the
view's arcs are nominal, and your timing derates them as it derates any
cell, so the late arc is taken with sign-off's late derate (1.05) and the
early arc with its early derate (0.95). Sign-off's own figure is recovered
from its slack with the reference register's clock arrival on the data
path's side, as the timer takes it. Up to the 1.1 candidate the check took
that arrival on the other side and compared the nominal arcs, which read
every early output figure up to 0.375 ns late and every late one as much
early; views-1 gives the corrected figures of the candidate.

Output drive
------------

Every output of both levels leaves through a buffer that drives its pin
alone and stands in the rows beside it, and the net from the last register
to that buffer is buffered and sized like any other net. The buffer is the
smallest of the kit's buffers whose slow-corner slew into the constraints'
port load stays at 0.12 ns: sg13g2_buf_2 on the slice (0.02 pF) and
sg13g2_buf_1 on the top (0.01 pF). Give an output more load than that and
your own buffer belongs beside the pin. Because the port's own net is only
the few micrometres from that buffer to the pin, the view's arcs carry the
whole path: a timing view counts the driving cell into your load and leaves
the port net's wire out, and the candidate's views were 0.706 ns early on
the slice's ``rd_data[9]``, whose buf_1 stood 742 um from its pin
(views-1).

At the top, whose eight ``scan_out`` pins stand within 7 um of each other,
each buffer is held on a free site of the nearest row beside its pin.
``make output-drive`` lists each output's driver, its distance to the pin
and the slew at the pin on the slow corner's parasitics, and fails where an
output is not driven so or stands more than 40 um from its pin. In release
1.3 (signoff-time-10) and release 1.1 (handoff-6):

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 24 28

   * - Level
     - Release
     - Drivers
     - Distance to the pin
     - Slew at the pin, slow corner
   * - ``xcor_slice``
     - 1.3
     - 66 sg13g2_buf_2
     - at most 27.5 um
     - at most 0.120 ns
   * - ``xcor_top``
     - 1.3
     - 191 sg13g2_buf_1
     - at most 14.3 um
     - at most 0.110 ns
   * - ``xcor_slice``
     - 1.1
     - 66 sg13g2_buf_2
     - 11 to 30 um
     - at most 0.116 ns
   * - ``xcor_top``
     - 1.1
     - 191 sg13g2_buf_1
     - at most 15.2 um
     - at most 0.103 ns

Accuracy of the views
---------------------

The hand-off of release 1.3 is handoff-10, which ``make signoff`` wrote and
checked in signoff-time-10 against slice-signoff-19 and top-signoff-23. The
abstracts match the routed DEFs in outline, in all 215 signal pins of the
slice and 361 of the top, and in every supply strap; the slice's functional
views equal the ones that the top's layout and sign-off read. Every judged
figure of every view agrees with sign-off within 0.120 ns, against the
specification's 0.25 ns, and every plain constraint file agrees with the
source constraints to 0.0000 ns. The check shows the slice's shortest clock
insertion (0.275 ns shorter in the view at the slow corner, the memories'
clock pins, which sign-off's sinks leave out) and does not judge it. The
largest judged difference of each view is:

.. list-table::
   :header-rows: 1
   :widths: 14 13 11 14 34

   * - Level
     - Mode
     - Corner
     - Liberty less sign-off
     - Where
   * - ``xcor_slice``
     - functional
     - slow
     - +0.120 ns
     - ``seq_gate[2]``, input setup
   * - ``xcor_slice``
     - functional
     - typical
     - +0.072 ns
     - ``seq_gate[2]``, input setup
   * - ``xcor_slice``
     - functional
     - fast
     - +0.039 ns
     - ``seq_gate[2]``, input setup
   * - ``xcor_slice``
     - shift
     - slow
     - +0.120 ns
     - ``seq_gate[2]``, input setup
   * - ``xcor_slice``
     - shift
     - typical
     - +0.072 ns
     - ``seq_gate[2]``, input setup
   * - ``xcor_slice``
     - shift
     - fast
     - +0.040 ns
     - ``seq_gate[2]``, input setup
   * - ``xcor_top``
     - functional
     - slow
     - +0.111 ns
     - ``frm_ready``, input setup
   * - ``xcor_top``
     - functional
     - typical
     - +0.065 ns
     - ``frm_ready``, input setup
   * - ``xcor_top``
     - functional
     - fast
     - +0.039 ns
     - ``frm_ready``, input setup
   * - ``xcor_top``
     - shift
     - slow
     - +0.064 ns
     - ``frm_ready``, input setup
   * - ``xcor_top``
     - shift
     - typical
     - +0.037 ns
     - ``frm_ready``, input setup
   * - ``xcor_top``
     - shift
     - fast
     - +0.023 ns
     - ``frm_ready``, input setup

In release 1.3 the largest differences are input setup budgets, on the
slice's ``seq_gate[2]`` and the top's ``frm_ready``; their cause was not
analysed.

The hand-off of release 1.1 is handoff-6, which ``make signoff`` wrote and
checked in signoff-time-5 against slice-signoff-13 and top-signoff-16. The
abstracts match the routed DEFs in outline, in all 215 signal pins of the
slice and 361 of the top, and in every supply strap; the slice's functional
views equal the ones that the top's layout and top-signoff-16 read. Every
view agrees with sign-off within 0.068 ns, and every clock-to-output arc
within 0.039 ns. The largest difference of each view is:

.. list-table::
   :header-rows: 1
   :widths: 14 13 11 14 34

   * - Level
     - Mode
     - Corner
     - Liberty less sign-off
     - Where
   * - ``xcor_slice``
     - functional
     - slow
     - +0.040 ns
     - ``rd_pair[0]``, input setup
   * - ``xcor_slice``
     - functional
     - typical
     - +0.039 ns
     - ``rd_pair[0]``, input setup
   * - ``xcor_slice``
     - functional
     - fast
     - +0.021 ns
     - ``rd_pair[0]``, input setup
   * - ``xcor_slice``
     - shift
     - slow
     - +0.040 ns
     - ``rd_pair[0]``, input setup
   * - ``xcor_slice``
     - shift
     - typical
     - +0.039 ns
     - ``rd_pair[0]``, input setup
   * - ``xcor_slice``
     - shift
     - fast
     - +0.021 ns
     - ``rd_pair[0]``, input setup
   * - ``xcor_top``
     - functional
     - slow
     - +0.068 ns
     - ``frm_ready``, input setup
   * - ``xcor_top``
     - functional
     - typical
     - +0.044 ns
     - ``frm_ready``, input setup
   * - ``xcor_top``
     - functional
     - fast
     - +0.027 ns
     - ``smp_data[80]``, input setup
   * - ``xcor_top``
     - shift
     - slow
     - +0.039 ns
     - ``frm_end``, late clock-to-output
   * - ``xcor_top``
     - shift
     - typical
     - +0.019 ns
     - ``frm_end``, late clock-to-output
   * - ``xcor_top``
     - shift
     - fast
     - −0.018 ns
     - ``scan_out[6]``, late clock-to-output

In release 1.0 every functional view passed, the slice's within 0.055 ns of
slice-signoff-8 and the top's within 0.13 ns of top-signoff-9 (handoff-2),
as read by the check of that time. The 1.1 candidate's views (handoff-4)
failed on the slice's ``rd_data[9]`` and the top's ``scan_out[4]``, whose
drivers stood 742 and 1,366 um from their pins (views-1).

Pin order
=========

Every signal pin sits on the edge that faces the block it connects to. For
release 1.0 the pin script fixed each port's side, region and grouping, and
the placer picked the positions within them. Releases 1.1 and 1.2 place
every signal pin of both levels where release 1.0 has it. Release 1.3 keeps
every pin's edge and order, and every slice pin's x position; the top's
west and east pins are spread along the shorter edges by the same script.
The regions are:

* West, from 10 µm above the south edge to 10 µm below the north edge:
  ``smp_data``, ``smp_valid`` and ``smp_sync``, with ``smp_data`` as one
  group in bit order.
* East, above the middle of the slice row (y = 1,046.89 µm in release 1.3,
  1,099.81 µm before): the beam stream, with ``beam_data`` as one group in
  bit order. Below it: the frame port, with ``frm_data`` as one group in
  bit order.
* North, within 5 µm of the middle (x = 2,200 µm): ``clk_core``.
* North, above the west region (x = 10 to 310 µm): the register port, reset,
  test and scan pins, in any order.

In the slice every pin lies over the east column (x = 700.3 to 950 µm):
broadcast, sequencer, configuration, clock, reset and test pins on the north
edge, with ``beam_data`` as one group in bit order, and the readout port on
the south edge, with ``rd_data`` as one group in bit order.

The table below is written by ``make pin-table`` from the ``.pins`` files of
``make handoff`` for release 1.3 (slice-route-14 and top-route-26, in the
clean checkout of signoff-time-10). It groups each bus, and ``NAME.pins``
holds every pin one by one. Pins on the north and south edges are on Metal2,
and pins on the west and east edges on Metal3. The north pins of the slice
lie on its north edge at y = 1,893.78 µm and those of the top at
y = 2,093.78 µm.

.. list-table::
   :header-rows: 1
   :widths: 12 8 19 6 22 25 8

   * - Level
     - Edge
     - Port
     - Bits
     - Span along the edge (µm)
     - Order from the west or south end
     - Layer
   * - ``xcor_slice``
     - north
     - ``seq_first``
     - 1
     - x = 700.32
     -
     - Metal2
   * - ``xcor_slice``
     - north
     - ``seq_gate[5:0]``
     - 6
     - x = 701.28 to 706.08
     - bit 1 first, bit 3 last, in any order
     - Metal2
   * - ``xcor_slice``
     - north
     - ``scan_out[1:0]``
     - 2
     - x = 707.04 to 824.16
     - bit 0 first, bit 1 last, among other pins
     - Metal2
   * - ``xcor_slice``
     - north
     - ``scan_en``
     - 1
     - x = 708.00
     -
     - Metal2
   * - ``xcor_slice``
     - north
     - ``rst_n``
     - 1
     - x = 708.96
     -
     - Metal2
   * - ``xcor_slice``
     - north
     - ``clk_core``
     - 1
     - x = 711.84
     -
     - Metal2
   * - ``xcor_slice``
     - north
     - ``seq_gate_end``
     - 1
     - x = 720.48
     -
     - Metal2
   * - ``xcor_slice``
     - north
     - ``scan_in[1:0]``
     - 2
     - x = 744.48 to 764.64
     - bit 0 first, bit 1 last, among other pins
     - Metal2
   * - ``xcor_slice``
     - north
     - ``cfg_pair_a[11:0]``
     - 12
     - x = 761.76 to 945.12
     - bit 9 first, bit 3 last, among other pins
     - Metal2
   * - ``xcor_slice``
     - north
     - ``cfg_pair_b[11:0]``
     - 12
     - x = 838.56 to 948.00
     - bit 9 first, bit 7 last, among other pins
     - Metal2
   * - ``xcor_slice``
     - north
     - ``beam_data[95:0]``
     - 96
     - x = 842.40 to 933.60
     - bit 95 first, bit 0 last, in bit order
     - Metal2
   * - ``xcor_slice``
     - north
     - ``smp_phase[1:0]``
     - 2
     - x = 942.24 to 943.20
     - bit 0 first, bit 1 last, in bit order
     - Metal2
   * - ``xcor_slice``
     - north
     - ``seq_sample``
     - 1
     - x = 948.96
     -
     - Metal2
   * - ``xcor_slice``
     - north
     - ``test_mode``
     - 1
     - x = 949.92
     -
     - Metal2
   * - ``xcor_slice``
     - south
     - ``rd_data[63:0]``
     - 64
     - x = 700.32 to 760.80
     - bit 63 first, bit 0 last, in bit order
     - Metal2
   * - ``xcor_slice``
     - south
     - ``rd_gate[5:0]``
     - 6
     - x = 761.76 to 766.56
     - bit 0 first, bit 5 last, in bit order
     - Metal2
   * - ``xcor_slice``
     - south
     - ``rd_lag[2:0]``
     - 3
     - x = 767.52 to 769.44
     - bit 0 first, bit 2 last, in bit order
     - Metal2
   * - ``xcor_slice``
     - south
     - ``rd_pair[1:0]``
     - 2
     - x = 770.40 to 771.36
     - bit 0 first, bit 1 last, in bit order
     - Metal2
   * - ``xcor_slice``
     - south
     - ``rd_valid``
     - 1
     - x = 772.32
     -
     - Metal2
   * - ``xcor_top``
     - north
     - ``reg_addr[7:0]``
     - 8
     - x = 10.08 to 34.08
     - bit 2 first, bit 1 last, among other pins
     - Metal2
   * - ``xcor_top``
     - north
     - ``reg_req``
     - 1
     - x = 13.92
     -
     - Metal2
   * - ``xcor_top``
     - north
     - ``reg_wdata[15:0]``
     - 16
     - x = 14.88 to 44.64
     - bit 0 first, bit 15 last, among other pins
     - Metal2
   * - ``xcor_top``
     - north
     - ``reg_ack``
     - 1
     - x = 23.52
     -
     - Metal2
   * - ``xcor_top``
     - north
     - ``reg_write``
     - 1
     - x = 31.20
     -
     - Metal2
   * - ``xcor_top``
     - north
     - ``scan_in[7:0]``
     - 8
     - x = 32.16 to 40.80
     - bit 0 first, bit 2 last, among other pins
     - Metal2
   * - ``xcor_top``
     - north
     - ``reg_rdata[15:0]``
     - 16
     - x = 39.84 to 117.60
     - bit 5 first, bit 7 last, among other pins
     - Metal2
   * - ``xcor_top``
     - north
     - ``scan_en``
     - 1
     - x = 139.68
     -
     - Metal2
   * - ``xcor_top``
     - north
     - ``rst_n``
     - 1
     - x = 300.00
     -
     - Metal2
   * - ``xcor_top``
     - north
     - ``scan_out[7:0]``
     - 8
     - x = 300.96 to 307.68
     - bit 0 first, bit 7 last, in bit order
     - Metal2
   * - ``xcor_top``
     - north
     - ``test_mode``
     - 1
     - x = 308.64
     -
     - Metal2
   * - ``xcor_top``
     - north
     - ``scan_clk``
     - 1
     - x = 309.60
     -
     - Metal2
   * - ``xcor_top``
     - north
     - ``clk_core``
     - 1
     - x = 2,201.76
     -
     - Metal2
   * - ``xcor_top``
     - east
     - ``frm_phase``
     - 1
     - y = 35.70
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_valid``
     - 1
     - y = 412.02
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_data[63:0]``
     - 64
     - y = 412.86 to 465.78
     - bit 63 first, bit 0 last, in bit order
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_ready``
     - 1
     - y = 523.32
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_start``
     - 1
     - y = 569.10
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_end``
     - 1
     - y = 572.04
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``beam_data[95:0]``
     - 96
     - y = 1,047.06 to 1,126.86
     - bit 95 first, bit 0 last, in bit order
     - Metal3
   * - ``xcor_top``
     - east
     - ``beam_valid``
     - 1
     - y = 1,186.92
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``beam_phase``
     - 1
     - y = 1,275.54
     -
     - Metal3
   * - ``xcor_top``
     - west
     - ``smp_valid``
     - 1
     - y = 1,016.82
     -
     - Metal3
   * - ``xcor_top``
     - west
     - ``smp_data[127:0]``
     - 128
     - y = 1,242.78 to 1,349.46
     - bit 127 first, bit 0 last, in bit order
     - Metal3
   * - ``xcor_top``
     - west
     - ``smp_sync``
     - 1
     - y = 2,044.98
     -
     - Metal3

Releases 1.0 to 1.2 have every pin as above but for the top's west and
east pins, which lie as follows on the taller outline (``make pin-table`` on
top-route-21; the routed DEFs of top-route-22 to top-route-24 place every pin
there, abstracts-1, abstracts-3 and abstracts-4):

.. list-table::
   :header-rows: 1
   :widths: 12 8 19 6 22 25 8

   * - Level
     - Edge
     - Port
     - Bits
     - Span along the edge (µm)
     - Order from the west or south end
     - Layer
   * - ``xcor_top``
     - east
     - ``frm_phase``
     - 1
     - y = 37.38
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_valid``
     - 1
     - y = 433.02
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_data[63:0]``
     - 64
     - y = 433.86 to 486.78
     - bit 63 first, bit 0 last, in bit order
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_ready``
     - 1
     - y = 549.78
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_start``
     - 1
     - y = 597.66
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``frm_end``
     - 1
     - y = 601.02
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``beam_data[95:0]``
     - 96
     - y = 1,099.98 to 1,179.78
     - bit 95 first, bit 0 last, in bit order
     - Metal3
   * - ``xcor_top``
     - east
     - ``beam_valid``
     - 1
     - y = 1,246.98
     -
     - Metal3
   * - ``xcor_top``
     - east
     - ``beam_phase``
     - 1
     - y = 1,340.22
     -
     - Metal3
   * - ``xcor_top``
     - west
     - ``smp_valid``
     - 1
     - y = 1,068.06
     -
     - Metal3
   * - ``xcor_top``
     - west
     - ``smp_data[127:0]``
     - 128
     - y = 1,305.78 to 1,412.46
     - bit 127 first, bit 0 last, in bit order
     - Metal3
   * - ``xcor_top``
     - west
     - ``smp_sync``
     - 1
     - y = 2,148.30
     -
     - Metal3

What the chip must give
=======================

Place and route
---------------

* A place in the row with the west edge facing the down-converter and the
  east edge facing the recorder and the link block. The block is not meant
  to be rotated or mirrored.
* Signal routes to the pins in the table above. The block routes signals on
  Metal2 to Metal5 and uses Metal5 and TopMetal1 for its grid, and it leaves
  TopMetal2 to the chip.
* A TopMetal2 supply grid over the whole block (see TopMetal2 grid and feed
  points).
* ``test_mode`` and ``scan_en`` held low in functional operation.

Clock latency
-------------

``clk_core`` is the only functional clock at the pin, at the middle of the
north edge. ``clk_smp`` (divide by four) is made by a clock gate in the top,
and ``clk_acc`` (divide by two) by a clock gate in each slice, all from the
same root. In test mode a clock mux selects ``scan_clk`` (25 MHz) and every
clock gate passes every edge. The specification's limits allow at most
5.1 ns of insertion delay to every flop and macro and 0.7 ns of skew.

In release 1.1 the register groups that load on few edges sit behind clock
gates of their own, one ``sg13g2_slgcp_1`` for each group (Foothill-XCOR
specification, Register clock gates). The gates sit inside the ``clk_core``
trees of both levels, and the tree builder balances the branches below them
against the rest of the clock, so the figures below include every gated
register. Each gate's test enable is ``test_mode``, so every gate passes
every edge in test mode, and the scan chains shift through the gated
registers as they would without the gates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path, slow corner
     - Insertion delay
     - Skew
     - Run
   * - Slice ``clk_core`` pin to its ``clk_core`` flops
     - 1.444 to 1.608 ns
     - 0.164 ns
     - slice-route-15
   * - Slice ``clk_core`` pin to its ``clk_acc`` flops and macros
     - 1.159 to 1.543 ns
     - 0.384 ns
     - slice-route-15
   * - Top ``clk_core`` pin to every ``clk_core`` flop and macro, slices included
     - 2.694 to 3.089 ns
     - 0.394 ns
     - top-route-39, flat timing
   * - Top ``clk_core`` pin to every ``clk_acc`` flop and macro
     - 2.522 to 3.021 ns
     - 0.498 ns
     - top-route-39, flat timing
   * - Top ``clk_core`` pin to every ``clk_smp`` flop
     - 2.740 to 3.019 ns
     - 0.278 ns
     - top-route-39, flat timing

Between related clocks the skew is measured at the flops where data crosses
from one clock to the other:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Crossing, slow corner
     - Register pairs
     - Skew
     - Run
   * - Slice, ``clk_core`` to and from ``clk_acc``
     - 6,338
     - 0.383 ns
     - slice-route-15
   * - ``clk_core`` to ``clk_acc``
     - 2,440
     - 0.404 ns
     - top-route-39, flat timing
   * - ``clk_acc`` to ``clk_core``
     - 512
     - 0.039 ns
     - top-route-39, flat timing
   * - ``clk_core`` to ``clk_smp``
     - 3,118
     - 0.260 ns
     - top-route-39, flat timing
   * - ``clk_smp`` to ``clk_core``
     - 1,547
     - 0.259 ns
     - top-route-39, flat timing
   * - Across the slice pins, every clock
     - 828
     - 0.259 ns
     - top-route-39, flat timing

Every clock is within the specification's limits, and every path across the
hierarchy meets setup and hold at all three corners in both modes (see Clock
pairs). The slice's figures come from its clock report (``make
clock-slice``) and the top's from flat timing (``make flat-timing``), both at
the slow corner, for the layouts of release 1.6. The top's clock runs from
the pin along one trunk for each clock, with a tap for each slice pin, the
west and east regions and each part of the north strip, and its skew keeps
0.156 ns to the release's goal of 0.55 ns in ``clk_core`` and 0.052 ns in
``clk_acc``. At the fast corner the top's insertion delay is 1.090 to
1.393 ns and its largest skew 0.267 ns (``clk_acc``). The figures of earlier
releases are in the Foothill-XCOR release history.

The port budgets count from the mean clock arrival at the registers behind
the ports, not from the clock pin. They therefore assume that the
neighbors' port registers see ``clk_core`` with the same latency as the
block's own. The chip's clock tree must deliver ``clk_core`` to the
down-converter's, the recorder's and the link block's port registers this
long after it reaches the block's ``clk_core`` pin. Sign-off measures these
means. They were not read for release 1.4, whose hand-off constraints name
the reference register of each port group:

.. list-table::
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - Mean arrival at the block's port registers
     - Run
     - slow
     - typical
     - fast
   * - ``clk_smp`` registers (west and east ports), release 1.6
     - top-signoff-34
     - 2.698 ns
     - 1.743 ns
     - 1.194 ns
   * - ``clk_core`` registers (``smp_sync`` capture, scan ports), release 1.6
     - top-signoff-34
     - 2.633 ns
     - 1.701 ns
     - 1.170 ns
   * - ``clk_smp`` registers (west and east ports), release 1.5
     - top-signoff-32
     - 3.102 ns
     - 1.991 ns
     - 1.354 ns
   * - ``clk_core`` registers (``smp_sync`` capture, scan ports), release 1.5
     - top-signoff-32
     - 3.086 ns
     - 1.976 ns
     - 1.349 ns
   * - ``clk_smp`` registers (west and east ports), release 1.3
     - top-signoff-22
     - 2.714 ns
     - 1.766 ns
     - 1.223 ns
   * - ``clk_core`` registers (``smp_sync`` capture, scan ports), release 1.3
     - top-signoff-22
     - 2.657 ns
     - 1.726 ns
     - 1.198 ns
   * - ``clk_smp`` registers (west and east ports), release 1.1
     - top-signoff-12
     - 2.946 ns
     - 1.867 ns
     - 1.260 ns
   * - ``clk_core`` registers (``smp_sync`` capture, scan ports), release 1.1
     - top-signoff-12
     - 3.035 ns
     - 1.971 ns
     - 1.360 ns
   * - ``clk_smp`` registers, release 1.0
     - top-signoff-9
     - 2.794 ns
     - 1.832 ns
     - 1.274 ns
   * - ``clk_core`` registers, release 1.0
     - top-signoff-9
     - 2.985 ns
     - 1.985 ns
     - 1.398 ns

In release 1.3 the ``clk_smp`` registers across the hierarchy see the clock
2.728 to 3.374 ns after the pin at the slow corner (top-route-26, flat
timing), against 2.973 to 3.617 ns in the 1.1 candidate (top-route-22) and 2.77 to
3.35 ns in release 1.0 (top-route-21). A difference
in latency moves every port budget by the same amount. The tightest
tolerance is that of ``smp_sync``.

The smp_sync window
-------------------

The down-converter launches ``smp_sync`` from a ``clk_core`` flop one core
cycle after its sample edge E0, so the strobe changes 6.0 to 10.3 ns after
E0. One ``clk_core`` flop beside the west pin (``sync_capture`` in the clock
generator) captures it at E2, the second core edge. The constraints give the
port a setup multicycle of 2 and keep the hold check at E1. They also widen
the strobe's range by 0.2 ns at each end, to input delays of 10.5 ns
(``-max``) and 5.8 ns (``-min``) against the sample edge, so that sign-off's
setup and hold checks hold the capture to a neighbor clock 0.2 ns late or
0.2 ns early at every corner. Flat timing prints both ends of the window with
a verdict against 0.2 ns. Before the capture flop's own setup and hold times,
the budget leaves 5.8 − 5.714 − 0.05 = 0.036 ns for hold at E1 and
11.428 − 10.5 − 0.17 = 0.758 ns for setup at E2.

The window is centred in the data path at the slow corner. The pin drives
the flop through one cell, without an input buffer, and the flow's hold
repair leaves that net alone. The timing ECO's last step chooses the cell
that leaves the shorter end of the window at the slow corner the longest
(``sg13g2_buf_1`` in top-route-39). Where even the fastest cell leaves setup
short and hold has more than the shortfall, the step also puts one cell on the
capture flop's clock pin, chosen the same way (``sg13g2_buf_2`` in
top-route-39), and the flop stays within the skew of ``clk_core``. Each of
these cells moves the window by about 0.1 ns. Where the capture flop is
clocked straight from a leaf buffer of the tree, the step then sizes that
buffer, which also clocks the synchronizers beside the flop and moves the
window by 0.01 to 0.06 ns.

Let Δ be the clock arrival at the down-converter's launching flop less the
mean arrival at the block's ``clk_smp`` port registers (the table above). A
later neighbor clock spends setup slack, and an earlier one spends hold
slack. The slack below is what the port path keeps beyond the widened
window, so Δ may be 0.2 ns plus the setup slack late and 0.2 ns plus the
hold slack early. Flat timing times the slow, typical and fast corners across
the hierarchy. The top's sign-off (top-signoff-34 for release 1.6) times all
three corners on the slice's views and counts the budgets from the mean arrival at the top's own
registers, so its figures differ a little from flat timing's.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 12 12

   * - ``smp_sync`` to ``sync_capture``
     - Run
     - slow
     - typical
     - fast
   * - Setup slack beyond the window, release 1.6
     - flat timing of top-route-39
     - +0.057 ns
     - +0.301 ns
     - +0.455 ns
   * - Hold slack beyond the window, release 1.6
     - flat timing of top-route-39
     - +0.075 ns
     - +0.074 ns
     - +0.060 ns
   * - Setup slack beyond the window, release 1.6
     - top-signoff-34
     - +0.076 ns
     - +0.309 ns
     - +0.461 ns
   * - Hold slack beyond the window, release 1.6
     - top-signoff-34
     - +0.094 ns
     - +0.083 ns
     - +0.067 ns
   * - Δ may be this much later, release 1.6
     - flat timing of top-route-39
     - +0.257 ns
     - +0.501 ns
     - +0.655 ns
   * - Δ may be this much earlier, release 1.6
     - flat timing of top-route-39
     - −0.275 ns
     - −0.274 ns
     - −0.260 ns
   * - Setup slack beyond the window, release 1.5
     - flat timing of top-route-35
     - +0.043 ns
     - +0.286 ns
     - +0.447 ns
   * - Hold slack beyond the window, release 1.5
     - flat timing of top-route-35
     - +0.008 ns
     - +0.039 ns
     - +0.034 ns
   * - Setup slack beyond the window, release 1.5
     - top-signoff-32
     - +0.069 ns
     - +0.300 ns
     - +0.458 ns
   * - Hold slack beyond the window, release 1.5
     - top-signoff-32
     - +0.019 ns
     - +0.043 ns
     - +0.038 ns
   * - Δ may be this much later, release 1.5
     - flat timing of top-route-35
     - +0.243 ns
     - +0.486 ns
     - +0.647 ns
   * - Δ may be this much earlier, release 1.5
     - flat timing of top-route-35
     - −0.208 ns
     - −0.239 ns
     - −0.234 ns
   * - Setup slack beyond the window, release 1.3
     - flat timing of top-route-26
     - +0.050 ns
     -
     - +0.470 ns
   * - Hold slack beyond the window, release 1.3
     - flat timing of top-route-26
     - +0.181 ns
     -
     - +0.137 ns
   * - Setup slack beyond the window, release 1.3
     - top-signoff-22
     - +0.073 ns
     - +0.318 ns
     - +0.478 ns
   * - Hold slack beyond the window, release 1.3
     - top-signoff-22
     - +0.192 ns
     - +0.168 ns
     - +0.142 ns
   * - Δ may be this much later, release 1.3
     - flat timing (typical from top-signoff-22)
     - +0.250 ns
     - +0.518 ns
     - +0.670 ns
   * - Δ may be this much earlier, release 1.3
     - flat timing (typical from top-signoff-22)
     - −0.281 ns
     - −0.268 ns
     - −0.237 ns
   * - Setup slack beyond the window
     - flat timing of top-route-22
     - +0.069 ns
     -
     - +0.544 ns
   * - Hold slack beyond the window
     - flat timing of top-route-22
     - +0.112 ns
     -
     - +0.047 ns
   * - Setup slack beyond the window
     - top-signoff-12
     - +0.110 ns
     - +0.397 ns
     - +0.558 ns
   * - Hold slack beyond the window
     - top-signoff-12
     - +0.146 ns
     - +0.088 ns
     - +0.060 ns
   * - Δ may be this much later
     - flat timing (typical from top-signoff-12)
     - +0.269 ns
     - +0.597 ns
     - +0.744 ns
   * - Δ may be this much earlier
     - flat timing (typical from top-signoff-12)
     - −0.212 ns
     - −0.188 ns
     - −0.147 ns
   * - Setup slack beyond the window
     - flat timing of top-route-24
     - +0.133 ns
     -
     - +0.465 ns
   * - Hold slack beyond the window
     - flat timing of top-route-24
     - +0.114 ns
     -
     - +0.151 ns
   * - Setup slack beyond the window
     - top-signoff-16
     - +0.142 ns
     - +0.339 ns
     - +0.465 ns
   * - Hold slack beyond the window
     - top-signoff-16
     - +0.143 ns
     - +0.161 ns
     - +0.166 ns

Keep Δ between −0.2 ns and +0.2 ns at every corner, the range that the
constraints hold. Release 1.6 leaves at least 0.257 ns at both ends at every
corner in flat timing, and at least 0.267 ns early and 0.276 ns late in its
sign-off (the rows marked 1.6). The other rows are those of releases 1.5 and
1.3, of the 1.1 candidate (top-route-22) and of release 1.1 (top-route-24),
which release 1.2 repeats. In release 1.0 the window allowed −0.12 ns to
+0.37 ns (top-route-21, slow corner).

Design review R10 asks for 0.2 ns at each end at every corner. The
constraints hold exactly that, so a layout that keeps less fails sign-off
and flat timing.

A neighbor clock that arrives earlier than this makes the strobe change
before E1 has passed, and one that arrives later makes it miss E2. Either way
the capture moves by one core cycle, and the block aligns ``clk_smp`` one
core cycle off the neighbors' sample edges. Where the capture flips between
two edges from pulse to pulse, ``MISMATCH_COUNT`` counts the flips and each
of those pulses is lost.

TopMetal2 grid and feed points
------------------------------

The chip must run TopMetal2 straps east to west over the block, across its
TopMetal1 straps:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Direction
     - East to west, along the chip's row and across the block's upright
       TopMetal1 straps
   * - Width
     - 10 µm for each strap
   * - Pitch
     - 210 µm for each net, VDD and VSS in pairs
   * - Offsets
     - VDD centred 30 µm and VSS 70 µm above the block's south edge, so
       10 straps of each net in release 1.3, the last at 1,920 µm (VDD) and
       1,960 µm (VSS); 11 in releases 1.0 to 1.2, the last at 2,130 µm and
       2,170 µm
   * - Feed points
     - Every crossing with a TopMetal1 strap of the same net: 440 for each
       net in release 1.3 (484 before), listed in
       ``signoff/xcor_top.feeds.toml``

The first and last pair fall on the top's south band and north strip, so
both nets reach the top's own cells there directly, and the pairs between
them cross the slices' straps, which the top's straps cover. Each crossing
needs a TopVia2 array over the full 4 µm by 10 µm overlap.

With the 440 feed points a net of releases 1.3 to 1.6 and release 1.6's
sustained workload of 95.32 mW (the slices at their own 14.54 mW), the top's
static drop is 2.14 mV (0.179%) on VDD and 1.22 mV (0.102%) on VSS in
top-signoff-34. Release 1.3 dropped 2.34 mV (0.195%) and 1.41 mV (0.118%)
at 94.93 mW (top-signoff-22). With release 1.1's 484 points and 96.03 mW, the top's static drop was 1.98 mV
(0.165%) on VDD and 1.62 mV (0.135%) on VSS in top-signoff-12, against 1.5%
for the top. The worst points lie at the west edge. In release 1.0, at
198 mW, the drop was 2.86 mV (0.238%) on VDD and 2.04 mV (0.170%) on VSS in
top-signoff-9. With every strap fed along its whole length an earlier layout
of the top dropped 0.14% (top-ir-1), so the grid above adds about a tenth of
a percent. ``make feed-points`` writes the points from the routed DEF and
fails when the committed table differs. On top-route-22 it found the
committed 484 points of each net (signoff-time-3), and on release 1.3's
top-route-26 the committed 440 (signoff-time-10).

East ports and their phase
--------------------------

The beam stream and the frame port run on ``clk_smp``, one edge in four of
``clk_core``. Each carries that clock's phase: ``beam_phase`` and
``frm_phase`` are ``clk_smp`` flops beside their data, launched under the same
output budgets (9.1 ns and 11.4 ns), and each toggles on every ``clk_smp``
edge. Once the block is aligned, the ``clk_smp`` edges are the
down-converter's sample edges. A receiver that runs on ``clk_core`` captures
the east ports on its own sample edges, and the phase output tells it that
those edges are the block's: it holds the opposite value at every correct
capture. Until the first ``smp_sync`` has aligned the block, its ``clk_smp``
edges need not be the neighbors' sample edges, and ``beam_valid`` stays low.

Register port
-------------

The register port is asynchronous. Each input must reach its first flop
within 20 ns, and ``reg_ack`` and ``reg_rdata`` reach their pins within 20 ns
of their flops. Hold is not checked on either side. Counted from the core
edge at which the first synchronizer stage sees ``reg_req`` high, the
address, direction and data are sampled after 4 core cycles (22.9 ns),
``reg_rdata`` is registered after 7 and ``reg_ack`` rises after 11 (62.9 ns).
``reg_ack`` falls 2 core cycles after the first stage sees ``reg_req`` low.
With up to 20 ns of input delay, one core cycle for the first stage to see
the level and 20 ns of output delay, you see ``reg_ack`` rise at most
108.6 ns after you raise ``reg_req`` and fall at most 57.1 ns after you
lower it. You must hold the address, direction and data until you see
``reg_ack`` high, and you can read ``reg_rdata`` as soon as you see it.

Readout and the receive-off time
--------------------------------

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

Reset and test mode
-------------------

``rst_n`` asserts asynchronously and is released through a two-flop
synchronizer on ``clk_core`` and a second stage beside each unit and slice,
so ``clk_core`` must run when ``rst_n`` rises. Every flop leaves reset at the
fourth core edge after ``rst_n`` rises. The first ``clk_acc`` edge follows two
core edges later and the first ``clk_smp`` edge four, eight core edges after
``rst_n`` rises. While ``rst_n`` is low, ``beam_valid``, ``frm_valid`` and
``reg_ack`` are low, ``beam_data`` is zero, ``beam_phase`` and ``frm_phase``
are low, and no port accepts a transfer. After release the block is idle and
unaligned, its registers hold their reset values, and the accumulator
memories keep their contents, which the next integration overwrites. The
first ``smp_sync`` after release aligns the clocks, and the first set that
``beam_valid`` marks is the one captured at the aligned edge.

With ``test_mode`` high the clock mux selects ``scan_clk``, every clock gate
passes every edge, and both reset stages are bypassed, so ``rst_n`` acts
directly on every flop. Shift with ``test_mode``, ``scan_en`` and ``rst_n``
held high. In functional operation ``test_mode`` and ``scan_en`` must stay
low for the whole time: the constraints time the functional mode with both
at 0, and the sign-off takes ``test_mode`` as static.

Scan chains
-----------

The top has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, all on
the north edge above the west region and clocked by ``scan_clk`` at 25 MHz
(40 ns). The tester changes its inputs from a tenth of the period on and
samples the outputs at 40% of it, as the shift-mode constraints state.
Chain c runs through a top segment and then through chain c%2 of slice
c/2.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Chains
     - Top segment
     - Slice chain
     - Length
   * - 0
     - 429 flops
     - ``u_slice0`` chain 0, 1,760 flops
     - 2,189
   * - 1 to 7
     - 437 or 438 flops
     - ``u_slice(c/2)`` chain c%2, 1,760 flops
     - 2,197 or 2,198

The lengths are those that ``make scan-top`` measured by shifting through
every chain of top-route-22, and ``make scan-slice`` through the two chains
of slice-route-12, both in signoff-time-3. They are the same as in release
1.0 (top-route-21), and in release 1.3 (top-route-26 and slice-route-14, in
signoff-time-10), whose stitching follows the cells' places on the new
outlines.

A lockup latch (``sg13g2_dllrq_1``, on the launching flop's clock) sits
wherever a chain passes from one clock tree to another: in each top chain
where its segment passes from ``clk_core`` to ``clk_smp`` and where it
enters its slice (16 in all), and in each slice where chain 0 passes from
``clk_core`` to ``clk_acc``. The register groups' clock gates add none,
because their branches belong to the ``clk_core`` tree. No chain ends on a
synchronizer's first stage. The slice's own chains (``scan_in[1:0]`` to
``scan_out[1:0]``) are reached only through the top.

Spare cells
===========

Both levels carry groups of spare cells, so that a logic fix can be made
later by changing metal alone. Every group holds the same cells, the kit's
smallest drives, and takes 165.1 µm² with its tie cells.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Instance names in group 07
   * - ``sg13g2_inv_1``
     - 2
     - ``spare_07_inv_1_a``, ``spare_07_inv_1_b``
   * - ``sg13g2_nand2_1``
     - 2
     - ``spare_07_nand2_1_a``, ``spare_07_nand2_1_b``
   * - ``sg13g2_nor2_1``
     - 2
     - ``spare_07_nor2_1_a``, ``spare_07_nor2_1_b``
   * - ``sg13g2_a21oi_1``
     - 1
     - ``spare_07_a21oi_1``
   * - ``sg13g2_xor2_1``
     - 1
     - ``spare_07_xor2_1``
   * - ``sg13g2_mux2_1``
     - 1
     - ``spare_07_mux2_1``
   * - ``sg13g2_buf_2``
     - 1
     - ``spare_07_buf_2``
   * - ``sg13g2_dfrbp_1``
     - 1
     - ``spare_07_dfrbp_1``
   * - ``sg13g2_tielo``
     - 3
     - ``spare_07_tielo_a`` to ``_c``, driving nets ``spare_07_low_a`` to ``_c``

The 22 inputs of a group are tied low, at most eight to a tie cell, and
every output is left open. The flop's clock is tied low, so it belongs to
no clock tree. It is no scan flop and is placed after the chains are
stitched, so no chain takes it, and the chains keep their lengths (1,760 in
each slice chain, 2,189 to 2,198 at the top, measured by ``make
scan-slice`` and ``make scan-top`` on spares-1-slice-20 and spares-1-top-40).
Its reset is tied low as well. With no clock edge ever arriving, the held
reset is what gives the flop a known state (Q at 0) in a four-state
simulation of the netlist and after power-up. Its D input is low like the
rest, which matches that state.

The groups are placed right after global placement, in every standard-cell
region, by free row area and at least one to a region, each at the legal
row spot nearest a point of an even grid over its region. The count is
``SPARE_GROUPS`` in each level's layout settings. The gates and tie
cells carry dont_touch, and so do the tie nets, so that timing repair
neither resizes nor removes them. The flop does not, because the clock tree
builder stops on a flop that it may not change. ``make spares`` checks on
both routed databases that every group is whole, unresized, tied and
unloaded, and writes the tables below from them (``flow/spare_table.tcl``).
The tables are generated, so edit the flow, not the tables.

Spare groups by region
----------------------

In the slice, ``band_0`` and ``band_1`` are the bands between the memories
of bank 0 and of bank 1, and ``east`` is the east column. The groups of
spares-1-slice-20 take 3,302 µm², 0.45 points of the slice's utilization.

.. include:: spares_xcor_slice.inc

At the top, ``west`` and ``east`` are the west and east regions. The north
strip holds logic only in its pockets above each slice's beam pins, where
the beam register copies stand, so ``north_0`` to ``north_3`` are the
pockets above ``u_slice0`` to ``u_slice3``. Those pockets are full, and
each of their groups stands in the strip rows right beside its pocket. The
south strip and the channels hold no logic and no spares. The groups of
spares-1-top-40 take 6,604 µm².

.. include:: spares_xcor_top.inc

Metal-only ECOs
---------------

A metal-only ECO may change signal routing on Metal1 to Metal5 and the vias
between them (Via1 to Via4). Every base layer (wells, implants, active,
poly and contacts) and every supply shape (the Metal1 rails, the Metal5 and
TopMetal1 straps and their vias) stays frozen, and TopMetal2 belongs to the
chip. Cells therefore keep their places, and a fix can use only the spare
gates that stand near it. Find the nearest ones by name and place, for
example every free NAND2 by ``get_cells spare_*_nand2_1_*``. Before you
rewire a spare, clear dont_touch on it and on its tie net, because the
database refuses to disconnect a pin from a net that carries it.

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
TopMetal1 straps comes on top of that. Both levels' drops are static.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level, run
     - ``VDD``
     - ``VSS``
     - Limit
   * - Slice, 1.4 to 1.6, slice-signoff-28
     - 1.11 mV (0.093%)
     - 1.03 mV (0.086%)
     - 1.5%
   * - Top, 1.6, top-signoff-34
     - 2.14 mV (0.179%)
     - 1.22 mV (0.102%)
     - 1.5%
   * - Slice, 1.3, slice-signoff-19
     - 1.22 mV (0.102%)
     - 0.64 mV (0.053%)
     - 1.5%
   * - Top, 1.3, top-signoff-22
     - 2.34 mV (0.195%)
     - 1.41 mV (0.118%)
     - 1.5%
   * - Slice, 1.1, slice-signoff-10
     - 1.04 mV (0.087%)
     - 0.79 mV (0.066%)
     - 1.5%
   * - Top, 1.1, top-signoff-12
     - 1.98 mV (0.165%)
     - 1.62 mV (0.135%)
     - 1.5%
   * - Slice, 1.0, slice-signoff-8
     - 1.38 mV (0.115%)
     -
     - 1.5%
   * - Top, 1.0, top-signoff-9
     - 2.86 mV (0.238%)
     - 2.04 mV (0.170%)
     - 1.5%

The slice is measured on its own supply pins and the top at the TopMetal2
feed points above. The top's analysis draws the slices' current at their
power from the slice's own sign-off, 14.54 mW each in releases 1.4 to 1.6,
14.64 mW in releases 1.1 and 1.3 and 38.32 mW in release 1.0.

The sustained workload is the bench's ``workload`` run (266.2 µs of
simulated time at the core period of 5.714 ns), and the sign-off takes the
power from the activity of that run, in functional mode at the typical
corner (1.20 V, 25 °C). The activity comes from a run without cell delays,
so glitch power is left out.

.. list-table:: Workload power, mW
   :header-rows: 1
   :widths: 36 13 13 13 12 13

   * - Part, run
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock network
   * - One slice, 1.4 to 1.6, slice-signoff-28 (activity of ``u_slice0``)
     - 14.54
     - 10.66
     - 3.88
     - 0.008
     - 3.06
   * - Top without its slices, 1.6, top-signoff-34
     - 37.16
     - 21.87
     - 15.28
     - 0.007
     - 7.75
   * - Block, 1.6, top-signoff-34
     - 95.32
     -
     -
     -
     -
   * - One slice, 1.3, slice-signoff-19 (activity of ``u_slice0``)
     - 14.64
     - 10.69
     - 3.94
     - 0.008
     - 3.14
   * - Top without its slices, 1.3, top-signoff-22
     - 36.37
     - 20.36
     - 16.01
     - 0.007
     - 5.86
   * - Block, 1.3, top-signoff-22
     - 94.93
     -
     -
     -
     -
   * - One slice, 1.1, slice-signoff-10 (activity of ``u_slice0``)
     - 14.64
     - 10.76
     - 3.87
     - 0.007
     - 3.19
   * - One slice, 1.0, slice-signoff-8
     - 38.32
     - 30.45
     - 7.86
     - 0.008
     - 8.67
   * - Top without its slices, 1.1, top-signoff-12
     - 37.48
     - 20.72
     - 16.75
     - 0.007
     - 6.10
   * - Top without its slices, 1.0, top-signoff-9
     - 44.72
     - 27.50
     - 17.21
     - 0.007
     - 7.44
   * - Block, 1.1, top-signoff-12
     - 96.03
     -
     -
     -
     -
   * - Block, 1.0, top-signoff-9
     - 198.0
     -
     -
     -
     -

The top's sign-off counts each slice with the power of the slice's own run,
58.16 mW for the four in releases 1.4 to 1.6 (4 × 14.54 mW). The top-only
figure is the sum of the power of the top's instances, in which the slices
count zero, so in release 1.6 it is 95.32 − 58.16 = 37.16 mW. The block's total is therefore an estimate that takes the activity
of one slice for all four. In release 1.0 the four slices differed by at most
0.17 mW on this workload, and ``u_slice0`` drew the most (power-1).

The clock network is the clock tree with its clock gates. In release 1.6 it
takes 3.06 mW of the slice's 14.54 mW (21%) and 7.75 mW of the top's own
37.16 mW (21%), of which the trunk's repeaters take 0.65 mW and the taps'
pads 0.33 mW (top-route-39).

Releases 1.1 to 1.6 have these power targets on the workload:

.. list-table::
   :header-rows: 1
   :widths: 16 12 15 15 15 11 16

   * - Part
     - Target of 1.1
     - Release 1.6
     - Release 1.3
     - Releases 1.1 and 1.2
     - Release 1.0
     - Result
   * - One slice
     - at most 28.7 mW
     - 14.54 mW (slice-signoff-28)
     - 14.64 mW (slice-signoff-19)
     - 14.73 mW (slice-signoff-13)
     - 38.32 mW
     - met
   * - Top without its slices
     - at most 35.8 mW
     - 37.16 mW (top-signoff-34)
     - 36.37 mW (top-signoff-22)
     - 36.14 mW (top-signoff-16)
     - 44.72 mW
     - missed by 1.36 mW in 1.6
   * - Block
     - at most 151 mW
     - 95.32 mW (top-signoff-34)
     - 94.93 mW (top-signoff-22)
     - 95.07 mW (top-signoff-16)
     - 198.0 mW
     - met

The slice and the block meet their targets with wide margins. The top's own
power misses its target, although it is 17% below release 1.0's. It moves by
up to 0.7 mW from one layout of the same RTL to the next, mostly in the clock
tree and the repair buffers. What remains is mostly the beamformer's eight
multiply-accumulators and their operands, which load on every core edge. The
miss stays open in the project's pending list with its figure. Releases 1.4
and 1.5 read 38.75 and 40.36 mW (top-signoff-27, top-signoff-32).

Clock pairs
===========

The worst slack of each pair of clocks across the hierarchy, from flat timing
(``make flat-timing``) of release 1.3's layouts (top-route-26 with its four
slices of slice-route-14, corner parasitics of both levels, in the clean
checkout of signoff-time-10). ``clk_acc`` and ``clk_smp`` share no path. The
table's source is the flat run's ``clock_pairs.txt``, which the flow writes.
The ``clk_smp`` to ``clk_core`` setup and slow-corner hold figures are the
``smp_sync`` capture, whose slack counts beyond its widened window (see The
smp_sync window); its fast-corner hold there is 0.137 ns, and the 0.119 ns
below is a beam weight register.

.. list-table:: Worst slack per clock pair, functional mode, ns
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Launch to capture
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``clk_core`` to ``clk_core``
     - 0.178
     - 2.002
     - 0.326
     - 0.094
   * - ``clk_core`` to ``clk_acc``
     - 0.359
     - 2.084
     - 0.494
     - 0.126
   * - ``clk_acc`` to ``clk_core``
     - 0.762
     - 3.382
     - 0.660
     - 0.245
   * - ``clk_acc`` to ``clk_acc``
     - 2.643
     - 7.651
     - 0.191
     - 0.055
   * - ``clk_core`` to ``clk_smp``
     - 0.494
     - 1.619
     - 0.242
     - 0.093
   * - ``clk_smp`` to ``clk_core``
     - 0.050
     - 0.470
     - 0.181
     - 0.119
   * - ``clk_smp`` to ``clk_smp``
     - 0.346
     - 1.229
     - 0.344
     - 0.083

In shift mode ``scan_clk`` to ``scan_clk`` keeps 16.615 ns (slow) and
17.798 ns (fast) of setup and 0.191 ns and 0.055 ns of hold.

Recovery and removal are met by at least 0.150 ns (removal from
``clk_core`` into ``clk_smp`` at the fast corner). The skew between related
clocks at their crossing flops is at most 0.623 ns (``clk_core`` to
``clk_smp``, a reset synchronizer's pair; 0.388 ns between data registers;
limit 0.7 ns), and within each clock 0.664 ns (``clk_core``), 0.646 ns
(``clk_smp``) and 0.491 ns (``clk_acc``), all at the slow corner. Release
1.1's layouts (top-route-22, the candidate) kept at least 0.060 ns of hold
and 0.069 ns of setup across the hierarchy, with a crossing skew of at most
0.495 ns and 0.643 ns within ``clk_smp``.

Exceptions
==========

Every exception of both levels is listed here, from the constraints
(``constraints/xcor_slice.sdc``, ``constraints/xcor_top.sdc``) and from the
sign-off configurations (``signoff/xcor_slice.toml``,
``signoff/xcor_top.toml``), with its reason and what backs it. The
assertions are in the RTL and run with ``make assertions``, and ``make
assertion-cases`` shows each of the three release assertions firing on a
damaged copy. No false path or clock group is set among ``clk_core``,
``clk_acc`` and ``clk_smp``. Neither configuration has a ``[[retimed]]`` or
a ``macro_pin`` entry.

Release 1.1 adds no timing exception. The ``smp_sync`` window is tightened
at both ends rather than excepted (see The smp_sync window). The enables of
the register groups' clock gates are timed against their gates' clock as
clock-gating checks, in both modes at both corners, and flat timing reports
the worst of them on its ``clock gate enables`` lines. In top-route-22 the 110 enable pins of the hierarchy
keep at least +0.242 ns of setup (``u_reg_file``'s scalar gate, slow corner)
and +0.493 ns of hold (fast corner); in release 1.3's top-route-26 they keep
+0.178 ns of setup (the ``clk_smp`` gate of the clock generator, slow
corner) and +0.440 ns of hold (a slice's operand gate, fast corner). The shift views leave ``scan_en`` free
only in the sessions that write them (design review R9), and sign-off still
holds it in shift mode as the table states.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Exception
     - What it covers
     - Reason
     - Backed by
   * - Case analysis, functional mode, both levels: ``test_mode`` 0,
       ``scan_en`` 0
     - The clock mux on ``clk_core``, the reset synchronizer in use, scan
       muxes and clock-gate test enables off
     - Both pins are held low in functional operation (see Reset and test
       mode).
     - The sign-off's equivalence, compared with ``scan_en`` at 0, and every
       bench run, which holds both low outside the ``testmode`` run.
   * - Case analysis, shift mode, both levels: ``test_mode`` 1, ``scan_en``
       1, ``rst_n`` 1
     - ``scan_clk`` on every flop, every gate open, scan data selected
     - The tester holds the three pins high while it shifts.
     - ``make scan-slice`` and ``make scan-top``, which shift through every
       chain with the three pins high.
   * - Case analysis, layout only, top: ``test_mode`` 0
     - The clock mux during synthesis and layout
     - Two clocks on the mux output stop the tree builder.
     - Not a sign-off mode. Sign-off and flat timing read the functional and
       shift modes.
   * - Reference register of the port budgets, timing ECO only, top
       (``budget_edge``)
     - Every port budget on ``clk_smp``, ``clk_core`` and ``scan_clk``
     - The slices' registers move the mean clock arrival later across the
       hierarchy. The ECO reads each slice's register count and clock
       latency from the slice's views and refers the budgets to the top
       register nearest the mean of both levels, as flat timing does.
     - Not counted as an exception by sign-off (16 in top-signoff-9 and in
       top-signoff-12).
       Sign-off and the hand-off views read no slice counts, so they refer
       the budgets to the mean of the top's own registers. Flat timing of
       top-route-22 passes in both modes.
   * - ``set_multicycle_path -setup 2 -from smp_sync``, top, functional
     - ``smp_sync`` (input delay on ``clk_smp``) into the ``clk_core`` flop
       ``sync_capture``, captured at E2 with hold at E1
     - The down-converter launches the strobe one core cycle after its
       sample edge, so it settles before the second core edge and the
       capture edge never moves (design review DR-1).
     - The bench's check at the port that every change of ``smp_sync``
       falls inside the capture window, bench runs with the strobe at 6.0
       and 10.3 ns, and both checks of the path in sign-off and flat timing
       with the window widened by 0.2 ns at each end (see The smp_sync
       window).
   * - ``set_max_delay 20 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       top
     - The register port's inputs to their first flops
     - The request passes a two-flop synchronizer, and the address,
       direction and data are held by the handshake until four core cycles
       after the first stage sees the request.
     - The crossing entries below, the sign-off's check of the 20 ns bound,
       and the bench's check on every access that ``reg_ack`` rises exactly
       at C0 + 11 with the value the register map holds.
   * - ``set_max_delay 20 -ignore_clock_latency`` and ``set_false_path
       -hold`` to ``reg_ack``, ``reg_rdata``, top
     - The register port's outputs from their last flops
     - The controller samples them asynchronously. Read data holds until
       the request falls, and the acknowledge rises four core cycles after
       it (DR-7).
     - The bench's check on every read that ``reg_rdata`` did not change in
       the four core cycles before ``reg_ack`` rose and holds until
       ``reg_ack`` falls.
   * - ``set_multicycle_path -setup 2`` and ``-hold 1`` from
       ``u_register_reset`` stage 2 to the register file's ``clk_core``
       flops, top, functional (within ``clk_core``)
     - The register unit's reset release into the register file
     - No write, address or data reaches the register file in the first
       three core cycles after release, and no read data is taken in the
       first six, so the staged set holds and the read pipeline refills
       whichever of two edges releases a flop.
     - The assertions ``register_file_quiet`` and ``register_read_late``
       (``xcor_top``), and their assertion cases.
   * - ``set_multicycle_path -setup -start 4`` and ``-hold -start 3`` from
       the six unit reset synchronizers to ``clk_smp``, top, functional
     - Each unit's reset release into every ``clk_smp`` flop and the active
       set's clock gate
     - The units leave reset on the same core edge, and the first
       ``clk_smp`` edge after release comes four core edges later.
     - The assertions ``smp_after_release`` (``xcor_clock_gen``) and
       ``units_leave_reset_together`` (``xcor_top``), the assertion case of
       the first, and the ``testmode`` run's check of the first ``clk_smp``
       edge.
   * - ``set_max_delay 20 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_n``, top, functional
     - ``rst_n`` into the reset synchronizer
     - The reset asserts asynchronously and reaches only the synchronizer,
       which retimes its release.
     - The reset crossing entry below and the bench's ``reset`` run with
       its release sequence.
   * - ``[[crossing]]`` synchronizer: ``reg_req``, top
     - The request into ``clk_core``
     - The controller's request is asynchronous and passes a two-flop
       synchronizer.
     - The sign-off's crossing check of the synchronizer's structure.
   * - ``[[crossing]]`` qualified: ``reg_addr``, ``reg_write``,
       ``reg_wdata``, top
     - The held address, direction and data
     - They are held by the four-phase handshake and sampled four core
       cycles after the synchronized request.
     - The bench's register-port checks (above).
   * - ``[[crossing]]`` reset: ``rst_n``, top, functional
     - The asynchronous reset
     - It asserts asynchronously and is released through the reset
       synchronizer on ``clk_core``.
     - The sign-off's crossing check, and the bench's reset runs.
   * - ``[[crossing]]`` static: ``test_mode``, both levels
     - The test-mode pin
     - The tester holds it for a whole test, and it is 0 in functional use.
     - Listed with its reason, which the sign-off does not verify. The
       ``testmode`` run covers the change between test and functional mode.
   * - ``[[inserted]]`` ``scan_in*``, ``scan_out*``, held ``scan_en`` 0,
       both levels, and ``u_slice*/scan_in*`` 0 at the top
     - The scan ports, which the RTL declares and ties low
     - Scan flops and chains are inserted in the layout flow, and each slice
       chain is entered from a top segment that the layout stitches.
     - The sign-off's equivalence with those pins held, and ``make
       scan-slice`` and ``make scan-top``.
   * - ``[[allow]]`` latches ``scan_lockup_*``, both levels
     - The lockup latches of the scan chains, 1 in the slice and 16 at the
       top
     - A chain passes from one clock tree to another at each of them.
     - ``make scan-slice`` and ``make scan-top``, which shift through them.
   * - ``[[coverage.exclude]]`` ``default: begin`` in ``xcor_reg_port``, top
     - The register port's unused state codes
     - The port's state has six of eight codes, and no input sequence from
       reset reaches the other two.
     - The reason alone. The gate-level runs from random start states pass.
   * - ``[[coverage.exclude]]`` ``default: begin`` in ``xcor_sequencer``, top
     - The window state's unused code
     - The window state has three of four codes, and no input sequence from
       reset reaches the fourth.
     - As above.
   * - ``[decks] extra_rules = false``, top
     - The kit's extra DRC rules
     - They take over an hour on a die of this size, and the release leaves
       them out of a block over 10,000 cells. The main rules run in full.
     - The slice's own sign-off runs the extra rules (slice-signoff-10
       in release 1.1, slice-signoff-9 in release 1.0).

The sign-off asks for a proof or an assertion behind each multicycle
(``xcor_top.sdc`` of release 1.0, lines 152, 230, 231, 252 and 254, in
top-signoff-9), and the table gives it for each. In release 1.1 the same
multicycles stand at lines 162, 243, 244, 265 and 267 (top-signoff-12). The
one inside a single clock is the register unit's release, backed by two
assertions. The ``smp_sync`` multicycle rests on the down-converter's launch
timing, which the bench checks at the port and which your timing must keep
(see The smp_sync window).
