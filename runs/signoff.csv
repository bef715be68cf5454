name,figure,value
bpp,bench_bin_lanes,1
bpp,bench_capacity_cycles,6718
bpp,bench_preamble_cycles,12800
bpp,bench_workload_end_ns,78846
bpp,bench_workload_start_ns,44386
bpp,cell_area_um2,20335.6
bpp,core_area_um2,44971.3
bpp,die_area_um2,46861.4
bpp,excepted_endpoints,352
bpp,exceptions,16
bpp,hold_slack_ns,0.001185
bpp,max_delays_ns,0.7407
bpp,period_ns,0.7407
bpp,power_mw,180.113
bpp,preamble_lane_cycles,12800
bpp,setup_slack_ns,0.017469
bpp,synth_cells,100784
bpp,timed_endpoints,118160
bpp,wire_length_um,799878
