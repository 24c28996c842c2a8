name,figure,value
rme_part,bench_latency_cycles,17
rme_part,bench_lookups_gps,1.1905
rme_part,cell_area_um2,2431.91
rme_part,core_area_um2,10132.3
rme_part,die_area_um2,10592.8
rme_part,excepted_endpoints,0
rme_part,exceptions,2
rme_part,hold_slack_ns,0.012655
rme_part,period_ns,0.833333
rme_part,power_mw,30.8891
rme_part,setup_slack_ns,0.013202
rme_part,synth_cells,12913
rme_part,timed_endpoints,13594
rme_part,wire_length_um,117347
rme_part_narrow,bench_latency_cycles,17
rme_part_narrow,bench_lookups_gps,1.1905
rme_part_narrow,cell_area_um2,2428.66
rme_part_narrow,core_area_um2,9584.19
rme_part_narrow,die_area_um2,10036.1
rme_part_narrow,excepted_endpoints,0
rme_part_narrow,exceptions,2
rme_part_narrow,hold_slack_ns,0.006031
rme_part_narrow,period_ns,0.833333
rme_part_narrow,power_mw,30.8695
rme_part_narrow,setup_slack_ns,0.02152
rme_part_narrow,synth_cells,12913
rme_part_narrow,timed_endpoints,13594
rme_part_narrow,wire_length_um,115767
rme_top,bench_latency_cycles,17
rme_top,bench_lookups_gps,1.1905
rme_top,cell_area_um2,2203.91
rme_top,core_area_um2,65696.5
rme_top,die_area_um2,66928.8
rme_top,excepted_endpoints,64
rme_top,exceptions,8
rme_top,hold_slack_ns,0.008486
rme_top,max_delays_ns,10.8333
rme_top,multicycles,3
rme_top,period_ns,0.833333
rme_top,power_mw,174.022
rme_top,setup_slack_ns,0.016368
rme_top,synth_cells,10706
rme_top,timed_endpoints,11972
rme_top,wire_length_um,323057
rme_top_narrow,bench_latency_cycles,17
rme_top_narrow,bench_lookups_gps,1.1905
rme_top_narrow,cell_area_um2,2212.03
rme_top_narrow,core_area_um2,61066.8
rme_top_narrow,die_area_um2,62237.1
rme_top_narrow,excepted_endpoints,64
rme_top_narrow,exceptions,8
rme_top_narrow,hold_slack_ns,0.00786
rme_top_narrow,max_delays_ns,10.8333
rme_top_narrow,multicycles,3
rme_top_narrow,period_ns,0.833333
rme_top_narrow,power_mw,174.136
rme_top_narrow,setup_slack_ns,0.000147
rme_top_narrow,synth_cells,10706
rme_top_narrow,timed_endpoints,11972
rme_top_narrow,wire_length_um,314451
