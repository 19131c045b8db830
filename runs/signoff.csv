name,figure,value
xcor_slice,bench_beam_latency_periods,3
xcor_slice,bench_lag_products_per_set,128
xcor_slice,bench_lags,8
xcor_slice,cell_area_um2,432927
xcor_slice,core_area_um2,1.89685e+06
xcor_slice,die_area_um2,1.92326e+06
xcor_slice,excepted_endpoints,0
xcor_slice,exceptions,5
xcor_slice,hold_slack_ns,0.054336
xcor_slice,period_ns,5.714
xcor_slice,power_mw,38.5037
xcor_slice,setup_slack_ns,0.09899
xcor_slice,synth_cells,19492
xcor_slice,timed_endpoints,18184
xcor_slice,wire_length_um,1.56902e+06
