=====================================
Foothill-XCOR interface specification
=====================================

This document specifies what you see at the ports of ``xcor_top`` and
``xcor_slice``. A testbench can be written from it alone. The design behind
it is in the specification.

Conventions
===========

``clk_core`` runs at 175 MHz (T = 5.714 ns). The neighbors' sample edges come
every four core cycles (22.856 ns). Once the block is aligned, ``clk_smp``
rises on exactly those edges, and they are called sample edges here. ``LAGS``
is the number of lags per pair (8 planned, 6 to 8 accepted). All data words are
two's complement unless stated otherwise. Bit ranges are written [msb:lsb].

Ports of xcor_top
=================

Budgets are input or output delays, minimum and maximum, against the clock
named. They are counted from the mean clock arrival at the registers behind
the ports. Every output comes straight from a flop, except ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 16 20 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - 175 MHz
     - Core clock from the chip clock generator.
   * - ``scan_clk``
     - in
     - 1
     - 
     - 25 MHz
     - Shift clock, used only when ``test_mode`` is high.
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - Reset, active low. Asserts asynchronously, released inside on
       ``clk_core``.
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - High for scan. Low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - 
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - 
     - Scan chain outputs. Low in the RTL until the chains are stitched.
   * - ``smp_data``
     - in
     - 128
     - ``clk_smp``
     - 0 to 10.3 ns
     - Sample set. Subarray s at [16s+15:16s] = {I[7:0], Q[7:0]}.
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - 0 to 10.3 ns
     - The sample set is valid.
   * - ``smp_sync``
     - in
     - 1
     - ``clk_smp``, captured on ``clk_core``
     - 6.0 to 10.3 ns
     - Pulse-sync strobe. The block acts on its rising edge.
   * - ``beam_data``
     - out
     - 96
     - ``clk_smp``
     - 0 to 9.1 ns
     - Eight beams. Beam m at [12m+11:12m] = {I[5:0], Q[5:0]}. Zero when
       ``beam_valid`` is low.
   * - ``beam_valid``
     - out
     - 1
     - ``clk_smp``
     - 0 to 9.1 ns
     - The beams are valid.
   * - ``beam_phase``
     - out
     - 1
     - ``clk_smp``
     - 0 to 9.1 ns
     - Toggles on every ``clk_smp`` edge.
   * - ``frm_data``
     - out
     - 64
     - ``clk_smp``
     - 0 to 11.4 ns
     - Frame word.
   * - ``frm_valid``
     - out
     - 1
     - ``clk_smp``
     - 0 to 11.4 ns
     - A frame word is offered.
   * - ``frm_start``
     - out
     - 1
     - ``clk_smp``
     - 0 to 11.4 ns
     - The word is a frame header.
   * - ``frm_end``
     - out
     - 1
     - ``clk_smp``
     - 0 to 11.4 ns
     - The word is the last of its frame.
   * - ``frm_ready``
     - in
     - 1
     - ``clk_smp``
     - 0 to 11.4 ns
     - The receiver takes the word.
   * - ``frm_phase``
     - out
     - 1
     - ``clk_smp``
     - 0 to 11.4 ns
     - Toggles on every ``clk_smp`` edge.
   * - ``reg_req``
     - in
     - 1
     - async
     - 20 ns max to the first flop
     - Register request, through a two-flop synchronizer.
   * - ``reg_write``
     - in
     - 1
     - async, held
     - 20 ns max to the first flop
     - High for a write, low for a read.
   * - ``reg_addr``
     - in
     - 8
     - async, held
     - 20 ns max to the first flop
     - Word address.
   * - ``reg_wdata``
     - in
     - 16
     - async, held
     - 20 ns max to the first flop
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``clk_core`` flop
     - 20 ns max from the last flop
     - Register acknowledge.
   * - ``reg_rdata``
     - out
     - 16
     - ``clk_core`` flop
     - 20 ns max from the last flop
     - Read data.

Hold is not checked on the register port. The scan ports have no budget in the
specification's limits and are timed in shift mode only.

