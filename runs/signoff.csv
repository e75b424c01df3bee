name,figure,value
sarissa,bench_ctu_cycles,6354
sarissa,bench_idle_end_ns,17261
sarissa,bench_idle_start_ns,581
sarissa,bench_lanes,2
sarissa,bench_steady_end_ns,37119
sarissa,bench_steady_start_ns,15947
sarissa,cell_area_um2,8219.29
sarissa,core_area_um2,30049.4
sarissa,ctu_lane_cycles,12708
sarissa,die_area_um2,31661.3
sarissa,die_aspect,2
sarissa,excepted_endpoints,3034
sarissa,exceptions,18
sarissa,hold_slack_ns,0.006823
sarissa,max_delays_ns,5.833
sarissa,period_ns,0.833
sarissa,power_mw,75.5096
sarissa,setup_slack_ns,0.051297
sarissa,synth_cells,46427
sarissa,timed_endpoints,40684
sarissa,wire_length_um,484841
