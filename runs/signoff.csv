name,figure,value
rake,bench_accepted_pairs_per_cycle,1
rake,bench_latency_cycles,16
rake,cell_area_um2,1.32716e+06
rake,core_area_um2,3.20316e+06
rake,die_area_um2,3.28357e+06
rake,excepted_endpoints,18262
rake,exceptions,10
rake,hold_slack_ns,0.051913
rake,max_delays_ns,7.233
rake,period_ns,7.233
rake,power_mw,82.2755
rake,setup_slack_ns,0.10408
rake,synth_cells,58380
rake,timed_endpoints,56452
rake,wire_length_um,4.59012e+06
rake-final,bench_accepted_pairs_per_cycle,1
rake-final,bench_latency_cycles,16
rake-final,cell_area_um2,1.33052e+06
rake-final,core_area_um2,2.79954e+06
rake-final,die_area_um2,2.87637e+06
rake-final,excepted_endpoints,18270
rake-final,exceptions,10
rake-final,hold_slack_ns,0.051731
rake-final,max_delays_ns,7.233
rake-final,period_ns,7.233
rake-final,power_mw,83.3878
rake-final,setup_slack_ns,0.139389
rake-final,synth_cells,58380
rake-final,timed_endpoints,56456
rake-final,wire_length_um,4.94991e+06
