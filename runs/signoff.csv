name,figure,value
dmdn,bench_latency_cycles,11072
dmdn,bench_pixels_per_cycle,2
dmdn,bench_shrink_lanes,3
dmdn,cell_area_um2,10455.8
dmdn,core_area_um2,30841.9
dmdn,die_area_um2,34154.5
dmdn,excepted_endpoints,2562
dmdn,exceptions,9
dmdn,hold_slack_ns,0.00719
dmdn,max_delays_ns,12.8268
dmdn,period_ns,0.9434
dmdn,pixel_rate_gpix_s,2.11999
dmdn,pixels_per_lane_pair,1.33333
dmdn,power_mw,118.737
dmdn,setup_slack_ns,0.054059
dmdn,synth_cells,57599
dmdn,timed_endpoints,55692
dmdn,wire_length_um,399016
dmdn_1g2,bench_latency_cycles,11072
dmdn_1g2,bench_pixels_per_cycle,2
dmdn_1g2,bench_shrink_lanes,3
dmdn_1g2,cell_area_um2,10578.7
dmdn_1g2,core_area_um2,30841.9
dmdn_1g2,die_area_um2,34154.5
dmdn_1g2,excepted_endpoints,2558
dmdn_1g2,exceptions,9
dmdn_1g2,hold_slack_ns,0.005118
dmdn_1g2,max_delays_ns,12.6066
dmdn_1g2,period_ns,0.8333
dmdn_1g2,pixel_rate_gpix_s,2.4001
dmdn_1g2,pixels_per_lane_pair,1.33333
dmdn_1g2,power_mw,126.378
dmdn_1g2,setup_slack_ns,0.016338
dmdn_1g2,synth_cells,58669
dmdn_1g2,timed_endpoints,55690
dmdn_1g2,wire_length_um,401724
dmdn_1g2_eco1,bench_latency_cycles,11072
dmdn_1g2_eco1,bench_pixels_per_cycle,2
dmdn_1g2_eco1,bench_shrink_lanes,3
dmdn_1g2_eco1,cell_area_um2,10658.5
dmdn_1g2_eco1,core_area_um2,30841.9
dmdn_1g2_eco1,die_area_um2,34154.5
dmdn_1g2_eco1,excepted_endpoints,2552
dmdn_1g2_eco1,exceptions,8
dmdn_1g2_eco1,hold_slack_ns,0.005014
dmdn_1g2_eco1,max_delays_ns,10.8333
dmdn_1g2_eco1,period_ns,0.8333
dmdn_1g2_eco1,pixel_rate_gpix_s,2.4001
dmdn_1g2_eco1,pixels_per_lane_pair,1.33333
dmdn_1g2_eco1,power_mw,126.789
dmdn_1g2_eco1,setup_slack_ns,0.004716
dmdn_1g2_eco1,synth_cells,58246
dmdn_1g2_eco1,timed_endpoints,55684
dmdn_1g2_eco1,wire_length_um,409402
dmdn_1g2_eco2,bench_latency_cycles,11072
dmdn_1g2_eco2,bench_pixels_per_cycle,2
dmdn_1g2_eco2,bench_shrink_lanes,3
dmdn_1g2_eco2,cell_area_um2,10658.5
dmdn_1g2_eco2,core_area_um2,30841.9
dmdn_1g2_eco2,die_area_um2,34154.5
dmdn_1g2_eco2,excepted_endpoints,2554
dmdn_1g2_eco2,exceptions,8
dmdn_1g2_eco2,hold_slack_ns,0.005014
dmdn_1g2_eco2,max_delays_ns,10.8333
dmdn_1g2_eco2,period_ns,0.8333
dmdn_1g2_eco2,pixel_rate_gpix_s,2.4001
dmdn_1g2_eco2,pixels_per_lane_pair,1.33333
dmdn_1g2_eco2,power_mw,126.79
dmdn_1g2_eco2,setup_slack_ns,0.018158
dmdn_1g2_eco2,synth_cells,58246
dmdn_1g2_eco2,timed_endpoints,55685
dmdn_1g2_eco2,wire_length_um,409489
dmdn_eco1,bench_latency_cycles,11072
dmdn_eco1,bench_pixels_per_cycle,2
dmdn_eco1,bench_shrink_lanes,3
dmdn_eco1,cell_area_um2,10527.5
dmdn_eco1,core_area_um2,30841.9
dmdn_eco1,die_area_um2,34154.5
dmdn_eco1,excepted_endpoints,2556
dmdn_eco1,exceptions,8
dmdn_eco1,hold_slack_ns,0.004875
dmdn_eco1,max_delays_ns,10.9434
dmdn_eco1,period_ns,0.9434
dmdn_eco1,pixel_rate_gpix_s,2.11999
dmdn_eco1,pixels_per_lane_pair,1.33333
dmdn_eco1,power_mw,118.281
dmdn_eco1,setup_slack_ns,0.020261
dmdn_eco1,synth_cells,57825
dmdn_eco1,timed_endpoints,55686
dmdn_eco1,wire_length_um,396422
dmdn_eco2,bench_latency_cycles,11072
dmdn_eco2,bench_pixels_per_cycle,2
dmdn_eco2,bench_shrink_lanes,3
dmdn_eco2,cell_area_um2,10527.5
dmdn_eco2,core_area_um2,30841.9
dmdn_eco2,die_area_um2,34154.5
dmdn_eco2,excepted_endpoints,2558
dmdn_eco2,exceptions,8
dmdn_eco2,hold_slack_ns,0.004876
dmdn_eco2,max_delays_ns,10.9434
dmdn_eco2,period_ns,0.9434
dmdn_eco2,pixel_rate_gpix_s,2.11999
dmdn_eco2,pixels_per_lane_pair,1.33333
dmdn_eco2,power_mw,118.282
dmdn_eco2,setup_slack_ns,0.026488
dmdn_eco2,synth_cells,57825
dmdn_eco2,timed_endpoints,55687
dmdn_eco2,wire_length_um,396485
