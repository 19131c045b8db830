slice-signoff-2: whole sign-off of the routed slice on the settled RTL
=====================================================================

The routed slice of slice-route-2 went through the whole sign-off of ``signoff/xcor_slice.toml`` once
more, with the testbench and the top's RTL as they stand at commit 235f3c0, in 37 minutes on five
threads (``signoff run signoff/xcor_slice.toml --record``). It wrote the slice's figures to
``runs/signoff.csv``. Every check passes but ``gatesim``::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed        ir_drop_pct 0.124
    PASS  mutants      2 of 2 items passed        93% of 30, 80% of 20 in control logic
    PASS  coverage     3 of 3 items passed        100% of lines and of branches
    FAIL  gatesim      0 of 22 items passed
        fail synth/test=workload: fails from seed1, ones: BENCH FAIL 7 errors, after: [6071.125 ns]
            ERROR beam of set 260 at edge 265: valid 1 (31,-31) (-31,-31) ..., expected valid 1 (0,0) ...
        fail synth/test=testmode: fails from ones: ERROR frm_valid high in cycle 0 with no frame due

=============================  ===========
Figure                         Value
=============================  ===========
Setup slack, slow corner       +0.099 ns
Hold slack, fast corner        +0.054 ns
Clock latency (mean)           1.404 ns
Clock skew                     0.099 ns
Power (workload)               38.5 mW
Static IR drop                 0.124%
Cells placed                   25,242
Logic cells (synthesis)        18,358
=============================  ===========

Two faults show in the gate-level runs, and neither comes from the slice's netlist. From an all-ones
start, the bench first asserted ``rst_n`` after the first clock edges, so power-up values were judged;
the bench now asserts it with a falling edge right after time zero. From the first random start (seed 1)
the beams of the first seven sample sets after the aligning pulse are saturated where the model expects
zero. The top's RTL alone shows the same error with a random initial state in the simulator
(``+verilator+rand+reset+2 +verilator+seed+1``), also with the beamformer's data-path resets put back
and with the active set loaded through a plain enable again, so the cause lies in some other power-up
state of the top. It was not found in this session and stays on
the pending list.
