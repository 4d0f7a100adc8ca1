name,figure,value
corvus_part,bench_hit_latency_cycles,4
corvus_part,bench_lookups_per_cycle,1
corvus_part,bench_world_change_cycles,8197
corvus_part,cell_area_um2,4921.48
corvus_part,core_area_um2,16241
corvus_part,die_area_um2,17360.7
corvus_part,excepted_endpoints,0
corvus_part,exceptions,4
corvus_part,hold_slack_ns,0.00197
corvus_part,period_ns,1.176
corvus_part,power_mw,32.5011
corvus_part,setup_slack_ns,0.0022
corvus_part,synth_cells,28280
corvus_part,timed_endpoints,22952
corvus_part,wire_length_um,271610
corvus_sf,bench_hit_latency_cycles,4
corvus_sf,bench_lookups_per_cycle,1
corvus_sf,bench_world_change_cycles,8197
corvus_sf,cell_area_um2,5688.63
corvus_sf,core_area_um2,97656.4
corvus_sf,die_area_um2,98171.7
corvus_sf,excepted_endpoints,224
corvus_sf,exceptions,10
corvus_sf,hold_slack_ns,0.00357
corvus_sf,max_delays_ns,1.176
corvus_sf,period_ns,1.176
corvus_sf,power_mw,172.934
corvus_sf,setup_slack_ns,0.019191
corvus_sf,synth_cells,25581
corvus_sf,timed_endpoints,38520
corvus_sf,wire_length_um,407191
