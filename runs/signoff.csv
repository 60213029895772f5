name,figure,value
ivrea_srl,bench_cycles,34085
ivrea_srl,bench_hit_issue_rate,1
ivrea_srl,bench_passthrough_cycles,2
ivrea_srl,bench_read_latency_max_cycles,5
ivrea_srl,bench_refcount_update_cycles,1
ivrea_srl,cell_area_um2,10572.3
ivrea_srl,core_area_um2,31196.9
ivrea_srl,die_area_um2,32774.3
ivrea_srl,excepted_endpoints,41296
ivrea_srl,exceptions,18
ivrea_srl,hold_slack_ns,0.006125
ivrea_srl,max_delays_ns,11.25
ivrea_srl,period_ns,1.25
ivrea_srl,power_mw,69.0938
ivrea_srl,setup_slack_ns,0.005893
ivrea_srl,synth_cells,66845
ivrea_srl,timed_endpoints,61867
ivrea_srl,wire_length_um,756281
