name,figure,value
bpp,bench_bin_lanes,1
bpp,bench_capacity_cycles,6718
bpp,bench_preamble_cycles,12800
bpp,bench_workload_end_ns,78846
bpp,bench_workload_start_ns,44386
bpp,cell_area_um2,19316.4
bpp,core_area_um2,43874.7
bpp,die_area_um2,45741.9
bpp,excepted_endpoints,352
bpp,exceptions,16
bpp,hold_slack_ns,0.008036
bpp,max_delays_ns,0.7407
bpp,period_ns,0.7407
bpp,power_mw,58.4045
bpp,preamble_lane_cycles,6718
bpp,setup_slack_ns,0.012429
bpp,synth_cells,92426
bpp,timed_endpoints,119140
bpp,wire_length_um,776173
bpp_compact,bench_bin_lanes,1
bpp_compact,bench_capacity_cycles,6718
bpp_compact,bench_preamble_cycles,12800
bpp_compact,bench_workload_end_ns,78846
bpp_compact,bench_workload_start_ns,44386
bpp_compact,cell_area_um2,19058.1
bpp_compact,core_area_um2,41582.6
bpp_compact,die_area_um2,43401
bpp_compact,excepted_endpoints,352
bpp_compact,exceptions,16
bpp_compact,hold_slack_ns,0.007505
bpp_compact,max_delays_ns,0.7407
bpp_compact,period_ns,0.7407
bpp_compact,power_mw,58.3423
bpp_compact,preamble_lane_cycles,6718
bpp_compact,setup_slack_ns,0.013054
bpp_compact,synth_cells,90533
bpp_compact,timed_endpoints,119144
bpp_compact,wire_length_um,756376
bpp_eco1,bench_bin_lanes,1
bpp_eco1,bench_capacity_cycles,6718
bpp_eco1,bench_preamble_cycles,12800
bpp_eco1,bench_workload_end_ns,78846
bpp_eco1,bench_workload_start_ns,44386
bpp_eco1,cell_area_um2,19316.6
bpp_eco1,core_area_um2,43874.7
bpp_eco1,die_area_um2,45741.9
bpp_eco1,excepted_endpoints,352
bpp_eco1,exceptions,16
bpp_eco1,hold_slack_ns,0.007478
bpp_eco1,max_delays_ns,0.7407
bpp_eco1,period_ns,0.7407
bpp_eco1,power_mw,58.3087
bpp_eco1,preamble_lane_cycles,6718
bpp_eco1,setup_slack_ns,0.012809
bpp_eco1,synth_cells,90533
bpp_eco1,timed_endpoints,119144
bpp_eco1,wire_length_um,775675
bpp_eco2,bench_bin_lanes,1
bpp_eco2,bench_capacity_cycles,6718
bpp_eco2,bench_preamble_cycles,12800
bpp_eco2,bench_workload_end_ns,78846
bpp_eco2,bench_workload_start_ns,44386
bpp_eco2,cell_area_um2,19065
bpp_eco2,core_area_um2,41582.6
bpp_eco2,die_area_um2,43401
bpp_eco2,excepted_endpoints,352
bpp_eco2,exceptions,16
bpp_eco2,hold_slack_ns,0.007495
bpp_eco2,max_delays_ns,0.7407
bpp_eco2,period_ns,0.7407
bpp_eco2,power_mw,58.3622
bpp_eco2,preamble_lane_cycles,6718
bpp_eco2,setup_slack_ns,0.012702
bpp_eco2,synth_cells,92795
bpp_eco2,timed_endpoints,119172
bpp_eco2,wire_length_um,758699
