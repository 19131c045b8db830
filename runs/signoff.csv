name,figure,value
xcor_slice,bench_beam_latency_periods,3
xcor_slice,bench_lag_products_per_set,128
xcor_slice,bench_lags,8
xcor_slice,cell_area_um2,379576
xcor_slice,core_area_um2,1.79266e+06
xcor_slice,die_area_um2,1.81803e+06
xcor_slice,excepted_endpoints,0
xcor_slice,exceptions,5
xcor_slice,hold_slack_ns,0.064116
xcor_slice,period_ns,5.714
xcor_slice,power_mw,14.5405
xcor_slice,setup_slack_ns,0.281649
xcor_slice,synth_cells,13500
xcor_slice,timed_endpoints,18226
xcor_slice,wire_length_um,1.29853e+06
xcor_top,bench_beam_latency_periods,3
xcor_top,bench_lag_products_per_set,128
xcor_top,bench_lags,8
xcor_top,cell_area_um2,473707
xcor_top,core_area_um2,9.14357e+06
xcor_top,die_area_um2,9.21263e+06
xcor_top,excepted_endpoints,4963
xcor_top,exceptions,16
xcor_top,hold_slack_ns,0.0671
xcor_top,lag_product_rate,1
xcor_top,max_delays_ns,20
xcor_top,multicycles,10
xcor_top,period_ns,5.714
xcor_top,power_mw,95.3236
xcor_top,setup_slack_ns,0.075802
xcor_top,synth_cells,19365
xcor_top,timed_endpoints,18084
xcor_top,wire_length_um,3.27684e+06