For scan shift, hold ``test_mode``, ``scan_en`` and ``rst_n`` high and clock
``scan_clk``. The reset synchronizer is bypassed in test mode, so ``rst_n``
acts directly. Chain c runs through top segments and then through chain c%2
of slice c/2. The Foothill-XCOR integration notes, Scan chains, give the
chain lengths.

Ports of xcor_slice
===================

Integrators place four slices. Slice i serves global pairs 4i to 4i+3 as local
pairs 0 to 3. The top passes no parameter to the slice, so the slice's
``LAGS`` default must equal the top's.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Core clock, ``scan_clk`` in shift mode.
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized reset (asynchronous assertion, release on
       ``clk_core`` already done).
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top.
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs, low in the RTL.
   * - ``smp_phase``
     - in
     - 2
     - The value the top's phase count takes in the next core cycle. Once
       registered, the slice's copy equals the top's count. Free while
       ``test_mode`` is high.
   * - ``beam_data``
     - in
     - 96
     - The eight beams from the top's beam register, laid out as on the east
       pins. Zero for an invalid sample set.
   * - ``seq_sample``
     - in
     - 1
     - The set on ``beam_data`` lies inside a gate of an active window.
   * - ``seq_gate_end``
     - in
     - 1
     - The set is the 16th of its gate.
   * - ``seq_gate``
     - in
     - 6
     - Gate index of the set.
   * - ``seq_first``
     - in
     - 1
     - The window is the first pulse of its integration. Its gate sums are
       written, not added.
   * - ``cfg_pair_a``
     - in
     - 12
     - Beam A of local pair p at [3p+2:3p].
   * - ``cfg_pair_b``
     - in
     - 12
     - Beam B of local pair p at [3p+2:3p].
   * - ``rd_valid``
     - in
     - 1
     - A read request in this sample period. The same word must not be
       requested in two sample periods running, because the second read
       would meet the first read's clearing write on one address in one
       ``clk_acc`` cycle.
   * - ``rd_pair``
     - in
     - 2
     - Local pair of the request.
   * - ``rd_lag``
     - in
     - 3
     - Lag of the request. Bit 2 selects the bank.
   * - ``rd_gate``
     - in
     - 6
     - Gate of the request.
   * - ``rd_data``
     - out
     - 64
     - {I[31:0], Q[31:0]} of the accumulator read. Zero when no read is
       answered. A lag at or above ``LAGS`` returns the memory's word
       there, which no integration writes, and clears it like any read.

The top launches ``beam_data``, ``seq_``, ``cfg_`` and ``rd_`` on the core edge
where its phase count becomes 0, and they hold for the whole sample period.
The ``seq_`` signals describe the set on ``beam_data`` in the same period. The
slice registers every input on ``clk_core`` and drives every output from a
``clk_core`` flop. A read request launched at ``clk_smp`` edge k is answered on
``rd_data`` so that the top captures it at edge k+2, exactly two sample periods
later. ``rd_data`` is loaded at the core edge that ends phase 1 of period k+1,
two core cycles after a sample edge, and holds until the same edge of period
k+2, so it is stable across the top's capture edge. The ``seq_`` signals go out
with the beams they describe, so ``seq_sample`` first rises with the beams of
sample G (see Gates and integrations), three sample periods after that sample
was captured. Every path between
the top and a slice is a single-cycle path between ``clk_core`` and ``clk_smp``
at the closest edges, without multicycle or false path.

Sample input
============

The neighbor launches one sample set after each sample edge, within the
``smp_data`` budget, and the block captures it at the next sample edge. A set
with ``smp_valid`` low enters the beamformer as zero. It still takes its sample
period, so gates and lags always count sample periods.

``smp_sync`` must follow these rules:

* It rises 6.0 to 10.3 ns after a sample edge, called E0 for that strobe.
* It stays high for at least one core cycle and at most one sample period.
* It stays low for at least one core cycle between strobes.

Sample 0 of a window is the set that the neighbor launches after E0. Core
edges after E0 are called E1, E2 and so on.

Beam stream
===========

Beam m (0 to 7) has direction m/2 and half m%2. It uses subarrays
s = 4·(m%2) + k for k = 0 to 3 with the active weights w[m][k]:

