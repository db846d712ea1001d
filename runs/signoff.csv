name,figure,value
cabourg_cre,bench_ctu_cycles,16704
cabourg_cre,bench_latency_cycles,13
cabourg_cre,cell_area_um2,4926.77
cabourg_cre,core_area_um2,12684
cabourg_cre,die_area_um2,13684.8
cabourg_cre,excepted_endpoints,0
cabourg_cre,exceptions,2
cabourg_cre,hold_slack_ns,0.002147
cabourg_cre,period_ns,0.8417
cabourg_cre,power_mw,53.8552
cabourg_cre,setup_slack_ns,0.002315
cabourg_cre,synth_cells,31842
cabourg_cre,timed_endpoints,21692
cabourg_cre,wire_length_um,161326
