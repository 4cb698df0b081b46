name,figure,value
deint,bench_cycles_per_mb,121.27
deint,bench_cycles_per_mb_at_latency,121.77
deint,bench_cycles_per_mb_scattered,121.7
deint,cell_area_um2,1.14004e+06
deint,core_area_um2,4.32703e+06
deint,die_area_um2,4.57504e+06
deint,excepted_endpoints,378
deint,exceptions,10
deint,hold_slack_ns,0.039959
deint,max_delays_ns,12.5
deint,period_ns,12.5
deint,power_mw,175.905
deint,setup_slack_ns,0.168779
deint,synth_cells,72004
deint,timed_endpoints,98019
deint,wire_length_um,5.7936e+06