* sum = Σ x_s · w[m][k], complex and exact, with
  re = xI·wI − xQ·wQ and im = xI·wQ + xQ·wI,
* with S = ``SHIFT``, r = v when S is 0, else r = (v + 2^(S−1)) >>> S
  (arithmetic shift, rounding half up), for v the real and the imaginary part,
* each part is saturated to [−31, +31],
* the beam is {rI[5:0], rQ[5:0]}.

A set that the block captures at ``clk_smp`` edge k leaves on ``beam_data`` at
edge k+3. A set that you launch after sample edge S is therefore captured at
S + 1 period and can be taken by the recorder at S + 5 periods. The latency
is three periods with the same count after every reset and pulse sync.

``beam_valid`` is the set's ``smp_valid``, except that it stays low until the
first alignment after reset has ended. The first set that can be marked valid
is the one captured at the aligned edge, the first ``clk_smp`` edge after E3
of the first rise. That is E4 when ``clk_smp`` already rises on the
neighbors' sample edges, and E8 otherwise. ``beam_data`` is zero whenever
``beam_valid`` is low. ``beam_phase`` toggles on every ``clk_smp`` edge. When the
block is aligned it therefore toggles on the sample edges. There is no
back-pressure on the beam stream.

After a mismatch the block cannot tell which earlier sets were captured at a
misaligned edge. It passes them on as captured. From the set captured at the
aligned edge on, the stream is correct again.

Frames
======

After an integration the framer sends one frame for each pair and gate, pair
0 to 15 in the outer order and gate 0 to 63 in the inner. A frame is one
header word and ``LAGS`` lag words, lag 0 first.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Value
   * - [63:32]
     - BSN
     - Block sequence number of the integration.
   * - [31:24]
     - 
     - 0
   * - [23:16]
     - LAGS
     - Lags per pair.
   * - [15:12]
     - 
     - 0
   * - [11:8]
     - pair
     - Pair index, 0 to 15.
   * - [7:6]
     - 
     - 0
   * - [5:0]
     - gate
     - Gate index, 0 to 63.

Lag word k holds {I[31:0], Q[31:0]} of the pair, gate and lag k.
``frm_start`` is high with the header word and ``frm_end`` with the last lag
word.

A word transfers at a ``clk_smp`` edge where ``frm_valid`` and ``frm_ready`` are
both high. While ``frm_valid`` is high and ``frm_ready`` is low, ``frm_data``,
``frm_start`` and ``frm_end`` hold. They are free while ``frm_valid`` is low.
``frm_valid`` does not wait for ``frm_ready`` and stays high until its word
transfers. If ``frm_ready`` stays high through a readout, one word transfers
in every sample period from the first header to the last word. A readout is then exactly 16 × 64 × (``LAGS`` + 1) periods long
(9,216 at ``LAGS`` = 8). ``frm_phase`` toggles on every ``clk_smp`` edge.

The accumulator of pair P, gate g and lag k is the sum, over the pulses of
the integration, of that pulse's gate sum. It is kept as a 32-bit value that
wraps. Every accumulator is read exactly once and cleared behind the read.

Gates and integrations
======================

The gate start is G = ``GATE_START``, or ``LAGS`` when ``GATE_START`` is below
``LAGS``. Gate g (0 to 63) covers samples G + 16g to G + 16g + 15 of the
window, and a window ends after its sample G + 1,023.

For pair P with beams A and B from ``PAIR`` P, lag k and sample n, the product
is a[n]·conj(b[n−k]) with re = aI·bI + aQ·bQ and im = aQ·bI − aI·bQ. Here
b[n−k] is beam B of the set k sample periods earlier, valid or not. The gate
sum is the sum of the 16 products of the gate, 16 bits each for I and Q.

The first window of an integration writes its gate sums into the
accumulators, and the later windows add theirs. An integration has
``INT_LENGTH`` windows (0 counts as 1).

The readout follows the last window on a fixed schedule. Counted from the
sample edge L on which you launch the last sample of the integration's last
window, and with ``frm_ready`` high:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Sample edge
     - Event at the ports
   * - L + 42
     - The first header word is offered on ``frm_data``.
   * - L + 41 + 16 × 64 × (``LAGS`` + 1)
     - The last lag word is offered. It transfers at the next edge.
   * - L + 43 + 16 × 64 × (``LAGS`` + 1)
     - The block sequence number has incremented (one sample period after
       the last transfer), and the sequencer is idle.

