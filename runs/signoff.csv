name,figure,value
dethead,bench_bist_cycles,11310
dethead,bench_burst_words_new,4
dethead,bench_burst_words_old,2
dethead,bench_cycles_per_location,378
dethead,bench_list_depth,48
dethead,bench_nms_cycles,1149
dethead,bench_rank_cycles,4
dethead,bench_steady_end_ns,188986
dethead,bench_steady_start_ns,131953
dethead,cell_area_um2,12154.2
dethead,core_area_um2,60826.1
dethead,core_aspect,1.4
dethead,die_area_um2,61911.3
dethead,excepted_endpoints,7084
dethead,exceptions,13
dethead,hold_slack_ns,0.00335
dethead,max_delays_ns,0.943
dethead,nms_over_budget,-3
dethead,period_ns,0.943
dethead,power_mw,97.9048
dethead,rank_over_budget,-1
dethead,setup_slack_ns,0.019548
dethead,synth_cells,67973
dethead,timed_endpoints,118764
dethead,wire_length_um,710716
dethead_eco1,bench_bist_cycles,11310
dethead_eco1,bench_cycles_per_location,378
dethead_eco1,bench_list_depth,48
dethead_eco1,bench_nms_cycles,1149
dethead_eco1,bench_rank_cycles,4
dethead_eco1,bench_steady_end_ns,188986
dethead_eco1,bench_steady_start_ns,131953
dethead_eco1,cell_area_um2,11956.5
dethead_eco1,core_area_um2,60826.1
dethead_eco1,core_aspect,1.4
dethead_eco1,die_area_um2,61911.3
dethead_eco1,excepted_endpoints,12766
dethead_eco1,exceptions,10
dethead_eco1,hold_slack_ns,0.009467
dethead_eco1,max_delays_ns,0.943
dethead_eco1,nms_over_budget,-3
dethead_eco1,period_ns,0.943
dethead_eco1,power_mw,97.9128
dethead_eco1,rank_over_budget,-1
dethead_eco1,setup_slack_ns,0.008012
dethead_eco1,synth_cells,68167
dethead_eco1,timed_endpoints,116632
dethead_eco1,wire_length_um,708602
