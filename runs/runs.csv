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
