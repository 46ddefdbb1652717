name,figure,value
moresca_trk,bench_chip_rate_multiple,26.14
moresca_trk,bench_lanes,2
moresca_trk,bench_subblock_cycles,156.68
moresca_trk,bench_turnaround_cycles,28
moresca_trk,cell_area_um2,812506
moresca_trk,core_area_um2,2.81209e+06
moresca_trk,core_aspect_ratio,4.02959
moresca_trk,die_area_um2,2.87115e+06
moresca_trk,excepted_endpoints,14574
moresca_trk,exceptions,15
moresca_trk,hold_slack_ns,0.04877
moresca_trk,lane_chip_rate_multiple,13.07
moresca_trk,max_delays_ns,8
moresca_trk,period_ns,8.138
moresca_trk,power_mw,55.7022
moresca_trk,setup_slack_ns,0.91705
moresca_trk,synth_cells,40548
moresca_trk,timed_endpoints,48953
moresca_trk,wire_length_um,2.63281e+06
moresca_trk3,bench_chip_rate_multiple,39.13
moresca_trk3,bench_delivered_chip_rate_multiple,39.05
moresca_trk3,bench_lanes,3
moresca_trk3,bench_subblock_cycles,157
moresca_trk3,bench_turnaround_cycles,28
moresca_trk3,cell_area_um2,1.22099e+06
moresca_trk3,core_area_um2,4.03093e+06
moresca_trk3,core_aspect_ratio,3.98711
moresca_trk3,die_area_um2,4.10134e+06
moresca_trk3,excepted_endpoints,21574
moresca_trk3,exceptions,15
moresca_trk3,hold_slack_ns,0.024323
moresca_trk3,lane_chip_rate_multiple,13.0433
moresca_trk3,max_delays_ns,8
moresca_trk3,period_ns,8.138
moresca_trk3,power_mw,87.2266
moresca_trk3,setup_slack_ns,0.817737
moresca_trk3,synth_cells,61229
moresca_trk3,timed_endpoints,73513
moresca_trk3,wire_length_um,4.11472e+06
moresca_trk_compact,bench_chip_rate_multiple,26.14
moresca_trk_compact,bench_lanes,2
moresca_trk_compact,bench_subblock_cycles,156.68
moresca_trk_compact,bench_turnaround_cycles,31
moresca_trk_compact,cell_area_um2,793103
moresca_trk_compact,core_area_um2,2.1653e+06
moresca_trk_compact,core_aspect_ratio,3.98535
moresca_trk_compact,die_area_um2,2.21694e+06
moresca_trk_compact,excepted_endpoints,15190
moresca_trk_compact,exceptions,15
moresca_trk_compact,hold_slack_ns,0.083614
moresca_trk_compact,lane_chip_rate_multiple,13.07
moresca_trk_compact,max_delays_ns,8
moresca_trk_compact,period_ns,8.138
moresca_trk_compact,power_mw,41.5781
moresca_trk_compact,setup_slack_ns,1.02273
moresca_trk_compact,synth_cells,36469
moresca_trk_compact,timed_endpoints,49571
moresca_trk_compact,wire_length_um,2.46616e+06
moresca_trk_eco,bench_chip_rate_multiple,26.14
moresca_trk_eco,bench_lanes,2
moresca_trk_eco,bench_subblock_cycles,156.68
moresca_trk_eco,bench_turnaround_cycles,28
moresca_trk_eco,cell_area_um2,813151
moresca_trk_eco,core_area_um2,2.81209e+06
moresca_trk_eco,core_aspect_ratio,4.02959
moresca_trk_eco,die_area_um2,2.87115e+06
moresca_trk_eco,excepted_endpoints,14574
moresca_trk_eco,exceptions,15
moresca_trk_eco,hold_slack_ns,0.049635
moresca_trk_eco,lane_chip_rate_multiple,13.07
moresca_trk_eco,max_delays_ns,8
moresca_trk_eco,period_ns,8.138
moresca_trk_eco,power_mw,55.7134
moresca_trk_eco,setup_slack_ns,0.641317
moresca_trk_eco,synth_cells,40638
moresca_trk_eco,timed_endpoints,48953
moresca_trk_eco,wire_length_um,2.64546e+06
moresca_trk_fast,bench_chip_rate_multiple,26.14
moresca_trk_fast,bench_lanes,2
moresca_trk_fast,bench_subblock_cycles,156.68
moresca_trk_fast,bench_turnaround_cycles,28
moresca_trk_fast,cell_area_um2,791329
moresca_trk_fast,core_area_um2,2.81209e+06
moresca_trk_fast,core_aspect_ratio,4.02959
moresca_trk_fast,die_area_um2,2.87115e+06
moresca_trk_fast,excepted_endpoints,15248
moresca_trk_fast,exceptions,15
moresca_trk_fast,hold_slack_ns,0.066786
moresca_trk_fast,lane_chip_rate_multiple,14.7053
moresca_trk_fast,max_delays_ns,15.233
moresca_trk_fast,period_ns,7.233
moresca_trk_fast,power_mw,47.4455
moresca_trk_fast,setup_slack_ns,0.293165
moresca_trk_fast,synth_cells,36816
moresca_trk_fast,timed_endpoints,49842
moresca_trk_fast,wire_length_um,2.69035e+06
moresca_trk_fast_shrink,bench_chip_rate_multiple,26.14
moresca_trk_fast_shrink,bench_lanes,2
moresca_trk_fast_shrink,bench_subblock_cycles,156.68
moresca_trk_fast_shrink,bench_turnaround_cycles,28
moresca_trk_fast_shrink,cell_area_um2,800346
moresca_trk_fast_shrink,core_area_um2,2.45581e+06
moresca_trk_fast_shrink,core_aspect_ratio,4.6142
moresca_trk_fast_shrink,die_area_um2,2.51385e+06
moresca_trk_fast_shrink,excepted_endpoints,15250
moresca_trk_fast_shrink,exceptions,15
moresca_trk_fast_shrink,hold_slack_ns,0.066835
moresca_trk_fast_shrink,lane_chip_rate_multiple,14.7053
moresca_trk_fast_shrink,max_delays_ns,15.233
moresca_trk_fast_shrink,period_ns,7.233
moresca_trk_fast_shrink,power_mw,47.8926
moresca_trk_fast_shrink,setup_slack_ns,0.173437
moresca_trk_fast_shrink,synth_cells,36816
moresca_trk_fast_shrink,timed_endpoints,49843
moresca_trk_fast_shrink,wire_length_um,2.64044e+06
moresca_trk_lp,bench_chip_rate_multiple,26.14
moresca_trk_lp,bench_lanes,2
moresca_trk_lp,bench_subblock_cycles,156.68
moresca_trk_lp,bench_turnaround_cycles,28
moresca_trk_lp,cell_area_um2,791323
moresca_trk_lp,core_area_um2,2.81209e+06
moresca_trk_lp,core_aspect_ratio,4.02959
moresca_trk_lp,die_area_um2,2.87115e+06
moresca_trk_lp,excepted_endpoints,15242
moresca_trk_lp,exceptions,15
moresca_trk_lp,hold_slack_ns,0.043643
moresca_trk_lp,lane_chip_rate_multiple,13.07
moresca_trk_lp,max_delays_ns,8
moresca_trk_lp,period_ns,8.138
moresca_trk_lp,power_mw,42.2198
moresca_trk_lp,setup_slack_ns,0.886383
moresca_trk_lp,synth_cells,36778
moresca_trk_lp,timed_endpoints,49837
moresca_trk_lp,wire_length_um,2.69113e+06
moresca_trk_lp_eco,bench_chip_rate_multiple,26.14
moresca_trk_lp_eco,bench_lanes,2
moresca_trk_lp_eco,bench_subblock_cycles,156.68
moresca_trk_lp_eco,bench_turnaround_cycles,28
moresca_trk_lp_eco,cell_area_um2,791323
moresca_trk_lp_eco,core_area_um2,2.81209e+06
moresca_trk_lp_eco,core_aspect_ratio,4.02959
moresca_trk_lp_eco,die_area_um2,2.87115e+06
moresca_trk_lp_eco,excepted_endpoints,15254
moresca_trk_lp_eco,exceptions,15
moresca_trk_lp_eco,hold_slack_ns,0.043662
moresca_trk_lp_eco,lane_chip_rate_multiple,13.07
moresca_trk_lp_eco,max_delays_ns,8
moresca_trk_lp_eco,period_ns,8.138
moresca_trk_lp_eco,power_mw,42.2247
moresca_trk_lp_eco,setup_slack_ns,0.886347
moresca_trk_lp_eco,synth_cells,36652
moresca_trk_lp_eco,timed_endpoints,49851
moresca_trk_lp_eco,wire_length_um,2.70281e+06
moresca_trk_lp_shrink,bench_chip_rate_multiple,26.14
moresca_trk_lp_shrink,bench_lanes,2
moresca_trk_lp_shrink,bench_subblock_cycles,156.68
moresca_trk_lp_shrink,bench_turnaround_cycles,28
moresca_trk_lp_shrink,cell_area_um2,802213
moresca_trk_lp_shrink,core_area_um2,2.45581e+06
moresca_trk_lp_shrink,core_aspect_ratio,4.6142
moresca_trk_lp_shrink,die_area_um2,2.51385e+06
moresca_trk_lp_shrink,excepted_endpoints,15244
moresca_trk_lp_shrink,exceptions,15
moresca_trk_lp_shrink,hold_slack_ns,0.06339
moresca_trk_lp_shrink,lane_chip_rate_multiple,13.07
moresca_trk_lp_shrink,max_delays_ns,8
moresca_trk_lp_shrink,period_ns,8.138
moresca_trk_lp_shrink,power_mw,41.9211
moresca_trk_lp_shrink,setup_slack_ns,1.00657
moresca_trk_lp_shrink,synth_cells,36778
moresca_trk_lp_shrink,timed_endpoints,49838
moresca_trk_lp_shrink,wire_length_um,2.69045e+06
moresca_trk_lp_shrink_eco,bench_chip_rate_multiple,26.14
moresca_trk_lp_shrink_eco,bench_lanes,2
moresca_trk_lp_shrink_eco,bench_subblock_cycles,156.68
moresca_trk_lp_shrink_eco,bench_turnaround_cycles,28
moresca_trk_lp_shrink_eco,cell_area_um2,802213
moresca_trk_lp_shrink_eco,core_area_um2,2.45581e+06
moresca_trk_lp_shrink_eco,core_aspect_ratio,4.6142
moresca_trk_lp_shrink_eco,die_area_um2,2.51385e+06
moresca_trk_lp_shrink_eco,excepted_endpoints,15256
moresca_trk_lp_shrink_eco,exceptions,15
moresca_trk_lp_shrink_eco,hold_slack_ns,0.063381
moresca_trk_lp_shrink_eco,lane_chip_rate_multiple,13.07
moresca_trk_lp_shrink_eco,max_delays_ns,8
moresca_trk_lp_shrink_eco,period_ns,8.138
moresca_trk_lp_shrink_eco,power_mw,41.9273
moresca_trk_lp_shrink_eco,setup_slack_ns,1.00657
moresca_trk_lp_shrink_eco,synth_cells,36652
moresca_trk_lp_shrink_eco,timed_endpoints,49852
moresca_trk_lp_shrink_eco,wire_length_um,2.70131e+06
moresca_trk_shrink,bench_chip_rate_multiple,26.14
moresca_trk_shrink,bench_lanes,2
moresca_trk_shrink,bench_subblock_cycles,156.68
moresca_trk_shrink,bench_turnaround_cycles,28
moresca_trk_shrink,cell_area_um2,809250
moresca_trk_shrink,core_area_um2,2.45581e+06
moresca_trk_shrink,core_aspect_ratio,4.6142
moresca_trk_shrink,die_area_um2,2.51385e+06
moresca_trk_shrink,excepted_endpoints,14574
moresca_trk_shrink,exceptions,15
moresca_trk_shrink,hold_slack_ns,0.050201
moresca_trk_shrink,lane_chip_rate_multiple,13.07
moresca_trk_shrink,max_delays_ns,8
moresca_trk_shrink,period_ns,8.138
moresca_trk_shrink,power_mw,56.635
moresca_trk_shrink,setup_slack_ns,1.00926
moresca_trk_shrink,synth_cells,40548
moresca_trk_shrink,timed_endpoints,48953
moresca_trk_shrink,wire_length_um,2.693e+06
moresca_trk_shrink_eco,bench_chip_rate_multiple,26.14
moresca_trk_shrink_eco,bench_lanes,2
moresca_trk_shrink_eco,bench_subblock_cycles,156.68
moresca_trk_shrink_eco,bench_turnaround_cycles,28
moresca_trk_shrink_eco,cell_area_um2,810033
moresca_trk_shrink_eco,core_area_um2,2.45581e+06
moresca_trk_shrink_eco,core_aspect_ratio,4.6142
moresca_trk_shrink_eco,die_area_um2,2.51385e+06
moresca_trk_shrink_eco,excepted_endpoints,14574
moresca_trk_shrink_eco,exceptions,15
moresca_trk_shrink_eco,hold_slack_ns,0.050215
moresca_trk_shrink_eco,lane_chip_rate_multiple,13.07
moresca_trk_shrink_eco,max_delays_ns,8
moresca_trk_shrink_eco,period_ns,8.138
moresca_trk_shrink_eco,power_mw,56.6516
moresca_trk_shrink_eco,setup_slack_ns,0.824192
moresca_trk_shrink_eco,synth_cells,40638
moresca_trk_shrink_eco,timed_endpoints,48953
moresca_trk_shrink_eco,wire_length_um,2.711e+06
