bench-release15-1: commit inside an integration, restart in a readout, slice check in test mode
===============================================================================================

Release 1.4's RTL broke two rules of the interface specification and tripped one slice assertion in
test mode. A ``COMMIT`` written during an integration changed the gate start of its later windows, so
their gates covered other samples than the first window's. After a restart in a readout the framer
stayed busy for about ten periods after its last frame, and strobes that should have started an
integration were dropped. The slice's ``clk_acc`` spacing assertion fired when ``smp_phase`` carried
shift data in test mode. The mends are in 15054e9, and the tests that show each fault are in 5692224.

Cause and fix
-------------

The sequencer loaded each window's lead count from the staged ``GATE_START`` whenever a commit was
pending, while only the window start that is also an integration start copies the staging set into
the active set. It now takes the staged value only at an integration start with a commit pending.
Every other place where a staged value could reach the datapath was checked: the register file drives
only the active weights, pair map, ``INT_LENGTH``, ``GATE_START`` and ``SHIFT`` to the beamformer, the
slices and the sequencer, all copied on the one gated edge, and ``staged_gate_start`` was the only
staged output. ``xcor_top.sv`` wires it to the sequencer alone, the beamformer's shift is delayed
from the active value, and the sequencer's last-pulse count reads the active ``INT_LENGTH``.

The framer stopped its read requests only at a frame boundary of its issue counters, which run up to
five words ahead of ``frm_data``, and its busy covered those words until they had been discarded. It
now notes a frame end that has been issued and not yet popped (``end_queued``, one flag, because a
frame is longer than the words in flight). At the edge that takes the restart, a frame open on the
port, or a header popping to it on that edge, with no end queued means that the counters are still in
that frame, which is then issued to its end. Otherwise issuing stops at once (``halt``). While
flushing, busy is the frame on the port alone (``output_in_frame`` or ``frm_valid``), so it falls at
the edge at which that frame's last word transfers, or at the restart when no header was offered.
A new readout still starts from cleared counters, an empty FIFO and nothing outstanding, because the
at most four discarded words drain in a few periods and the next readout comes after a whole window.

The slice's assertion is now disabled in test mode, as the clock generator's period assertions are.
The synthesized slice netlist of the mended RTL is byte for byte that of release 1.4 (``make
build/xcor_slice/synth/xcor_slice.v THREADS=8`` on each, 13,504 cells, SHA-256 9bff96fa...).

The bench now takes a restart at the first sample edge after C0 + 5, where the write takes effect,
and judges the frame port one edge later. Before, it judged the port after the write's handshake had
ended. ``STATUS`` reads in the new cases are compared with the model as it stood in the cycle before
C0 + 6, which registers the read, so that a read and a strobe can fall a period apart. A quick
register access with the shortest waits places the next access to the core cycle. The model keeps the
framer busy while a frame finishes after a restart and drops strobes meanwhile. The testmode run
shifts a second slice, instantiated in the bench beside the top, because the top's RTL has no scan
chain that could put 1, 3, 1, 3 on ``smp_phase``.

Before and after
----------------

The same bench (5692224) ran on release 1.4's RTL (503cc52) and on the mended RTL.

============  ==============================================  =====================================
Run           Release 1.4 RTL                                 Mended RTL
============  ==============================================  =====================================
commit        fail, 8,193 errors                              pass
restart       fail, 3 errors                                  pass
testmode      fail, assertion in ``u_lone_slice``             pass
other nine    pass                                            pass
============  ==============================================  =====================================

From the release 1.4 logs (old-full)::

    ERROR first header offered at edge 23472, 20 periods after the last sample's launch, expected 42
    ERROR pair 0 gate 0 lag 0: I 357 Q -6, expected I -64 Q -501
    ERROR STATUS after a restart before the first header reads 000a, expected 0002 (registered at core edge 104049)
    ERROR 0 frames sent after a restart at L + 48, expected frame 0 alone
    ERROR register 09 DROP_COUNT reads 0002, expected 0001
    %Error: xcor_slice.sv:265: Assertion failed in xcor_tb.u_lone_slice: 'assert' failed.

In that run the strobe at L + 44 of the restart before the first header is dropped, so the case of a
restart at L + 48 finds no readout. A copy of the bench without the first case, outside the
repository and not committed (old-noB), shows the second case on its own::

    restart: restart taken at edge 26016
    restart: frame in progress completed at edge 26019 after restart
    restart: pulse sync at edge 26022, 10.3 ns, 4 cycles wide: start
    ERROR STATUS after frame 0 finished behind a restart reads 000a, expected 0002 (registered at core edge 104087)

From the mended RTL's restart log (L = 27,044 in the second case)::

    restart: restart taken at edge 26008
    restart: pulse sync at edge 26012, 6.0 ns, 4 cycles wide: start
    restart: STATUS after a restart before the first header reads 0002
    restart: restart taken at edge 27092
    restart: frame in progress completed at edge 27095 after restart
    restart: pulse sync at edge 27098, 10.3 ns, 4 cycles wide: start
    restart: STATUS after frame 0 finished behind a restart reads 0002
    restart: readout complete at edge 38476: 1024 frames in 9216 periods, 0 gaps
    BENCH PASS

The two restarts on a held last frame read ``STATUS`` 0x000a and drop a strobe, as the specification
asks, and the restart at L + 42 (the header's launch edge) finishes frame 0 at L + 51. Release 1.4
passes both of these too. The restart at L + 42 was added for the branch that issues the open frame
to its end, which no other case reached.

Bench, coverage and mutants
---------------------------

``signoff run --only bench,coverage,mutants -j 8`` on each level (fn-top, fn-slice):

==============  ====================  ====================  ====================  ====================
Level           Lines, 1.4 / 1.5      Branches, 1.4 / 1.5   All, 1.4 / 1.5        Control, 1.4 / 1.5
==============  ====================  ====================  ====================  ====================
``xcor_top``    100% / 100% (719)     99.6% / 99.6%         26 / 26 of 30         16 / 16 of 20
                                      (280 of 281)
``xcor_slice``  100% / 100% (209)     100% / 100% (61)      26 / 26 of 30         15 / 15 of 20
==============  ====================  ====================  ====================  ====================

All twelve runs pass at both levels. The top's one uncovered branch is still the mismatch count held
at 65,535, and the survivors are release 1.4's. The restart run now simulates 880 µs, against 662 µs
before. ``make assertions THREADS=8`` passed 24 of 24 runs with all nine assertions on, each shown
to be evaluated, ``acc_spacing`` among them. ``make assertion-cases`` was not run.

What was not run
----------------

The gate-level runs need the netlists of the new layout and run at its sign-off, so the new cases
have not yet run on a netlist. They drive ports alone, and the lone slice's outputs are not judged,
so a netlist slice there only has to simulate. The bench still does not test a restart and a strobe
in the same period, which the specification leaves free.
