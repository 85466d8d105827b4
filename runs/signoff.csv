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
wus-eco,bench_candidate_cycles,1912
wus-eco,bench_cycles,142607
wus-eco,bench_wake_latency_cycles,4107
wus-eco,cell_area_um2,9684.47
wus-eco,core_area_um2,30917.1
wus-eco,die_area_um2,31941.5
wus-eco,excepted_endpoints,1834
wus-eco,exceptions,36
wus-eco,hold_slack_ns,0.008953
wus-eco,max_delays_ns,18.823
wus-eco,period_ns,1.111
wus-eco,power_mw,18.3049
wus-eco,setup_slack_ns,0.032228
wus-eco,synth_cells,56946
wus-eco,timed_endpoints,45117
wus-eco,wire_length_um,491620
