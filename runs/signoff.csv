name,figure,value
herderite_pic,bench_cycles,27789
herderite_pic,bench_iteration_cycles,3072
herderite_pic,cell_area_um2,5319.98
herderite_pic,core_area_um2,132634
herderite_pic,die_area_um2,134245
herderite_pic,excepted_endpoints,0
herderite_pic,exceptions,2
herderite_pic,hold_slack_ns,0.004847
herderite_pic,period_ns,0.814
herderite_pic,power_mw,471.236
herderite_pic,setup_slack_ns,0
herderite_pic,synth_cells,23798
herderite_pic,timed_endpoints,34032
herderite_pic,wire_length_um,326017
herderite_pic_eco,bench_cycles,27789
herderite_pic_eco,bench_iteration_cycles,3072
herderite_pic_eco,cell_area_um2,5319.98
herderite_pic_eco,core_area_um2,132634
herderite_pic_eco,die_area_um2,134245
herderite_pic_eco,excepted_endpoints,0
herderite_pic_eco,exceptions,2
herderite_pic_eco,hold_slack_ns,0.004847
herderite_pic_eco,period_ns,0.814
herderite_pic_eco,power_mw,471.405
herderite_pic_eco,setup_slack_ns,0
herderite_pic_eco,synth_cells,23798
herderite_pic_eco,timed_endpoints,34032
herderite_pic_eco,wire_length_um,326017
pic_partition,bench_cycles,27789
pic_partition,bench_iteration_cycles,3072
pic_partition,cell_area_um2,8536.01
pic_partition,core_area_um2,22479.6
pic_partition,die_area_um2,22805.5
pic_partition,excepted_endpoints,0
pic_partition,exceptions,2
pic_partition,hold_slack_ns,0.002364
pic_partition,period_ns,0.814
pic_partition,power_mw,99.2543
pic_partition,setup_slack_ns,0.005853
pic_partition,synth_cells,43097
pic_partition,timed_endpoints,42336
pic_partition,wire_length_um,253259
pic_partition_eco,bench_cycles,27789
pic_partition_eco,bench_iteration_cycles,3072
pic_partition_eco,cell_area_um2,8576.12
pic_partition_eco,core_area_um2,22479.6
pic_partition_eco,die_area_um2,22805.5
pic_partition_eco,excepted_endpoints,0
pic_partition_eco,exceptions,2
pic_partition_eco,hold_slack_ns,0.002299
pic_partition_eco,period_ns,0.814
pic_partition_eco,power_mw,99.2963
pic_partition_eco,setup_slack_ns,0.005902
pic_partition_eco,synth_cells,43419
pic_partition_eco,timed_endpoints,42360
pic_partition_eco,wire_length_um,260623
