name,figure,value
cabourg_cre,bench_ctu_cycles,16704
cabourg_cre,bench_latency_cycles,13
cabourg_cre,cell_area_um2,5210.47
cabourg_cre,core_area_um2,12868.8
cabourg_cre,die_area_um2,13901.7
cabourg_cre,excepted_endpoints,0
cabourg_cre,exceptions,2
cabourg_cre,hold_slack_ns,0.001255
cabourg_cre,period_ns,0.8417
cabourg_cre,power_mw,66.0409
cabourg_cre,setup_slack_ns,0.004919
cabourg_cre,synth_cells,31664
cabourg_cre,timed_endpoints,21672
cabourg_cre,wire_length_um,177807
