name,figure,value
kingcup_clu,bench_hit_interval_cycles,4
kingcup_clu,bench_latency_max_cycles,28
kingcup_clu,bench_latency_min_cycles,28
kingcup_clu,cell_area_um2,8547.04
kingcup_clu,core_area_um2,24509
kingcup_clu,die_area_um2,25962.3
kingcup_clu,excepted_endpoints,0
kingcup_clu,exceptions,2
kingcup_clu,hold_slack_ns,0.006575
kingcup_clu,period_ns,0.891
kingcup_clu,power_mw,46.8742
kingcup_clu,setup_slack_ns,0.009614
kingcup_clu,synth_cells,49650
kingcup_clu,timed_endpoints,31918
kingcup_clu,wire_length_um,283789
kingcup_clu_compact,bench_hit_interval_cycles,4
kingcup_clu_compact,bench_latency_max_cycles,28
kingcup_clu_compact,bench_latency_min_cycles,28
kingcup_clu_compact,cell_area_um2,8628.9
kingcup_clu_compact,core_area_um2,20612.6
kingcup_clu_compact,die_area_um2,21947
kingcup_clu_compact,excepted_endpoints,0
kingcup_clu_compact,exceptions,2
kingcup_clu_compact,hold_slack_ns,0.007725
kingcup_clu_compact,period_ns,0.891
kingcup_clu_compact,power_mw,46.8509
kingcup_clu_compact,setup_slack_ns,0.008807
kingcup_clu_compact,synth_cells,49574
kingcup_clu_compact,timed_endpoints,32008
kingcup_clu_compact,wire_length_um,294098
kingcup_clu_compact_eco2,bench_hit_interval_cycles,4
kingcup_clu_compact_eco2,bench_latency_max_cycles,28
kingcup_clu_compact_eco2,bench_latency_min_cycles,28
kingcup_clu_compact_eco2,cell_area_um2,8628.9
kingcup_clu_compact_eco2,core_area_um2,20612.6
kingcup_clu_compact_eco2,die_area_um2,21947
kingcup_clu_compact_eco2,excepted_endpoints,0
kingcup_clu_compact_eco2,exceptions,2
kingcup_clu_compact_eco2,hold_slack_ns,0.007037
kingcup_clu_compact_eco2,period_ns,0.891
kingcup_clu_compact_eco2,power_mw,46.8525
kingcup_clu_compact_eco2,setup_slack_ns,0.008807
kingcup_clu_compact_eco2,synth_cells,49698
kingcup_clu_compact_eco2,timed_endpoints,32008
kingcup_clu_compact_eco2,wire_length_um,294504
kingcup_clu_eco1,bench_hit_interval_cycles,4
kingcup_clu_eco1,bench_latency_max_cycles,28
kingcup_clu_eco1,bench_latency_min_cycles,28
kingcup_clu_eco1,cell_area_um2,8547.61
kingcup_clu_eco1,core_area_um2,24509
kingcup_clu_eco1,die_area_um2,25962.3
kingcup_clu_eco1,excepted_endpoints,0
kingcup_clu_eco1,exceptions,2
kingcup_clu_eco1,hold_slack_ns,0.006575
kingcup_clu_eco1,period_ns,0.891
kingcup_clu_eco1,power_mw,46.8752
kingcup_clu_eco1,setup_slack_ns,0.009741
kingcup_clu_eco1,synth_cells,49574
kingcup_clu_eco1,timed_endpoints,31918
kingcup_clu_eco1,wire_length_um,284005
