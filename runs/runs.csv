run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
slice-synth-1,xcor_slice,synthesis,0.005,,,,,320094,18980,first RTL; estimate of the layout; 3344 registers; 18185 logic cells without buffers and ties; area without macros
top-synth-1,xcor_top,synthesis,0.05,,,,,317502,21811,slices as black boxes without Liberty; 2976 registers; 20814 logic cells without buffers and ties
slice-place-1,xcor_slice,placement,-0.622,-189.226,,0.099,,348514,22456,data setup met (clk_core +0.017; clk_acc +1.550); all failures are reset recovery; ideal clocks; utilization 41.5%
slice-cts-1,xcor_slice,clock tree,-0.213,-1.135,0.174,,,362869,23167,recovery met after repair; lag multiplier misses clk_core by 0.213 with 0.23 of skew; tree skew 0.636; hold +0.074 at the fast corner
