name,figure,value
quadrant,bench_cycles,31905
quadrant,bench_lost_hits,0
quadrant,cell_area_um2,361611
quadrant,core_area_um2,713214
quadrant,die_area_um2,755024
quadrant,excepted_endpoints,252
quadrant,exceptions,6
quadrant,hold_slack_ns,0.049085
quadrant,max_delays_ns,12.5
quadrant,period_ns,12.5
quadrant,power_mw,19.1231
quadrant,setup_slack_ns,0.078082
quadrant,synth_cells,26632
quadrant,timed_endpoints,30138
quadrant,wire_length_um,1.79574e+06
