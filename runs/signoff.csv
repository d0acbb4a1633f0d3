name,figure,value
rdo_lane,bench_columns,4
rdo_lane,bench_cycles,54436
rdo_lane,bench_interval_16x16,2048
rdo_lane,bench_interval_16x32,547
rdo_lane,bench_interval_16x4,496
rdo_lane,bench_interval_16x8,1019
rdo_lane,bench_interval_32x16,547
rdo_lane,bench_interval_32x32,539
rdo_lane,bench_interval_32x8,293
rdo_lane,bench_interval_4x16,507
rdo_lane,bench_interval_4x4,352
rdo_lane,bench_interval_4x8,384
rdo_lane,bench_interval_8x16,1019
rdo_lane,bench_interval_8x32,300
rdo_lane,bench_interval_8x4,386
rdo_lane,bench_interval_8x8,507
rdo_lane,bench_mbist_cycles,1287
rdo_lane,cell_area_um2,24240.2
rdo_lane,core_area_um2,53581.5
rdo_lane,die_area_um2,54813.2
rdo_lane,excepted_endpoints,4026
rdo_lane,exceptions,9
rdo_lane,hold_slack_ns,0.00967
rdo_lane,interval_16x16_all_types,1024
rdo_lane,interval_32x32_dct,269.5
rdo_lane,max_delays_ns,8.241
rdo_lane,period_ns,0.741
rdo_lane,power_mw,195.107
rdo_lane,setup_slack_ns,0.023174
rdo_lane,synth_cells,133242
rdo_lane,timed_endpoints,216296
rdo_lane,wire_length_um,875551
