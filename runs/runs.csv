run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
slice-synth-1,xcor_slice,synthesis,0.005,,,,,320094,18980,first RTL; estimate of the layout; 3344 registers; 18185 logic cells without buffers and ties; area without macros
top-synth-1,xcor_top,synthesis,0.05,,,,,317502,21811,slices as black boxes without Liberty; 2976 registers; 20814 logic cells without buffers and ties
slice-place-1,xcor_slice,placement,-0.622,-189.226,,0.099,,348514,22456,data setup met (clk_core +0.017; clk_acc +1.550); all failures are reset recovery; ideal clocks; utilization 41.5%
slice-cts-1,xcor_slice,clock tree,-0.213,-1.135,0.174,,,362869,23167,recovery met after repair; lag multiplier misses clk_core by 0.213 with 0.23 of skew; tree skew 0.636; hold +0.074 at the fast corner
slice-views-1,xcor_slice,views,,,,,,,,abstract and slow/typ/fast timing views from 4_cts.odb; one corner a session; TopMetal1 left open over the slice for the top's straps
top-floorplan-1,xcor_top,floorplan,,,,,,,,4400 x 2203.4 um; slices R0 at 1000 um steps with 40 um channels; TopMetal1 straps drawn across the slices; VDD and VSS grids connected
top-place-1,xcor_top,placement,-2.446,-1189.617,,0.0991,,354659,26045,strips open; 11134 cells in the north strip; trial repair meets all (+0.009) but global route 13169 edges over capacity; ideal clocks
top-place-2,xcor_top,placement,-5.822,-1282.164,,0.0997,,361223,26221,strips blocked; global route 32 edges over; trial repair leaves reset recovery -1.461 through a buffer chain; ideal clocks
top-place-3,xcor_top,placement,-8.885,-7146.338,,0.0988,,367636,26536,strips blocked and synthesis buffers removed; unrepaired reset and register read; trial repair meets all (setup +0.012 recovery +1.005); global route 9 edges over; utilization 19.0% (24.4% of rows)
slice-views-2,xcor_slice,views,,,,,,,,views rewritten from the re-placed slice (3_place.odb written after 4_cts.odb); ideal clocks in the model
top-place-4,xcor_top,placement,-7.478,-2189.443,,0.0993,,372230,27065,Metal5 straps between rails; new slice views and top netlist; trial repair leaves register read mux -0.893 (10 endpoints) and recovery +0.690; global route 161 edges over
slice-scan-1,xcor_slice,placement,-1.260,-478.359,-0.321,,,405003,23133,mux-D scan on all 3344 flops in two chains of 1672 with one lockup latch; clk_core data setup -0.063 and the rest reset recovery; ideal clocks; utilization 48.2%
slice-cts-2,xcor_slice,clock tree,-0.567,-256.214,0.187,,,423477,24322,tree under -max_skew 0.45: latency 1.256 to 1.629 ns and skew 0.373; lag multiplier -0.567; recovery -0.421
slice-grt-1,xcor_slice,global route,-0.245,-9.262,0.172,207,,429418,24911,shared layer reserve (Metal2 0.65): 205 gcell edges over capacity; lag multiplier -0.245; recovery -0.076
slice-route-1a,xcor_slice,routed,-0.255,-59.133,0.054,1,0,426382,25323,Metal2 0.45 Metal3 0.35; sign-off timing and layout: lag multiplier -0.255 (15 endpoints) and reset recovery -0.238 (755)
slice-route-1b,xcor_slice,routed,-0.120,-0.234,0.061,0,0,433384,25503,Metal2 0.40 Metal3 0.30 with a full route and repair after the first; sign-off: only the lag multiplier misses (5 endpoints); recovery met
slice-route-2,xcor_slice,routed,0.099,0.000,0.054,0,0,432927,25242,registered lag products (3520 flops); setup margin 0.2 and two full routes after repair; sign-off timing and layout pass; clock latency 1.404 and skew 0.099; IR 0.125%
slice-signoff-1,xcor_slice,sign-off,0.099,0.000,0.054,0,0,432927,25242,whole sign-off of slice-route-2: layout timing equivalence DRC and LVS pass; bench coverage mutants and gatesim fail on the top's register port tests; no record row yet
slice-views-3,xcor_slice,views,,,,,,,,views from the routed slice (6_final.odb with its parasitics); stage picked by flow order; clk_core tree path 0.93 to 1.33 ns in the slow view
top-place-5,xcor_top,placement,-7.539,-1790.194,,0.0997,,425689,28466,mux-D scan on all 3013 flops and eight chains through the slices (16 lockup latches); clock root fixed at the north middle; trial repair -0.491 (register read mux) with recovery +0.330; ideal clocks
top-cts-1,xcor_top,clock tree,-0.620,-7.629,0.253,,,427690,27796,one root balanced against the slices' tree path; top registers 2.43 to 2.65 ns and slice pins 1.09 to 1.11 ns; scan_en timed from the edge and three legalized repair passes (one pass left recovery -2.537)
top-route-1a,xcor_top,routed,-1.249,,-0.165,14,0,449625,29618,sign-off timing and layout: reset into u_slice1/rst_n -1.249 and recovery -1.092; scan_out[4] -0.450; shift hold at smp_sync -0.165; 2 antenna nets at slice inputs whose diodes lay 90 to 130 um away
top-route-1,xcor_top,routed,-1.534,-12.97,-0.123,6,0,433041,28614,sign-off timing and layout: only slack fails (register read mux -1.534 over 38 endpoints; recovery -0.031 at 7; shift hold at smp_sync -0.123); antenna clean with diodes fixed at the slice pins; flat: insertion 2.21 to 2.78 ns and skew across slice edges 0.285 ns
bench-run-1,xcor_top,bench,,,,,,,,ten runs on the RTL of the three-cycle register read; all fail on reg_ack at C0 + 11 where the specification says C0 + 10 (registers: 1120 errors); on the RTL before that change all ten pass; 4.9 s of simulation in all; release run out of the list because the RTL fails it
bench-cov-1,xcor_top,coverage,,,,,,,,RTL before the three-cycle register read; lines 100% (697 of 697) and branches 100% (295 of 295); two unused state codes excluded; test-mode arm reached by the testmode run
bench-cov-1,xcor_slice,coverage,,,,,,,,RTL before the three-cycle register read; lines 100% (210 of 210) and branches 100% (72 of 72) through the top's testbench
bench-mut-1,xcor_top,mutants,,,,,,,,RTL before the three-cycle register read; 27 of 30 caught over all modules and 16 of 20 in control logic; up from 25 and 13 before the testmode run and the readout schedule and drain-wait mismatch checks
bench-mut-1,xcor_slice,mutants,,,,,,,,RTL before the three-cycle register read; 28 of 30 caught over all modules and 16 of 20 in control logic; survivors are redundant loads under the slice's request timing
bench-run-2,xcor_top,bench,,,,,,,,eleven runs pass on the RTL with the register read over three cycles and the pulse-sync capture flop sampling in reset (build/lead/so-bench)
top-route-2,xcor_top,routed,-0.785,,0.174,,,,,flow report at the slow corner: slice reset stages and three-cycle register read close the read mux; recovery -0.785 at the framer 4 mm east of the reset synchronizer (539 endpoints); a layout minimum of 0 at smp_sync put hold buffers on the multicycle path (-0.607 setup)
top-route-3,xcor_top,routed,-0.309,-30.96,0.329,,,,,flow report: east reset stage and the tester's input minimum close recovery (+0.306); the active set's copy enable misses clk_smp by 0.309 through its fan-out to 600 flops (265 endpoints)
top-route-4,xcor_top,routed,-0.404,-7.51,0.215,,,,,flow report: clock gate on the active set closes the copy enable; recovery -0.404 at the beamformer's delay and beam registers; phase to beam sums -0.067
top-route-5,xcor_top,routed,-1.988,-306.4,0.191,,,,,flow report: data path of the beamformer without reset; setup -0.027 but recovery -1.988 at the register file's read registers through a 60-buffer chain across the west region
top-route-6,xcor_top,routed,-1.621,-1184,0.122,,,,,flow report: second reset stage beside every unit; recovery +0.180 after the tree but -1.561 after global route and -1.621 routed at the register unit (1188 endpoints); setup -0.331
top-route-7,xcor_top,routed,-1.171,-19.7,0.151,,,,,flow report: reset stages moved to the median of their loads after global placement; recovery -1.171 and setup -0.919; the hook was taken out again
slice-signoff-2,xcor_slice,sign-off,0.099,0.000,0.054,0,0,432927,25242,whole sign-off at commit 235f3c0 with --record: every check passes but gatesim (beams after alignment from a random start; bench judged power-up values from all ones); mutants 28/30 and 16/20; coverage 100%
top-signoff-1,xcor_top,sign-off,-2.049,,,,,,,whole sign-off of top-route-6: layout checks pass; recovery -2.049 and broadcast setup -0.986; crossings equiv sdc lvs fail on configuration items mended after the run; gatesim as slice-signoff-2
slice-route-3,xcor_slice,routed,-0.090,-0.373,,,0,427092,24762,526 rows at RTL freeze: utilization 51.3%; recovery -0.074 (own report); sign-off timing read recovery -0.117 and setup -0.078
slice-route-4,xcor_slice,global route,0.102,0.000,,,,439502,26097,523 rows with the reset tree rebuilt before each repair: recovery +0.166 at global route; 53.5%; stopped before detailed routing
slice-route-5,xcor_slice,routed,-0.243,-0.728,0.196,,0,425575,24771,529 rows with the reset tree rebuilt: utilization 50.4%; recovery -0.609 through a chain of 19 buffers that the fan-out repair built; rebuild taken out
slice-route-6,xcor_slice,routed,0.071,0.000,0.155,,0,438453,26109,524 rows: utilization 53.1%; recovery +0.265 (own report)
slice-route-7,xcor_slice,routed,0.164,0.000,0.132,0,0,432927,25242,528 rows kept at RTL freeze: slice-route-2 reproduced exactly; utilization 51.5%
top-route-8,xcor_top,global route,-0.491,,-0.591,2041,,,,beam register copied for each slice and moved beside its pins; reset release multicycle; copies legalized into the west and east regions by the soft-blocked strip; strip overflows
top-route-9,xcor_top,global route,-0.408,,0.101,2082,,,,east copy moved beside the east pins too; copies still legalized outside the strip
top-route-10,xcor_top,routed,-0.127,-0.894,0.343,95,0,,30990,pockets above each slice's beam pins hold the copies; broadcast closed; sign-off timing read setup -0.200 (register read) recovery -0.128 (register unit) and one pin at 629 fF
top-route-11,xcor_top,routed,-0.474,-2.052,0.248,,0,,,repair setup margin 0.2: register read -0.474 through a chain of inverters; margin taken out
top-route-12,xcor_top,routed,-0.127,-0.894,0.343,95,0,,30990,top-route-10 built again from the committed files; same result; whole sign-off top-signoff-2
top-route-13,xcor_top,routed,-0.207,-0.207,0.111,95,0,,,repair on the routed wires before fill (setup on failing paths only; slew and capacitance; hold); sign-off timing: recovery -0.048 (8 endpoints) and smp_sync -0.078; capacitance and clock slew pass; flat: smp_sync -0.152 clk_acc skew 0.711 shift output hold -0.019
slice-signoff-4,xcor_slice,sign-off,0.099,0.000,0.054,0,0,432927,25242,whole sign-off of slice-route-7 with --record: SIGNOFF PASS; gate-level runs pass from random starts; mutants 28/30 and 16/20; coverage 100%
top-signoff-2,xcor_top,sign-off,-0.200,,0.027,,,,,whole sign-off of top-route-12 stopped at DRC: register read -0.200 and recovery -0.128; one pin at 629 fF; one clock pin at 169 ps; configuration faults (inserted ports and scan_out budget) mended
top-signoff-3,xcor_top,sign-off,-0.078,,0.075,,,,,whole sign-off of top-route-13 stopped after its LVS ran ahead of the slice's passing run
top-signoff-4,xcor_top,sign-off,-0.078,,0.075,0,0,485332,30379,whole sign-off of top-route-13 with --record: open recovery -0.048 and smp_sync -0.078; mutants 25/30 under load and 26/30 when run again alone; everything else passes
bench-cov-2,xcor_top,coverage,,,,,,,,RTL at freeze with the realign run (12 runs); lines 100% (714 of 714) and branches 100% (300 of 300)
bench-mut-2,xcor_top,mutants,,,,,,,,RTL at freeze with the realign run; 28 of 30 caught over all modules and 17 of 20 in control logic (3 and 3 proved equivalent); realign catches two held-sum bits and drain_valid of the gate buffer and the beam product register's load in held cycles
slice-route-8,xcor_slice,routed,0.072,0.000,0.157,,0,441422,26411,525 rows at RTL freeze (flow report): utilization 53.2%; not kept
slice-route-9,xcor_slice,routed,0.119,0.000,0.122,,0,437189,25687,527 rows at RTL freeze (flow report): utilization 52.3%; on corner parasitics with the sign-off Liberty setup +0.082 and fast hold +0.056; kept
top-route-14,xcor_top,routed,0.034,,0.176,,0,,,ECO on top-route-13 with corner parasitics one corner per session: two hold buffers off the pulse-sync capture and ten reset-chain cells sized; ECO timing -0.088 to +0.034
top-signoff-5,xcor_top,sign-off,0.024,,,,,,,whole sign-off of top-route-14 stopped during DRC after 78 minutes: every finished check passed (slack 42 of 44 with the two pending rows to remove; mutants passed); DRC LVS levels not run; not counted
slice-signoff-5,xcor_slice,sign-off,,,,,,,,sign-off of the 527-row slice stopped after electrical failed on one memory output at 64.81 fF (limit 64); not counted
slice-route-10,xcor_slice,routed,0.082,0.000,0.056,,0,437196,25688,slice-route-9 rebuilt in place with the slice ECO: one buffer on the memory output net; ECO timing at slow and fast corners; utilization 52.3%
top-route-15,xcor_top,routed,0.079,,0.059,,0,,,top rebuilt on slice-route-10 with corner views; ECO fan-out repair changed 1835 nets; flat timing clk_core skew 1.206 and clk_smp 0.720
top-route-16,xcor_top,routed,0.079,,0.090,,0,,,ECO hold steps moved behind the repair; top-signoff-6 started on it and stopped when the constraints changed; not counted
top-route-17,xcor_top,routed,-0.475,,,508,0,,,register unit release multicycle and timing repair kept off the clock tree: the routed tree spreads clk_core registers 2.5 to 3.75 ns and the read pipeline misses by 0.475; setting taken back
top-route-18,xcor_top,routed,0.038,,0.083,574,0,,,release multicycle with repairs on the tree and the port capture clock delayed in the ECO; flat timing passes every path and clk_acc skew 0.480 but clk_core skew 1.335 and clk_smp 0.943
top-signoff-7,xcor_top,sign-off,,,,,,,,whole sign-off of top-route-18: slack electrical equiv bench gatesim lvs pass; clocks failed on port skew (scan chain 7 head 0.745 ns past the mean of the nine port registers); stopped before DRC finished when the layout changed; not counted
top-route-19,xcor_top,routed,0.078,,0.081,,0,,,chains start beside the scan pins and the ECO delays capture clocks of port and slice paths on routed wires; flat timing passes clk_core skew 0.650 and clk_acc 0.514; clk_smp skew 1.228 and shift output hold -0.070 at beam_data[38] open
top-signoff-8,xcor_top,sign-off,0.070,,0.077,,,,,whole sign-off of top-route-19 with --record: all 26 finished checks pass (slack electrical clocks equiv gatesim ir mutants 28/30 17/20); DRC stopped after 72 minutes; not a sign-off; no figures recorded
top-drc-1,xcor_top,sign-off,,,,,,,,--only drc lvs levels on top-route-19: LVS 10 of 11 items pass; the slice's GDS rewritten by a re-run of its ECO stage has no sign-off of its own; DRC still running at the end of the session
slice-signoff-7,xcor_slice,sign-off,0.117,0.000,0.052,0,0,437196,25688,whole sign-off with --record on the slice GDS written again by the re-run ECO stage (same layout): SIGNOFF PASS with the figures of slice-signoff-6
top-lvs-1,xcor_top,sign-off,,,,,,,,--only lvs levels on top-route-19 after slice-signoff-7: LVS 10 of 10 and levels pass; not a sign-off
top-drc-2,xcor_top,sign-off,,,,,0,,,--only drc on top-route-19 after slice-signoff-7: PASS in 1306 s (main rules; the slices read as black boxes because their GDS has a passing run); the earlier unfinished runs had flattened the four slices into the check
handoff-1,xcor_top,hand-off,,,,,,,,views of slice-route-10 and top-route-19 by make handoff THREADS=4; make handoff-check: abstracts match the routed DEFs in pins and straps; Liberty port timing within 0.055 ns of slice-signoff-7 and 0.162 ns of top-signoff-8 at all three corners; slice views equal those the top read; make handoff-cases fails as it must
top-route-20,xcor_top,routed,0.108,,0.093,,0,,,six top builds on slice-route-10 in a scratch folder: tree of buf_4 and larger; clk_smp tree straightened and early leaves buffered in the ECO; budgets referred to the flat mean and output hold repaired without common-path credit; flat timing passes (clk_smp skew 0.588 clk_core 0.525 crossings 0.438 shift output hold +0.056)
flow-rc-1,both,routed,-0.065,,0.081,,0,,,flow stages on sign-off wire figures (tech LEF vias and corner capacitance per corner) in a scratch folder: flow reports equal the ECO timing but the slice reaches 54.0% utilization and the top misses setup by 0.065 ns; not landed
slice-route-11,xcor_slice,routed,0.117,,0.052,,0,437196,25688,make signoff from a clean checkout of 13e21b0: the DEF equals slice-route-10's
top-route-21,xcor_top,routed,0.128,,0.091,,0,504596,31647,make signoff from a clean checkout of 13e21b0: the DEF equals top-route-20's last build; flat timing passes
slice-signoff-8,xcor_slice,sign-off,0.117,0.000,0.052,0,0,437196,25688,in make signoff from a clean checkout of 13e21b0 (signoff-time-1): SIGNOFF PASS
top-signoff-9,xcor_top,sign-off,0.128,,0.091,,0,504596,31647,in make signoff from a clean checkout of 13e21b0 (signoff-time-1): every layout check passes (DRC LVS IR 0.238%); record fails on the stale top-signoff-4 figures in runs/signoff.csv; not a sign-off
slice-release-1,xcor_slice,release,0.117,0.000,0.052,0,0,437196,25688,signoff run --release on slice-route-11 in the clean checkout of 13e21b0: SIGNOFF PASS (30 checks; lock compared; the release leaves the extra DRC rules out at this size)
top-ir-1,xcor_top,sign-off,,,,,,,,--only ir on top-route-19 fed at the chip TopMetal2 straps (10 um wide 210 um pitch; 484 points a net): 0.144% (1.733 mV) against 0.14% with every strap fed along its length
handoff-2,xcor_top,hand-off,,,,,,,,views of slice-route-11 and top-route-21 by make handoff handoff-check in the clean clone of signoff-time-1; abstracts match the routed DEFs in pins and straps; Liberty port timing within 0.055 ns of slice-signoff-8 and 0.130 ns of top-signoff-9 at all three corners; slice views equal those the top read; pin order unchanged from top-route-19
flow-rc-2,both,routed,0.087,,0.061,,0,,,estimates fitted per layer to the slow extraction (vias at 0.72 of the LEF) in a scratch folder: flow report within 0.021 ns (slice) and 0.010 ns (top) of the ECO timing; slice ECO empty; one slice and top pair passes every own check but other builds of the series failed; not landed
top-signoff-10,xcor_top,sign-off,0.128,,0.091,,0,504596,31647,whole sign-off of top-route-21 with --record in the clean checkout of 13e21b0: SIGNOFF PASS (30 checks); figures recorded in runs/signoff.csv
flow-rc-3,both,routed,0.063,,0.054,,0,,,fitted wire figures from global route on only (placement and tree unchanged) in a scratch folder from 26a5d06: build B (reset-tree repair chains removed) passes flat timing with the slice 0.063/0.054 and top 0.150/0.082 but the slice reaches 52.9% utilization; builds A and C stall on the slice reset recovery (-0.368 and -0.545 after the ECO); third attempt; not landed
slice-signoff-9,xcor_slice,sign-off,0.117,0.000,0.052,0,0,437196,25688,in make signoff from a clean checkout of 26a5d06 (signoff-time-2): SIGNOFF PASS (30 checks); record equals slice-signoff-8
top-signoff-11,xcor_top,sign-off,0.128,,0.091,,0,504596,31647,in make signoff from a clean checkout of 26a5d06 (signoff-time-2): SIGNOFF PASS (31 checks; DRC with the slices as black boxes; IR 0.238% at the TopMetal2 feed points); record equals top-signoff-10; every own check passes
handoff-3,xcor_top,hand-off,,,,,,,,views of slice-route-11 and top-route-21 written and checked by make signoff in the clean checkout of 26a5d06: abstracts match the routed DEFs; Liberty port timing within 0.055 ns of slice-signoff-9 and 0.130 ns of top-signoff-11 at all three corners; slice views equal those the top read
slice-release-2,xcor_slice,release,0.117,0.000,0.052,0,0,437196,25688,signoff run --release on slice-route-11 in the clean checkout of 26a5d06 after signoff-time-2: SIGNOFF PASS (30 checks; release bars; extra DRC rules left out at this size and run in slice-signoff-9)
top-release-1,xcor_top,release,0.128,,0.091,,0,504596,31647,signoff run --release on top-route-21 in the clean checkout of 26a5d06 after signoff-time-2: SIGNOFF PASS (31 checks; release bars; main DRC rules with the slices as black boxes)
power-1,xcor_top,power,,,,,,,,release 1.0's workload power by group and unit from signoff-time-2 (26a5d06): slice 38.32 mW (registers 25.8; tree 8.7); top's own 44.72 mW (registers 20.9; tree 7.4); load rates by monitor; four slice copies within 0.17 mW of the slice's own figure
gating-1,xcor_top,trial layouts,0.069,,0.112,,,,,eight trial builds of the clock-gated RTL judged by flat timing and the power check: skew bound 0.2 ns; clk_smp gates taken out; pins of release 1.0; smp_sync centred in its data path; build H passes flat timing; top's own power 36.12 to 36.81 mW
slice-route-12,xcor_slice,routed,0.136,,0.057,,0,377471,19065,make signoff from a clean checkout of e3d0f35 (signoff-time-3): 22 register clock gates; utilization 45.1%; pins of release 1.0
top-route-22,xcor_top,routed,0.110,,0.060,,0,472067,28278,make signoff from a clean checkout of e3d0f35 (signoff-time-3): 20 register clock gates; flat timing passes in both modes and corners; smp_sync +0.069 setup and +0.112 hold beyond the widened window at the slow corner
slice-signoff-10,xcor_slice,sign-off,0.136,0.000,0.057,0,0,377471,19065,in make signoff from a clean checkout of e3d0f35 (signoff-time-3): SIGNOFF PASS (30 checks); 14.64 mW; record 17 of 17
top-signoff-12,xcor_top,sign-off,0.110,,0.060,,0,472067,28278,in make signoff from a clean checkout of e3d0f35 (signoff-time-3): SIGNOFF PASS (31 checks); 96.03 mW with the slices and 37.48 mW own; IR 0.165%; record 20 of 20
handoff-4,xcor_top,hand-off,,,,,,,,views of slice-route-12 and top-route-22 written and checked by make signoff in the clean checkout of e3d0f35: abstracts match the routed DEFs; FAILED on 11 Liberty arcs over 0.25 ns (slice rd_data[9] clock to output 0.655 ns early at slow; top shift scan_out[4] and [5] early arcs up to 0.375 ns early)
signoff-time-3,xcor_top,sign-off,,,,,,,,make signoff THREADS=8 from a clean checkout of e3d0f35: 58.0 min; both sign-offs pass; every own check passes but the hand-off check; status 1
abstracts-1,xcor_top,hand-off,,,,,,,,1.1's abstracts and pin order tables against 1.0's (handoff-3): outline; 217 and 363 pins; 272 and 777 shapes; 236 and 451 rows; none different
power-2,xcor_top,power,,,,,,,,release 1.1 candidate's workload power by group: slice 14.64 mW (registers 8.4; tree 3.1); top's own 37.48 mW (registers 16.5; tree 6.0); block 96.03 mW
slice-release-3,xcor_slice,release,0.136,0.000,0.057,0,0,377471,19065,signoff run --release on slice-route-12 in the clean checkout of e3d0f35 after signoff-time-3: SIGNOFF PASS (30 checks; release bars; record 17 of 17)
top-release-2,xcor_top,release,0.110,,0.060,,0,472067,28278,signoff run --release on top-route-22 in the clean checkout of e3d0f35 after signoff-time-3: SIGNOFF PASS (31 checks; release bars; record 20 of 20)
views-1,xcor_top,hand-off,,,,,,,,why handoff-4 failed: all 11 arcs end in an output driver 742 to 1366 um from its pin whose wire the timing model leaves out (R11); the check read sign-off's output arrivals with the wrong derate and now reads them as the timer does
outputs-1,xcor_top,trial layouts,,,,,,,,18 trial builds with every output driven from its pin: slice signed off again; top held first by clk_core skew from the read path's stray pair copies (R-4) then by a hold cell on a slice read path; T18 passes flat timing and the output drive check
slice-route-13,xcor_slice,routed,0.310,,0.076,,0,382477,18757,make final-slice with the flow of ff1335b: 66 outputs driven by sg13g2_buf_2 11 to 30 um from their pins; the same layout is built at d877f66
slice-signoff-11,xcor_slice,sign-off,0.310,0.000,0.076,0,0,382477,18757,signoff run --record on slice-route-13 (figures committed at 23295e9): SIGNOFF PASS (29 checks); 14.73 mW; views within 0.04 ns of it
top-route-23,xcor_top,routed,0.142,,0.088,,0,477160,28869,make final-top at 8b3d3db (trial T20): 191 outputs held within 15.2 um of their pins; the read path's pair copies brought to their group; the ECO's second round; flat timing passes in both modes and corners
top-signoff-13,xcor_top,sign-off,0.142,,0.088,,0,477160,28869,signoff run --record --only (12 checks) on trial T18 (figures committed at d877f66): all pass; 95.06 mW with the slices; the structure and equivalence checks were not in it
abstracts-2,xcor_top,hand-off,,,,,,,,abstracts and pin order of slice-route-13 and top-route-23 against release 1.0's (handoff-3): outline; 217 and 363 pins; 272 and 777 shapes; 236 and 451 rows; none different
handoff-5,xcor_top,hand-off,,,,,,,,views of slice-route-13 and trial T19 written by make handoff and held to slice-signoff-11 and top-signoff-13: abstracts match; every view within 0.07 ns of sign-off and every clock-to-output arc within 0.039 ns; every output within 15.2 um of its pin; PASSED
signoff-time-4,xcor_top,sign-off,,,,,,,,make signoff THREADS=8 from a clean checkout of d877f66: slice signed off and every own check passed; the top's sign-off failed structure and equiv on scan_out[6] and [7] and was stopped; mended in 8b3d3db
slice-signoff-12,xcor_slice,sign-off,0.310,0.000,0.076,0,0,382477,18757,in make signoff from a clean checkout of d877f66 (signoff-time-4): SIGNOFF PASS (30 checks); 14.73 mW; IR 0.097%; record 17 of 17
slice-release-4,xcor_slice,release,0.310,0.000,0.076,0,0,382477,18757,signoff run --release on slice-route-13 in the clean checkout of d877f66 beside signoff-time-4: SIGNOFF PASS (30 checks; release bars; record 17 of 17)
top-signoff-14,xcor_top,sign-off,,,,,,,,signoff run --record on top-route-23 at 8b3d3db stopped after 14 minutes: 22 checks passed (structure and equiv among them); antenna failed on one net (u_slice2/smp_phase[0] Metal3 ratio 694 against 200); rtl mutants ir drc lvs not run
top-route-24,xcor_top,routed,0.142,,0.088,,0,477349,28893,make final-top at b056a36 (trial T23): 16 buffers beside slice inputs whose top wire the antenna rule would fail with the gate at the pin; otherwise top-route-23; the layout of release 1.1
top-signoff-15,xcor_top,sign-off,0.142,,0.088,,0,477349,28893,signoff run --record --only (12 checks) on top-route-24 in the working tree: levels failed because the slice's GDS had been written again after its own run; its figures were not kept
signoff-time-5,xcor_top,sign-off,,,,,,,,make signoff THREADS=8 from a clean checkout of 3acbd08: 55.4 min; both sign-offs pass; every own check passes with the hand-off check; status 0
slice-signoff-13,xcor_slice,sign-off,0.310,0.000,0.076,0,0,382477,18757,in make signoff from a clean checkout of 3acbd08 (signoff-time-5): SIGNOFF PASS (30 checks); 14.73 mW; IR 0.097%; record 17 of 17
top-signoff-16,xcor_top,sign-off,0.142,,0.088,,0,477349,28893,in make signoff from a clean checkout of 3acbd08 (signoff-time-5): SIGNOFF PASS (31 checks); 95.07 mW with the slices and 36.14 mW own; IR 0.197%; record 20 of 20
handoff-6,xcor_top,hand-off,,,,,,,,views of slice-route-13 and top-route-24 written and checked by make signoff in the clean checkout of 3acbd08: abstracts match; every view within 0.068 ns of sign-off; every clock-to-output arc within 0.039 ns; outputs within 15.2 um of their pins; PASSED
abstracts-3,xcor_top,hand-off,,,,,,,,release 1.1's abstracts and pin order tables (handoff-6) against 1.0's (handoff-3): outline; 217 and 363 pins; 272 and 777 shapes; 236 and 451 rows; none different
slice-release-5,xcor_slice,release,0.310,0.000,0.076,0,0,382477,18757,signoff run --release on slice-route-13 in the clean checkout of 3acbd08 beside signoff-time-5: SIGNOFF PASS (30 checks; release bars; record 17 of 17)
top-release-3,xcor_top,release,0.142,,0.088,,0,477349,28893,signoff run --release on top-route-24 in the clean checkout of 3acbd08 beside signoff-time-5: SIGNOFF PASS (31 checks; release bars; record 20 of 20)
bench-mut-3,xcor_top,mutants,,,,,,,,release 1.1 RTL and bench at a8152d0 before the random starts; 26 of 30 caught over all modules and 16 of 20 in control logic (3 and 2 proved equivalent); the survivors of release 1.1
bench-mut-3,xcor_slice,mutants,,,,,,,,release 1.1 RTL and bench at a8152d0 before the random starts; 26 of 30 caught over all modules and 14 of 20 in control logic (3 proved equivalent; 1 and 1 set aside); the survivors of release 1.1
bench-run-3,xcor_top,bench,,,,,,,,twelve runs; reset restart cases and release from random starts (seeds 2 to 5) and registers from all ones; the realign run has a second window with a one-cycle hold four periods after its last sample; all pass in 9.4 s of run time
bench-run-3,xcor_slice,bench,,,,,,,,twelve runs; reset cases backpressure and realign from random starts (seeds 6 to 9) and restart from all ones; all pass in 9.5 s of run time
bench-start-1,xcor_top,bench,,,,,,,,every run of bench-run-3 on its own build from random starts with seeds 2 to 11 and from all ones; 132 of 132 pass
bench-mut-4,xcor_top,mutants,,,,,,,,bench of bench-run-3; 26 of 30 caught over all modules and 16 of 20 in control logic (3 and 2 proved equivalent); same draw and survivors as bench-mut-3
bench-mut-4,xcor_slice,mutants,,,,,,,,bench of bench-run-3; 26 of 30 caught over all modules and 15 of 20 in control logic; the realign run's second window catches phase_step stuck at 1 in issue
bench-cov-3,xcor_top,coverage,,,,,,,,bench of bench-run-3; lines 100% (708 of 708) and branches 99.6% (273 of 274); the mismatch count held at its maximum is not reached
bench-cov-3,xcor_slice,coverage,,,,,,,,bench of bench-run-3 through the top's testbench; lines 100% (209 of 209) and branches 100% (61 of 61)
constraints-1,xcor_top,hand-off,,,,,,,,plain constraints of both levels and modes on slice-route-13 and top-route-24: resolved at the slow corner they read up to 0.093 ns off at the fast corner; written and compared in sessions of both corners they agree to 0.0000 ns; one-corner sessions differ by 0.004 to 0.044 ns; OpenSTA reads them without a warning once the netlist keeps the antenna diodes
signoff-time-6,xcor_top,sign-off,,,,,,,,make signoff THREADS=8 from a clean checkout of d9de928 (plain constraints; 1.1 bench): 62.4 min; both sign-offs pass; every own check passes; layouts equal to 1.1's (same DEF; same GDS content); status 0
slice-signoff-14,xcor_slice,sign-off,0.310,0.000,0.076,0,0,382477,18757,in make signoff from a clean checkout of d9de928 (signoff-time-6): SIGNOFF PASS (30 checks); 14.73 mW; figures those of slice-signoff-13
top-signoff-17,xcor_top,sign-off,0.142,,0.088,,0,477349,28893,in make signoff from a clean checkout of d9de928 (signoff-time-6): SIGNOFF PASS (31 checks); 95.07 mW; figures those of top-signoff-16
handoff-7,xcor_top,hand-off,,,,,,,,views and plain constraints of the rebuilt slice-route-13 and top-route-24 in signoff-time-6: the twelve Liberty views the same files as handoff-6; every plain file within 0.0000 ns of the source constraints; PASSED
signoff-time-7,xcor_top,sign-off,,,,,,,,make signoff THREADS=8 from a clean checkout of 0978022 (release 1.2): 70.1 min beside CI and release-4; both sign-offs pass; every own check passes with the constraint comparison; layouts equal to 1.1's; status 0
slice-signoff-15,xcor_slice,sign-off,0.310,0.000,0.076,0,0,382477,18757,in make signoff from a clean checkout of 0978022 (signoff-time-7): SIGNOFF PASS (30 checks); 14.73 mW; IR 0.097%; mutants 26 of 30 and 15 of 20; record 17 of 17
top-signoff-18,xcor_top,sign-off,0.142,,0.088,,0,477349,28893,in make signoff from a clean checkout of 0978022 (signoff-time-7): SIGNOFF PASS (31 checks); 95.07 mW with the slices and 36.14 mW own; IR 0.197%; mutants 26 of 30 and 16 of 20; record 20 of 20
handoff-8,xcor_top,hand-off,,,,,,,,views and plain constraints of the rebuilt slice-route-13 and top-route-24 in signoff-time-7: every view within 0.068 ns of sign-off; every plain file within 0.0000 ns of the source constraints; OpenSTA reads every hand-off file without a warning; PASSED
abstracts-4,xcor_top,hand-off,,,,,,,,release 1.2's abstracts and pin order tables (handoff-8) against 1.1's (handoff-6): the same files; make abstract-compare passes
slice-release-6,xcor_slice,release,0.310,0.000,0.076,0,0,382477,18757,signoff run --release on slice-route-13 in the clean checkout of 0978022 beside signoff-time-7: SIGNOFF PASS (30 checks; release bars; record 17 of 17)
top-release-4,xcor_top,release,0.142,,0.088,,0,477349,28893,signoff run --release on top-route-24 in the clean checkout of 0978022 beside signoff-time-7: SIGNOFF PASS (31 checks; release bars; record 20 of 20)
slice-trial-1-498,xcor_slice,global route,0.090,0.000,0.195,1,,386505,19228,498 rows (960 x 1890.00 um) at THREADS=4 from d01dba9: utilization 48.8% placed and 52.8% at global route; detailed-routed clean at 52.8%; outside 52% +-0.5
slice-trial-1-499,xcor_slice,global route,0.087,0.000,0.204,0,,382053,19096,499 rows (960 x 1893.78 um) at THREADS=4 from d01dba9: utilization 48.8% placed and 51.9% at global route; no overflow; chosen
slice-trial-1-500,xcor_slice,global route,-0.320,-75.349,0.193,1,,379571,18869,500 rows (960 x 1897.56 um) at THREADS=4 from d01dba9: utilization 48.4% placed and 51.3% at global route; 927 reset-recovery ends failing; not routed
slice-route-14,xcor_slice,routed,0.323,0.000,0.191,0,0,382069,19099,499 rows at THREADS=8 from d01dba9 (the same figures as slice-trial-1-499 at every stage to global route): ECO func slow +0.323 hold +0.191; fast hold +0.055; utilization 51.9% (make utilization-slice PASSED)
top-route-25,xcor_top,routed,0.150,,0.072,,0,471520,,4400 x 2093.78 um with four slice-route-14 slices at THREADS=8 from 7b607fa (the same figures in signoff-time-8): ECO func slow +0.150 hold +0.072; fast hold +0.083; flat timing passes; smp_sync early end 0.172 ns slow and 0.194 ns fast; under review R10's 0.2 ns
slice-signoff-16,xcor_slice,sign-off,0.342,,0.049,,0,382069,,"in make signoff from a clean checkout of 7b607fa (signoff-time-8): every check passes but record (wire length 1.3347e6 against 1.2's recorded 1.2918e6); 14.64 mW; in a clone outside the project folder, where sign-off found no lock to compare (lock n/a)"
top-signoff-19,xcor_top,sign-off,0.172,,0.083,,0,471520,,"in make signoff from a clean checkout of 7b607fa (signoff-time-8): every check passes but record (die and core area; wire length; excepted endpoints 4951 against 4943) and levels (the slice's record); 94.93 mW with the slices and 36.37 mW own; in a clone outside the project folder, where sign-off found no lock to compare (lock n/a)"
signoff-time-8,xcor_top,sign-off,,,,,,,,"make signoff THREADS=8 from a clean checkout of 7b607fa: 29.8 min; every own check passes (utilization-slice 51.9% in its range); both sign-offs fail only the record of 1.2's figures; handoff-check passes; status 1; smp_sync early end under review R10 (top-route-25); in a clone outside the project folder, where sign-off found no lock to compare (lock n/a)"
top-route-26,xcor_top,routed,0.050,,0.181,,0,,,top-route-25 with the smp_sync centre step of e8ddfa1 rerun on it in the clean checkout: buf_2 on the capture clock; window ends 0.250 ns late and 0.281 ns early (slow); flat timing passes in both modes at both corners; not signed off
abstracts-5,xcor_top,hand-off,,,,,,,,"the 1.3 candidate's abstracts and pin order tables (slice-route-14, top-route-26) against release 1.2's rebuilt at 0978022: planned outlines 960 x 1893.78 and 4400 x 2093.78 um; every pin in the same edge, order and place along the edge; PASSED; fails on one moved pin"
slice-signoff-17,xcor_slice,sign-off,0.342,,0.049,,0,382069,,"signoff run --record on slice-route-14 in the clean checkout of signoff-time-8: SIGNOFF PASS (28 checks); the slice rows of runs/signoff.csv written by it; 14.64 mW; in a clone outside the project folder, where sign-off found no lock to compare (lock n/a)"
top-signoff-20,xcor_top,sign-off,0.073,,0.083,,0,471510,,"signoff run --record on top-route-26 beside slice-signoff-17: SIGNOFF FAIL on lvs and levels, not yet read (the slice's run was still writing its folder when the top started); its figures were not committed; in a clone outside the project folder, where sign-off found no lock to compare (lock n/a)"
signoff-time-9,xcor_top,sign-off,,,,,,,,"make signoff THREADS=8 SIGNOFF_JOBS=8 from a clean checkout of 6d990b3: 33.8 min; rebuilt slice-route-14 and top-route-26 (smp_sync ends 0.250 ns late and 0.281 ns early at the slow corner); every own check passes (utilization-slice 51.9%); slice SIGNOFF PASS; the top fails only record (1.2's top rows); handoff-check passes; status 1; in a clone outside the project folder, where sign-off found no lock to compare (lock n/a)"
slice-signoff-18,xcor_slice,sign-off,0.342,,0.049,,0,382069,,"in make signoff from a clean checkout of 6d990b3 (signoff-time-9): SIGNOFF PASS (29 checks; record 17 of 17); 14.64 mW; IR drop 0.102% VDD and 0.053% VSS; in a clone outside the project folder, where sign-off found no lock to compare (lock n/a)"
top-signoff-21,xcor_top,sign-off,0.073,,0.083,,0,471512,,"in make signoff from a clean checkout of 6d990b3 (signoff-time-9): every check passes but record (die and core area; wire length; excepted endpoints 4951 against 1.2's 4943); lvs passes (10 of 10), which points to the slice's run rewriting its folder beside top-signoff-20 as that run's LVS failure; top-signoff-20's reports were not read; in a clone outside the project folder, where sign-off found no lock to compare (lock n/a)"
top-signoff-22,xcor_top,sign-off,0.073,,0.083,,0,471512,,"signoff run --record on top-route-26 alone in the clean checkout of signoff-time-9 after its run: SIGNOFF PASS (29 checks); the top rows of runs/signoff.csv written by it; 94.93 mW with the slices and 36.37 mW own; in a clone outside the project folder, where sign-off found no lock to compare (lock n/a)"
handoff-9,xcor_top,hand-off,,,,,,,,views and plain constraints of slice-route-14 and top-route-26 written and checked by make signoff in the clean checkout of 6d990b3 (signoff-time-9): abstracts match the routed DEFs; every judged view figure within 0.120 ns (slice seq_gate[2] input setup) and 0.111 ns (top frm_ready) of sign-off; every plain file within 0.0000 ns of the source constraints; outputs within 27.5 and 14.3 um of their pins; PASSED
signoff-time-10,xcor_top,sign-off,,,,,,,,make signoff THREADS=8 SIGNOFF_JOBS=8 from a clean checkout of 1782b53: 28.6 min; rebuilt slice-route-14 and top-route-26 (the same DEFs as signoff-time-9); both levels SIGNOFF PASS with the lock compared; every own check passes (utilization-slice 51.9%); handoff-check passes; status 0; a first start in a clone outside the project folder was stopped at 21:40 because sign-off found no lock there
slice-signoff-19,xcor_slice,sign-off,0.342,,0.049,,0,382069,,in make signoff from a clean checkout of 1782b53 (signoff-time-10): SIGNOFF PASS (30 checks; lock 3 of 3; record 17 of 17); 14.64 mW; IR drop 0.102%
top-signoff-23,xcor_top,sign-off,0.073,,0.083,,0,471512,,in make signoff from a clean checkout of 1782b53 (signoff-time-10): SIGNOFF PASS (31 checks; lock 3 of 3; record 20 of 20); 94.93 mW with the slices and 36.37 mW own; IR drop 0.195%; 132 of 11279 RTL compare points on random cycles
handoff-10,xcor_top,hand-off,,,,,,,,"views and plain constraints of slice-route-14 and top-route-26 written and checked in signoff-time-10: the same compare reports, pin order tables and Liberty views as handoff-9; every judged view figure within 0.120 ns of sign-off; every plain file within 0.0000 ns of the source constraints; PASSED"
slice-release-7,xcor_slice,release,0.342,0.000,0.049,0,0,382069,,signoff run --release on slice-route-14 in the clean checkout of 1782b53 beside signoff-time-10: SIGNOFF PASS (30 checks; release bars; lock and record 17 of 17)
top-release-5,xcor_top,release,0.073,,0.083,,0,471512,,signoff run --release on top-route-26 in the clean checkout of 1782b53 after signoff-time-10: SIGNOFF PASS (31 checks; release bars; lock and record 20 of 20)
top-clock-1,xcor_top,routed,0.011,,0.069,814,0,,,"trunk of buf_16 repeaters from the root to 14 taps (west, east, each slice pin, each part of the north strip), gate copies per region, taps padded on estimates after the tree only; routed before the ECO the top's registers spread 2.93 to 3.95 ns (clk_core) and 3.12 to 4.21 ns (clk_smp); not flat-timed"
top-clock-2,xcor_top,routed,0.048,,-0.042,814,0,,,"top-clock-1 with the taps padded again to the latest tap in the ECO on the corner extraction: flat skew clk_core 0.412 clk_acc 0.537 clk_smp 0.477 ns; insertion 3.68 to 4.28 ns; smp_sync hold -0.042 ns slow and -0.004 ns fast beyond the widened window: flat timing fails"
top-clock-3,xcor_top,routed,0.084,,0.076,814,0,,,"the ECO aims at the lowest latency that every tap can reach, but the pads' removal is refused: flat skew clk_core 0.448 clk_acc 0.459 clk_smp 0.624 ns; insertion 2.90 to 3.60 ns; flat timing passes; smp_sync early end 0.176 ns slow and 0.140 ns fast, under review R10's 0.2 ns"
top-clock-4,xcor_top,routed,0.079,,0.110,920,0,,,"a repeater beside the root on each trunk in place of one shared repeater per side: insertion 2.85 to 3.49 ns; smp_sync ends 0.279 and 0.210 ns slow; flat skew clk_core 0.613 ns over the 0.55 ns goal because the late taps kept their pads"
top-clock-5,xcor_top,routed,0.023,,0.178,920,0,,,"top-clock-4 with the pads freed for removal; the ECO brings 14 taps to 2.966 to 3.064 ns; flat skew clk_core 0.439 clk_acc 0.495 clk_smp 0.497 ns; crossings at most 0.415 ns; insertion 2.77 to 3.33 ns; gate enables +0.560 ns; smp_sync ends 0.223 and 0.278 ns slow, 0.658 and 0.235 ns fast; flat timing passes in both modes at both corners"
top-clock-6,xcor_top,routed,0.045,,0.127,635,0,,,"top-clock-5 with buf_4 pads and buf_4 and buf_8 asked of the tree builder (it still sized 457 local cells to buf_16); the ECO brings 14 taps to 3.052 to 3.172 ns; flat skew clk_core 0.408 clk_acc 0.470 clk_smp 0.302 ns; crossings at most 0.381 ns; insertion 2.88 to 3.41 ns; gate enables +0.497 ns; smp_sync ends 0.245 and 0.227 ns slow, 0.640 and 0.246 ns fast; flat timing passes in both modes at both corners; the same final DEF rebuilt from the committed flow"
top-signoff-24,xcor_top,sign-off,0.051,,0.069,,0,503438,,"signoff run on top-clock-5 with the seeded slice: 30 checks pass and record fails on the changed figures (cell area, excepted endpoints, power 102.41 mW, wire length); clock network 13.02 mW against 5.86 mW; clock-skew figure 0.575 ns (0.850 in release 1.3); clock slew 147.2 ps; not signed off"
top-signoff-25,xcor_top,sign-off,,,,,,,,"signoff run on top-clock-6 stopped after 11 checks had passed (slack, electrical, clocks, crossings among them), its DRC over 20 minutes beside other sign-offs on the machine; superseded by top-clock-7"
top-clock-7,xcor_top,routed,0.051,,0.116,388,0,,,"top-clock-6 with the gates' trees kept from the taps' tree step: 53 buf_16 among 795 tree cells (530 among 790 before); flat skew clk_core 0.416 clk_acc 0.460 clk_smp 0.412 ns; crossings at most 0.381 ns; insertion 2.92 to 3.44 ns; gate enables +0.420 ns; smp_sync ends 0.251 and 0.216 ns slow, 0.677 and 0.207 ns fast; flat timing passes in both modes at both corners; the same final DEF rebuilt from the committed flow"
