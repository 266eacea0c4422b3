name,figure,value
rake,bench_accepted_pairs_per_cycle,1
rake,bench_latency_cycles,16
rake,cell_area_um2,1.18428e+06
rake,core_area_um2,3.20316e+06
rake,die_area_um2,3.28357e+06
rake,excepted_endpoints,16942
rake,exceptions,10
rake,hold_slack_ns,0.001918
rake,max_delays_ns,7.233
rake,period_ns,7.233
rake,setup_slack_ns,-0.720441
rake,synth_cells,54632
rake,timed_endpoints,53141
rake,wire_length_um,3.83189e+06
