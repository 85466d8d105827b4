name,figure,value
wus,bench_candidate_cycles,1912
wus,bench_cycles,142607
wus,bench_wake_latency_cycles,4107
wus,cell_area_um2,9820.64
wus,core_area_um2,30917.1
wus,die_area_um2,31941.5
wus,excepted_endpoints,1740
wus,exceptions,36
wus,hold_slack_ns,0.004917
wus,max_delays_ns,19.3785
wus,period_ns,1.111
wus,power_mw,17.9982
wus,setup_slack_ns,0.031284
wus,synth_cells,56870
wus,timed_endpoints,45237
wus,wire_length_um,495617