At ``LAGS`` = 8 the last edge is L + 9,259 (211.6 µs), and at ``LAGS`` = 6 it is
L + 7,211 (164.8 µs). Before the first header the block waits 32 sample
periods for the last gate to drain. A stall on ``frm_ready`` delays every later
event by its length.

The active set (weights, pair map, ``INT_LENGTH``, ``GATE_START`` and ``SHIFT``)
changes only at the start of an integration, and only when a commit is
pending. It is copied at the sample edge that captures sample 0 of the
integration's first window, and the new set applies from that sample on: its
beams, its gates and its ``GATE_START``. The sets captured before it are
formed with the old set. The gate start floor means that the first gate's
products use only beams formed with the new set.

Pulse sync outcomes
-------------------

At every detected rise of ``smp_sync``, the phase is checked first and the
sequencer second. The sequencer takes the strobe at E4, the sample edge that
captures its sample 0. A strobe has exactly one of these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - When the rise is detected
     - Outcome
   * - First rise after reset
     - Aligns the clocks. Not integrated, not counted. Sets ``STATUS``
       aligned.
   * - Phase differs from the aligned value
     - Realigns and increments ``MISMATCH_COUNT``. Not integrated. An
       integration that is still collecting windows is abandoned: the
       sequencer goes idle with the same BSN, and the next strobe that finds
       it idle starts the integration again. A window that is running stops
       at once. In the drain wait, the readout or idle, only the clocks are
       realigned.
   * - Aligned, sequencer idle, no window running, framer not busy
     - Starts an integration, and this window is pulse 0.
   * - Aligned, integrating, no window running
     - Starts the next window of the integration.
   * - Aligned, a window running
     - Not integrated. Increments ``OVERLAP_COUNT``. The running window
       continues.
   * - Aligned, during the drain wait or the readout, or while the framer
       finishes its last frame after a restart
     - Not integrated. Increments ``DROP_COUNT``.
   * - Aligned, taken at the same sample edge as a restart or a mismatch
     - Not integrated and not counted.

A window runs from the sample edge that captures its sample 0 until the
sequencer has passed its last sample, sample G + 1,023. That is four sample
periods after you launch the last sample, so a strobe whose sample 0 you
launch within four sample periods after the last sample of the running window
counts as an overlap. The next window starts only from a strobe whose E0 is
at least five sample periods after that sample, which makes the shortest
pulse repetition interval G + 1,028 sample periods. A window runs until the
sample edge that takes a restart or a mismatch.

A strobe that finds a mismatch is taken by the sequencer at E8, one sample
edge later than an aligned strobe. The mismatch is detected in the cycle
from E2 to E3 and reaches the sequencer from E3 on, and the held count puts
the block's next sample edge after E3 on E8 in every alignment case of the
specification (Pulse sync capture and alignment). The sequencer judges a
strobe by its state in the sample period before the edge that takes it. A
window therefore still counts as running at the edge at which it ends, for a
mismatch as for an overlap. Counted from the sample edge L on which you
launch the window's last sample, the sequencer passes that sample in the
period from L + 4 to L + 5, and the window ends at L + 5, where the drain
wait of a last window starts.

The table gives the outcome of a mismatched strobe whose E0 is L + k, for L of
an integration's last window. Here k counts the neighbor's sample periods,
including the one that it lengthened. The block keeps its own sample edges
until the realignment, so E8 is its sample edge L + k + 2.

.. list-table:: Mismatch after the last sample of an integration
   :header-rows: 1
   :widths: 10 20 24 46

   * - E0
     - Taken at
     - Sequencer before that edge
     - Outcome
   * - L + 1
     - L + 3
     - last window running
     - Abandoned.
   * - L + 2
     - L + 4
     - last window running
     - Abandoned.
   * - L + 3
     - L + 5, where the window ends
     - last window running
     - Abandoned. The mismatch wins over the window's end.
   * - L + 4
     - L + 6
     - drain wait
     - Kept. Only the clocks are realigned.
   * - L + 5
     - L + 7
     - drain wait
     - Kept. Only the clocks are realigned.

