name,figure,value
wus,bench_candidate_cycles,1912
wus,bench_cycles,142607
wus,bench_wake_latency_cycles,4107
wus,cell_area_um2,9662.2
wus,core_area_um2,30917.1
wus,die_area_um2,31941.5
wus,excepted_endpoints,1834
wus,exceptions,36
wus,hold_slack_ns,0.01055
wus,max_delays_ns,18.823
wus,period_ns,1.111
wus,power_mw,18.3021
wus,setup_slack_ns,0.032228
wus,synth_cells,56984
wus,timed_endpoints,45089
wus,wire_length_um,490465
