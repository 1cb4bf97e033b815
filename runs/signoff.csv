name,figure,value
dmdn,bench_latency_cycles,11072
dmdn,bench_pixels_per_cycle,2
dmdn,bench_shrink_lanes,3
dmdn,cell_area_um2,10420.5
dmdn,core_area_um2,30841.9
dmdn,die_area_um2,34154.5
dmdn,excepted_endpoints,2540
dmdn,exceptions,8
dmdn,hold_slack_ns,0.00959
dmdn,max_delays_ns,10.9434
dmdn,period_ns,0.9434
dmdn,pixel_rate_gpix_s,2.11999
dmdn,pixels_per_lane_pair,1.33333
dmdn,power_mw,118.177
dmdn,setup_slack_ns,0.017552
dmdn,synth_cells,57228
dmdn,timed_endpoints,55660
dmdn,wire_length_um,397193
