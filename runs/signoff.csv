name,figure,value
laoag_sidx,bench_bank_access_cycles,4
laoag_sidx,bench_block_latency_cycles,7
laoag_sidx,bench_descriptors_per_cycle,4
laoag_sidx,bench_lanes,4
laoag_sidx,bench_random_descriptors_per_cycle,3.641
laoag_sidx,cell_area_um2,14687
laoag_sidx,core_area_um2,25973.9
laoag_sidx,die_area_um2,61837.9
laoag_sidx,excepted_endpoints,958
laoag_sidx,exceptions,12
laoag_sidx,hold_slack_ns,0.004078
laoag_sidx,lane_throughput_gdesc_per_s,1.45012
laoag_sidx,max_delays_ns,0.6896
laoag_sidx,period_ns,0.6896
laoag_sidx,power_mw,123.108
laoag_sidx,setup_slack_ns,0.018469
laoag_sidx,synth_cells,64102
laoag_sidx,throughput_gdesc_per_s,5.80046
laoag_sidx,timed_endpoints,101534
laoag_sidx,wire_length_um,1.36475e+06
laoag_sidx_1600,bench_bank_access_cycles,4
laoag_sidx_1600,bench_block_latency_cycles,7
laoag_sidx_1600,bench_descriptors_per_cycle,4
laoag_sidx_1600,bench_lanes,4
laoag_sidx_1600,bench_random_descriptors_per_cycle,3.673
laoag_sidx_1600,cell_area_um2,14826.5
laoag_sidx_1600,core_area_um2,25973.9
laoag_sidx_1600,die_area_um2,61837.9
laoag_sidx_1600,excepted_endpoints,958
laoag_sidx_1600,exceptions,12
laoag_sidx_1600,hold_slack_ns,0.003182
laoag_sidx_1600,lane_throughput_gdesc_per_s,1.6
laoag_sidx_1600,max_delays_ns,0.625
laoag_sidx_1600,period_ns,0.625
laoag_sidx_1600,power_mw,132.102
laoag_sidx_1600,setup_slack_ns,0.011072
laoag_sidx_1600,synth_cells,63651
laoag_sidx_1600,throughput_gdesc_per_s,6.4
laoag_sidx_1600,timed_endpoints,101848
laoag_sidx_1600,wire_length_um,1.32336e+06
laoag_sidx_1600_eco2,bench_bank_access_cycles,4
laoag_sidx_1600_eco2,bench_block_latency_cycles,7
laoag_sidx_1600_eco2,bench_descriptors_per_cycle,4
laoag_sidx_1600_eco2,bench_lanes,4
laoag_sidx_1600_eco2,bench_random_descriptors_per_cycle,3.673
laoag_sidx_1600_eco2,cell_area_um2,15041
laoag_sidx_1600_eco2,core_area_um2,25973.9
laoag_sidx_1600_eco2,die_area_um2,61837.9
laoag_sidx_1600_eco2,excepted_endpoints,958
laoag_sidx_1600_eco2,exceptions,12
laoag_sidx_1600_eco2,hold_slack_ns,0.000623
laoag_sidx_1600_eco2,lane_throughput_gdesc_per_s,1.6
laoag_sidx_1600_eco2,max_delays_ns,0.625
laoag_sidx_1600_eco2,period_ns,0.625
laoag_sidx_1600_eco2,power_mw,133.118
laoag_sidx_1600_eco2,setup_slack_ns,-0.045333
laoag_sidx_1600_eco2,synth_cells,63616
laoag_sidx_1600_eco2,throughput_gdesc_per_s,6.4
laoag_sidx_1600_eco2,timed_endpoints,101716
laoag_sidx_1600_eco2,wire_length_um,1.36981e+06
laoag_sidx_eco1,bench_bank_access_cycles,4
laoag_sidx_eco1,bench_block_latency_cycles,7
laoag_sidx_eco1,bench_descriptors_per_cycle,4
laoag_sidx_eco1,bench_lanes,4
laoag_sidx_eco1,bench_random_descriptors_per_cycle,3.641
laoag_sidx_eco1,cell_area_um2,14626.5
laoag_sidx_eco1,core_area_um2,25973.9
laoag_sidx_eco1,die_area_um2,61837.9
laoag_sidx_eco1,excepted_endpoints,960
laoag_sidx_eco1,exceptions,12
laoag_sidx_eco1,hold_slack_ns,0.009256
laoag_sidx_eco1,lane_throughput_gdesc_per_s,1.45012
laoag_sidx_eco1,max_delays_ns,0.6896
laoag_sidx_eco1,period_ns,0.6896
laoag_sidx_eco1,power_mw,122.566
laoag_sidx_eco1,setup_slack_ns,0.025026
laoag_sidx_eco1,synth_cells,64288
laoag_sidx_eco1,throughput_gdesc_per_s,5.80046
laoag_sidx_eco1,timed_endpoints,101849
laoag_sidx_eco1,wire_length_um,1.32079e+06