Each of these strobes increments ``MISMATCH_COUNT`` by one and leaves
``DROP_COUNT`` and ``OVERLAP_COUNT`` as they are. An abandoned integration
sends no frame. ``STATUS`` bit 2 falls at the edge that takes the mismatch,
and BSN keeps its value, so the next strobe that finds the sequencer idle
starts the integration again with the same BSN. Its first window writes every
accumulator, so its frames hold only its own windows. A kept integration
sends its 1,024 frames with its BSN, and BSN increments after the readout,
as for an integration without a mismatch.

A rise during an alignment is checked like any other. While the count is
held it already leads to the aligned edge, so a strobe on the same sample
grid matches and follows the aligned rows. A strobe off that grid realigns to
itself and counts a mismatch. The sequencer is idle again one sample period
after the edge at which the last word of the readout transfers. A strobe
whose E0 is that later edge or after starts the next integration. One whose
E0 is earlier, the transfer edge included, is dropped.

The radar must therefore leave at least 16 × 64 × (``LAGS`` + 1) + 43 sample
periods (9,259 periods, 211.6 µs at ``LAGS`` = 8) from the sample edge on which
the last sample of an integration's last window is launched to the E0 of the
next strobe, or pulses are dropped.

Register port
=============

Handshake
---------

The port uses a four-phase handshake:

#. You set ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``.
#. You raise ``reg_req``.
#. The block raises ``reg_ack``.
#. You lower ``reg_req``.
#. The block lowers ``reg_ack``.

You must keep ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable from the rise
of ``reg_req`` until you see ``reg_ack`` high. You must not raise ``reg_req``
again until you see ``reg_ack`` low. Each input reaches its first flop within
20 ns. Counted in core edges after the edge C0 at which the first
synchronizer stage sees ``reg_req`` high, the block acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Core edge
     - Action
   * - C0 + 4
     - The address, direction and data are sampled. Four core cycles
       (22.856 ns) cover up to 20 ns of skew between ``reg_req`` and them.
   * - C0 + 5
     - A write takes effect. For a read, the address is copied beside each
       group of eight staged words.
   * - C0 + 6
     - For a read, each group's word is registered with the value the
       register held in the cycle before this edge.
   * - C0 + 7
     - For a read, ``reg_rdata`` is registered.
   * - C0 + 11
     - ``reg_ack`` rises, four core cycles after ``reg_rdata``.

``reg_ack`` falls at the second core edge after the first synchronizer stage
sees ``reg_req`` low. Both counts are exact, not bounds. ``reg_rdata`` is zero
from reset until the first read, and changes only when a read registers it, so
it holds from C0 + 7 until the next read, at least until ``reg_ack`` falls.
After a write it keeps the data of the last read.

Every address is acknowledged. Unlisted addresses read 0 and ignore writes.
Unused bits read 0. Writes to read-only registers are ignored.

Register map
------------

Addresses are 8-bit word addresses, and data is 16 bits.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5843
     - [15:0] block identifier.
   * - 0x01
     - ``CONTROL``
     - WO, reads 0
     - 
     - [0] ``COMMIT``: mark the staging set complete. [1] ``RESTART``:
       restart the integration.
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [0] commit pending, [1] aligned, [2] integrating, [3] framer busy,
       [4] window running.
   * - 0x03
     - ``INT_LENGTH``
     - RW, staged
     - 1
     - [15:0] pulses per integration, 1 to 65,535. 0 acts as 1.
   * - 0x04
     - ``GATE_START``
     - RW, staged
     - ``LAGS``
     - [15:0] samples from sample 0 to the first sample of gate 0. Values
       below ``LAGS`` act as ``LAGS``.
   * - 0x05
     - ``SHIFT``
     - RW, staged
     - 0
     - [3:0] requantizer shift.
   * - 0x06
     - ``BSN_LOW``
     - RO
     - 0
     - [15:0] BSN[15:0] of the integration in progress or the next one.
   * - 0x07
     - ``BSN_HIGH``
     - RO
     - 0
     - [15:0] BSN[31:16].
   * - 0x08
     - ``MISMATCH_COUNT``
     - RO
     - 0
     - [15:0] strobes that found a phase mismatch, saturating at 65,535.
   * - 0x09
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] strobes dropped in the drain wait, the readout, or while the
       framer finishes its last frame after a restart, saturating.
   * - 0x0A
     - ``OVERLAP_COUNT``
     - RO
     - 0
     - [15:0] strobes inside a running window, saturating.
   * - 0x0B
     - ``LAGS``
     - RO
     - ``LAGS``
     - [15:0] lags per pair.
   * - 0x40 + 4m + k
     - ``WEIGHT`` m, k
     - RW, staged
     - 0
     - Beam m (0 to 7), subarray k (0 to 3). [11:6] wI, [5:0] wQ.
   * - 0x80 + P
     - ``PAIR`` P
     - RW, staged
     - A = B = P%8
     - Pair P (0 to 15). [6:4] beam A, [2:0] beam B.

