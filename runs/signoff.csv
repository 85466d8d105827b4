name,figure,value
wus,bench_candidate_cycles,1912
wus,bench_cycles,142607
wus,bench_wake_latency_cycles,4107
wus,cell_area_um2,9771.65
wus,core_area_um2,30917.1
wus,die_area_um2,31941.5
wus,excepted_endpoints,1734
wus,exceptions,36
wus,hold_slack_ns,0.008921
wus,max_delays_ns,19.3785
wus,period_ns,1.111
wus,power_mw,17.955
wus,setup_slack_ns,0.062904
wus,synth_cells,57084
wus,timed_endpoints,45221
wus,wire_length_um,501215
