name,figure,value
quadrant,bench_cycles,31905
quadrant,bench_lost_hits,0
quadrant,cell_area_um2,360700
quadrant,core_area_um2,798153
quadrant,die_area_um2,843697
quadrant,excepted_endpoints,252
quadrant,exceptions,6
quadrant,hold_slack_ns,0.04057
quadrant,max_delays_ns,12.5
quadrant,period_ns,12.5
quadrant,power_mw,19.9205
quadrant,setup_slack_ns,0.106125
quadrant,synth_cells,26632
quadrant,timed_endpoints,30138
quadrant,wire_length_um,1.70246e+06
