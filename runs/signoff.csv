name,figure,value
hit_buffer,bench_cycles,31905
hit_buffer,bench_lost_hits,0
hit_buffer,cell_area_um2,211958
hit_buffer,core_area_um2,9.18256e+06
hit_buffer,die_area_um2,9.35617e+06
hit_buffer,excepted_endpoints,260
hit_buffer,exceptions,8
hit_buffer,hold_slack_ns,0.021877
hit_buffer,max_delays_ns,12.5
hit_buffer,period_ns,12.5
hit_buffer,power_mw,191.637
hit_buffer,setup_slack_ns,0.076312
hit_buffer,synth_cells,7780
hit_buffer,timed_endpoints,10542
hit_buffer,wire_length_um,3.76263e+06
hit_buffer_eco,bench_cycles,31905
hit_buffer_eco,bench_lost_hits,0
hit_buffer_eco,cell_area_um2,209649
hit_buffer_eco,core_area_um2,9.10675e+06
hit_buffer_eco,die_area_um2,9.27939e+06
hit_buffer_eco,excepted_endpoints,256
hit_buffer_eco,exceptions,8
hit_buffer_eco,hold_slack_ns,0.050788
hit_buffer_eco,max_delays_ns,12.5
hit_buffer_eco,period_ns,12.5
hit_buffer_eco,power_mw,187.98
hit_buffer_eco,setup_slack_ns,0.572292
hit_buffer_eco,synth_cells,7756
hit_buffer_eco,timed_endpoints,10530
hit_buffer_eco,wire_length_um,3.70737e+06
hit_buffer_eco2,bench_cycles,31905
hit_buffer_eco2,bench_lost_hits,0
hit_buffer_eco2,cell_area_um2,209649
hit_buffer_eco2,core_area_um2,9.10675e+06
hit_buffer_eco2,die_area_um2,9.27939e+06
hit_buffer_eco2,excepted_endpoints,256
hit_buffer_eco2,exceptions,8
hit_buffer_eco2,hold_slack_ns,0.050788
hit_buffer_eco2,max_delays_ns,12.5
hit_buffer_eco2,period_ns,12.5
hit_buffer_eco2,power_mw,188.018
hit_buffer_eco2,setup_slack_ns,0.572292
hit_buffer_eco2,synth_cells,7756
hit_buffer_eco2,timed_endpoints,10530
hit_buffer_eco2,wire_length_um,3.70737e+06
quadrant,bench_cycles,31905
quadrant,bench_lost_hits,0
quadrant,cell_area_um2,369184
quadrant,core_area_um2,807805
quadrant,die_area_um2,853634
quadrant,excepted_endpoints,256
quadrant,exceptions,6
quadrant,hold_slack_ns,0.048264
quadrant,max_delays_ns,12.5
quadrant,period_ns,12.5
quadrant,power_mw,23.8429
quadrant,setup_slack_ns,0.241174
quadrant,synth_cells,27325
quadrant,timed_endpoints,31004
quadrant,wire_length_um,1.84022e+06
quadrant_eco,bench_cycles,31905
quadrant_eco,bench_lost_hits,0
quadrant_eco,cell_area_um2,361975
quadrant_eco,core_area_um2,798153
quadrant_eco,die_area_um2,843697
quadrant_eco,excepted_endpoints,252
quadrant_eco,exceptions,6
quadrant_eco,hold_slack_ns,0.051562
quadrant_eco,max_delays_ns,12.5
quadrant_eco,period_ns,12.5
quadrant_eco,power_mw,23.3273
quadrant_eco,setup_slack_ns,0.038098
quadrant_eco,synth_cells,26925
quadrant_eco,timed_endpoints,30902
quadrant_eco,wire_length_um,1.69823e+06