Reads of staged registers return the staging value. The active set is not
readable. At reset the active set equals the staging reset values.

The ``STATUS`` bits mean:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - High
   * - 0
     - commit pending
     - From a ``COMMIT`` write until the integration start that applies it,
       or until a staging write cancels it.
   * - 1
     - aligned
     - From the first rise of ``smp_sync`` after reset (set at E3). Only
       reset clears it.
   * - 2
     - integrating
     - While the sequencer collects the windows of an integration or waits
       for the drain, from the integration's start until the readout starts.
       It falls at once when a mismatch abandons the integration or a restart
       is taken.
   * - 3
     - framer busy
     - From the end of the drain wait until the last word of the readout has
       transferred, including the frame that finishes after a restart. A
       restart taken before any header has been offered ends it at the edge
       that takes the restart.
   * - 4
     - window running
     - While a window runs, as in Pulse sync outcomes. A window runs until
       the sample edge that takes a restart or a mismatch.

BSN is 32 bits and is read in two halves that are not captured together. To
read it, read ``BSN_HIGH``, ``BSN_LOW`` and ``BSN_HIGH`` again, and repeat if the
two high halves differ.

Commit
------

A write of 1 to ``CONTROL`` bit 0 sets the commit pending bit. At the next
integration start the staging set is copied into the active set and the bit
clears. Any write to a staged register (weight, pair, ``INT_LENGTH``,
``GATE_START`` or ``SHIFT``) clears a pending commit. Only a commit written after
the last staging write activates the set. A write to ``CONTROL`` does not
cancel a commit.

The deciding edge is the sample edge at which the integration starts, which is
the first sample edge after the strobe's capture at E2 (E4 when aligned). A
commit that takes effect in a core cycle before that edge is applied to the
integration. A commit that takes effect on that edge or later stays pending
for the next integration start. At
the ports this gives two guarantees:

* A commit whose ``reg_ack`` you have seen high before the strobe rises is
  applied to the integration that the strobe starts.
* A commit whose ``reg_req`` you raise after the strobe rises is not applied
  to it.

Between these two, either outcome can be seen. ``STATUS`` bit 0, read after the
start, shows which.

Resets
======

While ``rst_n`` is low, ``beam_valid``, ``frm_valid`` and ``reg_ack`` are low,
``beam_data`` and ``reg_rdata`` are zero, and ``beam_phase`` and ``frm_phase``
are low. No port accepts a transfer. ``rst_n`` is released through a two-flop
synchronizer and a second stage beside each unit and slice, so every flop of
the block leaves reset at the fourth core edge after ``rst_n`` rises. In the rest of this
document, release means that edge. The first ``clk_acc`` edge follows two core
edges after release and the first ``clk_smp`` edge four, which is eight core
edges after ``rst_n`` rises. In test mode both stages are bypassed.

``clk_smp`` runs at the core rate while the first synchronizer holds, which is
while ``rst_n`` is low and for two core edges after it rises, and the active
configuration's clock gate is open in reset. Every sample-clock flop that has
a reset is then cleared by clock edges as well as by its reset level, which a
simulation from a random power-up state needs. ``clk_smp`` stops two core
edges before release, and ``clk_acc`` does not run in reset.

