name,figure,value
cabourg_cre,bench_ctu_cycles,16704
cabourg_cre,bench_latency_cycles,13
cabourg_cre,cell_area_um2,4932.6
cabourg_cre,core_area_um2,12684
cabourg_cre,die_area_um2,13684.8
cabourg_cre,excepted_endpoints,0
cabourg_cre,exceptions,2
cabourg_cre,hold_slack_ns,0.002399
cabourg_cre,period_ns,0.8417
cabourg_cre,power_mw,65.1852
cabourg_cre,setup_slack_ns,0.00595
cabourg_cre,synth_cells,31664
cabourg_cre,timed_endpoints,21672
cabourg_cre,wire_length_um,163737
