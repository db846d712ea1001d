name,figure,value
cabourg_cre,bench_ctu_cycles,16704
cabourg_cre,bench_latency_cycles,13
cabourg_cre,cell_area_um2,4950.29
cabourg_cre,core_area_um2,12745.5
cabourg_cre,die_area_um2,13756.9
cabourg_cre,excepted_endpoints,0
cabourg_cre,exceptions,2
cabourg_cre,hold_slack_ns,0.002139
cabourg_cre,period_ns,0.8417
cabourg_cre,power_mw,51.901
cabourg_cre,setup_slack_ns,0.010083
cabourg_cre,synth_cells,31842
cabourg_cre,timed_endpoints,21720
cabourg_cre,wire_length_um,163518
cabourg_cre_meco,bench_ctu_cycles,16704
cabourg_cre_meco,bench_latency_cycles,13
cabourg_cre_meco,cell_area_um2,4950.29
cabourg_cre_meco,core_area_um2,12745.5
cabourg_cre_meco,die_area_um2,13756.9
cabourg_cre_meco,excepted_endpoints,0
cabourg_cre_meco,exceptions,1
cabourg_cre_meco,hold_slack_ns,0.002094
cabourg_cre_meco,period_ns,0.8417
cabourg_cre_meco,power_mw,50.8117
cabourg_cre_meco,setup_slack_ns,0.010071
cabourg_cre_meco,synth_cells,31841
cabourg_cre_meco,timed_endpoints,26875
cabourg_cre_meco,wire_length_um,163635
