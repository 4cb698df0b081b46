name,figure,value
deint,bench_cycles_per_mb,121.88
deint,bench_cycles_per_mb_at_latency,122.38
deint,bench_cycles_per_mb_scattered,121.81
deint,cell_area_um2,1.11207e+06
deint,core_area_um2,4.32703e+06
deint,die_area_um2,4.57504e+06
deint,excepted_endpoints,354
deint,exceptions,10
deint,hold_slack_ns,0.009992
deint,max_delays_ns,12.5
deint,period_ns,12.5
deint,power_mw,177.429
deint,setup_slack_ns,0.089365
deint,synth_cells,70990
deint,timed_endpoints,94268
deint,wire_length_um,5.66823e+06
