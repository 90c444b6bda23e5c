name,figure,value
pcl,bench_header_latency_cycles,2
pcl,bench_round_trip_max_cycles,4
pcl,bench_round_trip_min_cycles,4
pcl,bench_sustained_mpps,563.2
pcl,bench_traffic_end_ns,8834.4
pcl,bench_traffic_start_ns,6636.4
pcl,cell_area_um2,16531.5
pcl,core_area_um2,95346.8
pcl,die_area_um2,97286.5
pcl,excepted_endpoints,3372
pcl,exceptions,8
pcl,hold_slack_ns,-0.009083
pcl,max_delays_ns,17.0226
pcl,outline_aspect,1.30564
pcl,period_ns,0.889
pcl,power_mw,135.939
pcl,round_trip_spread_cycles,0
pcl,setup_slack_ns,0.000958
pcl,synth_cells,106455
pcl,timed_endpoints,73953
pcl,wire_length_um,1.26502e+06
