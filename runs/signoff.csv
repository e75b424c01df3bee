name,figure,value
sarissa,bench_ctu_cycles,6354
sarissa,bench_idle_end_ns,20581
sarissa,bench_idle_start_ns,581
sarissa,bench_lanes,2
sarissa,bench_steady_end_ns,43430
sarissa,bench_steady_start_ns,18013
sarissa,cell_area_um2,8263.9
sarissa,core_area_um2,30049.4
sarissa,ctu_lane_cycles,12708
sarissa,die_area_um2,31661.3
sarissa,die_aspect,2
sarissa,excepted_endpoints,3032
sarissa,exceptions,18
sarissa,hold_slack_ns,0.005676
sarissa,max_delays_ns,6
sarissa,period_ns,1
sarissa,power_mw,71.2125
sarissa,setup_slack_ns,0.09263
sarissa,synth_cells,48018
sarissa,timed_endpoints,40378
sarissa,wire_length_um,468751
