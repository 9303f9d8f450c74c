name,figure,value
tre_aligner,bench_throughput_gbps,272.05
tre_aligner,cell_area_um2,3408.86
tre_aligner,core_area_um2,8734.53
tre_aligner,die_area_um2,9246.64
tre_aligner,excepted_endpoints,0
tre_aligner,exceptions,4
tre_aligner,hold_slack_ns,0.001603
tre_aligner,period_ns,0.941
tre_aligner,power_mw,31.1677
tre_aligner,setup_slack_ns,0.033665
tre_aligner,synth_cells,16660
tre_aligner,timed_endpoints,21124
tre_aligner,wire_length_um,161435
tre_lane,bench_throughput_gbps,272.05
tre_lane,cell_area_um2,7994.56
tre_lane,core_area_um2,29009.5
tre_lane,die_area_um2,29750.2
tre_lane,excepted_endpoints,0
tre_lane,exceptions,4
tre_lane,hold_slack_ns,0.00998
tre_lane,period_ns,0.941
tre_lane,power_mw,37.6239
tre_lane,setup_slack_ns,0.002567
tre_lane,synth_cells,44818
tre_lane,timed_endpoints,39372
tre_lane,wire_length_um,592733
tre_lane_revb,bench_throughput_gbps,272.05
tre_lane_revb,cell_area_um2,7899.59
tre_lane_revb,core_area_um2,29009.5
tre_lane_revb,die_area_um2,29750.2
tre_lane_revb,excepted_endpoints,0
tre_lane_revb,exceptions,4
tre_lane_revb,hold_slack_ns,0.003423
tre_lane_revb,period_ns,0.941
tre_lane_revb,power_mw,37.4424
tre_lane_revb,setup_slack_ns,0.002871
tre_lane_revb,synth_cells,44289
tre_lane_revb,timed_endpoints,39216
tre_lane_revb,wire_length_um,588077
tre_top,bench_throughput_gbps,272.05
tre_top,cell_area_um2,5199.14
tre_top,core_area_um2,165631
tre_top,die_area_um2,167402
tre_top,excepted_endpoints,918
tre_top,exceptions,12
tre_top,hold_slack_ns,-0.114667
tre_top,max_delays_ns,10.941
tre_top,period_ns,0.941
tre_top,power_mw,192.055
tre_top,setup_slack_ns,-0.093181
tre_top,synth_cells,19278
tre_top,timed_endpoints,35525
tre_top,wire_length_um,809126
