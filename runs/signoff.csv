name,figure,value
sarissa,bench_ctu_cycles,6558
sarissa,bench_idle_end_ns,20481
sarissa,bench_idle_start_ns,481
sarissa,bench_lanes,2
sarissa,bench_steady_end_ns,44213
sarissa,bench_steady_start_ns,17983
sarissa,cell_area_um2,7882.05
sarissa,core_area_um2,30049.4
sarissa,ctu_lane_cycles,13116
sarissa,die_area_um2,31661.3
sarissa,die_aspect,2
sarissa,excepted_endpoints,5558
sarissa,exceptions,20
sarissa,hold_slack_ns,0.007766
sarissa,max_delays_ns,6
sarissa,period_ns,1
sarissa,power_mw,71.1332
sarissa,setup_slack_ns,0.106819
sarissa,synth_cells,47412
sarissa,timed_endpoints,39518
sarissa,wire_length_um,455295
