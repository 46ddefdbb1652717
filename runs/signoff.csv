name,figure,value
moresca_trk,bench_chip_rate_multiple,26.14
moresca_trk,bench_lanes,2
moresca_trk,bench_subblock_cycles,156.68
moresca_trk,bench_turnaround_cycles,28
moresca_trk,cell_area_um2,804216
moresca_trk,core_area_um2,2.81217e+06
moresca_trk,die_area_um2,2.86805e+06
moresca_trk,hold_slack_ns,0.056191
moresca_trk,lane_chip_rate_multiple,13.07
moresca_trk,period_ns,8.138
moresca_trk,power_mw,55.2323
moresca_trk,setup_slack_ns,0.986163
moresca_trk,synth_cells,40548
