name,figure,value
lutx_slice,bench_cycles,1827
lutx_slice,bench_lanes_per_slice,32
lutx_slice,bench_refused_grant_blocked_cycles,5
lutx_slice,bench_refused_grant_idle_cycles,4
lutx_slice,bench_refused_grant_queued_beats,5
lutx_slice,bench_result_bits_per_cycle,4096
lutx_slice,cell_area_um2,6773.84
lutx_slice,core_area_um2,13993.5
lutx_slice,die_area_um2,21247.1
lutx_slice,excepted_endpoints,466
lutx_slice,exceptions,7
lutx_slice,hold_slack_ns,0.010516
lutx_slice,max_delays_ns,5.48
lutx_slice,period_ns,0.74
lutx_slice,power_mw,56.0547
lutx_slice,setup_slack_ns,0.010515
lutx_slice,synth_cells,33813
lutx_slice,timed_endpoints,40535
lutx_slice,wire_length_um,778582
lutx_slice-eco2,bench_cycles,1827
lutx_slice-eco2,bench_lanes_per_slice,32
lutx_slice-eco2,bench_refused_grant_blocked_cycles,5
lutx_slice-eco2,bench_refused_grant_idle_cycles,4
lutx_slice-eco2,bench_refused_grant_queued_beats,5
lutx_slice-eco2,bench_result_bits_per_cycle,4096
lutx_slice-eco2,cell_area_um2,6777.05
lutx_slice-eco2,core_area_um2,13993.5
lutx_slice-eco2,die_area_um2,21247.1
lutx_slice-eco2,excepted_endpoints,506
lutx_slice-eco2,exceptions,8
lutx_slice-eco2,hold_slack_ns,0.010516
lutx_slice-eco2,max_delays_ns,10.74
lutx_slice-eco2,period_ns,0.74
lutx_slice-eco2,power_mw,41.5836
lutx_slice-eco2,setup_slack_ns,0.004128
lutx_slice-eco2,synth_cells,33089
lutx_slice-eco2,timed_endpoints,40547
lutx_slice-eco2,wire_length_um,779035
lutx_top,bench_cycles,1827
lutx_top,bench_lanes_per_slice,32
lutx_top,bench_refused_grant_blocked_cycles,5
lutx_top,bench_refused_grant_idle_cycles,4
lutx_top,bench_refused_grant_queued_beats,5
lutx_top,bench_result_bits_per_cycle,4096
lutx_top,cell_area_um2,6812.29
lutx_top,core_area_um2,31819.4
lutx_top,die_area_um2,126825
lutx_top,excepted_endpoints,384
lutx_top,exceptions,12
lutx_top,hold_slack_ns,0.012985
lutx_top,max_delays_ns,0.74
lutx_top,period_ns,0.74
lutx_top,power_mw,305.407
lutx_top,result_bits_per_lane_cycle,128
lutx_top,setup_slack_ns,0.024217
lutx_top,synth_cells,23707
lutx_top,timed_endpoints,56487
lutx_top,wire_length_um,1.07715e+06
lutx_top-eco2,bench_cycles,1827
lutx_top-eco2,bench_lanes_per_slice,32
lutx_top-eco2,bench_refused_grant_blocked_cycles,5
lutx_top-eco2,bench_refused_grant_idle_cycles,4
lutx_top-eco2,bench_refused_grant_queued_beats,5
lutx_top-eco2,bench_result_bits_per_cycle,4096
lutx_top-eco2,cell_area_um2,6813.55
lutx_top-eco2,core_area_um2,31819.4
lutx_top-eco2,die_area_um2,126825
lutx_top-eco2,excepted_endpoints,388
lutx_top-eco2,exceptions,13
lutx_top-eco2,hold_slack_ns,0.012984
lutx_top-eco2,max_delays_ns,10.74
lutx_top-eco2,period_ns,0.74
lutx_top-eco2,power_mw,247.528
lutx_top-eco2,result_bits_per_lane_cycle,128
lutx_top-eco2,setup_slack_ns,0.024182
lutx_top-eco2,synth_cells,23759
lutx_top-eco2,timed_endpoints,56487
lutx_top-eco2,wire_length_um,1.07781e+06