After release the block is unaligned and idle. Registers hold their reset
values, the counters and BSN are 0, and no commit is pending. The accumulator
memories keep their contents, which the next integration overwrites. The
first strobe after release aligns the clocks.

The ``RESTART`` command returns the sequencer to idle, sets BSN to 0 and
clears the pulse count. The sequencer takes it at the next sample edge. An
integration in progress is abandoned, and a window that is running stops at
once. A readout in progress finishes the frame whose header has been
offered on ``frm_data``, through ``frm_end`` and under ``frm_ready``, and sends
no further frame. Registers, counters, the commit pending bit, the alignment
and the clocks are left as they are.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Staging write taking effect on the integration's start edge
     - The integration copies the staging set and pending bit as they were
       before that edge. The write then lands in staging and clears any
       pending bit.
   * - Commit taking effect on the integration's start edge
     - The commit is not applied to this integration. It stays pending for
       the next start.
   * - Staging write during an integration
     - Changes staging only. The active set holds to the end of the
       integration.
   * - ``COMMIT`` and ``RESTART`` in one write
     - Both act. The sequencer goes idle and the commit stays pending.
   * - Restart during a readout
     - The frame whose header has been offered completes through
       ``frm_end``. A header launched on the edge that takes the restart
       counts as offered. No further frame is sent. Strobes taken before that
       frame has transferred are dropped and counted in ``DROP_COUNT``. A
       restart taken at the edge where BSN would increment leaves it at 0.
   * - Restart or mismatch during a window
     - The window stops at once, and the next aligned strobe starts an
       integration.
   * - Restart and strobe close together
     - Both are taken by the sequencer at a sample edge. If the restart is
       taken first, the strobe starts an integration with BSN 0. If both are taken at the same edge, the
       restart wins and the strobe is lost without a count. If the strobe is
       taken first, the restart abandons the integration it started and
       stops its first window. At the ports the order is free within
       one sample period.
   * - Strobe during an alignment
     - Checked like any other rise, as in Pulse sync outcomes.
   * - Strobe inside a window, during the drain wait or the readout, or with
       a mismatch
     - As in Pulse sync outcomes.
   * - ``frm_ready`` low for a long time
     - The framer holds its word and stops reading. Nothing is lost. The
       readout lasts longer, and strobes meanwhile are dropped and counted.
       The beam stream is not affected.
   * - Counter at 65,535
     - ``MISMATCH_COUNT``, ``DROP_COUNT`` and ``OVERLAP_COUNT`` stay at 65,535.
       Only reset clears them.
   * - Counter update and a read of it in the same cycle
     - ``MISMATCH_COUNT`` is updated at E3 of the strobe, and ``DROP_COUNT``
       and ``OVERLAP_COUNT`` at the sample edge that takes the strobe. The
       order is free. The read returns the old or the new value.
   * - Reset during a readout
     - ``frm_valid`` falls at once and the frame is cut without ``frm_end``.
       You must discard a frame cut by reset. No readout follows.
   * - Reset during a register handshake
     - ``reg_ack`` falls. A write not yet sampled is lost, and every register
       returns to its reset value anyway. A ``reg_req`` held through reset is
       ignored until it has been seen low. Keep it low for at least two core
       cycles before you raise it again, because no acknowledge shows when it
       has been seen low.
   * - Register access in the first cycle after reset
     - Accepted normally if ``reg_req`` rises at or after release. A request
       that is high at the core edge before release is held through reset and
       ignored until it has been seen low. A request that rises between that
       edge and release may be taken or ignored, because the synchronizer
       shows ``reg_req`` one core edge late.
   * - Strobe in the first cycle after reset
     - Taken as the first rise and used for alignment, if ``smp_sync`` was low
       at release (the fourth core edge after ``rst_n`` rises). A strobe that
       is already high at release is not a rise and is ignored. The first
       rise after it aligns the clocks.
   * - Samples and ``frm_ready`` in the first cycle after reset
     - Accepted by the ports. ``beam_valid`` stays low until the first
       alignment ends, and no frame is offered before an integration ends.
