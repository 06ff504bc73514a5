name,figure,value
anc_core,bench_anneal_end_ns,21012
anc_core,bench_anneal_start_ns,12451
anc_core,bench_iteration_cycles,7
anc_core,cell_area_um2,2981.9
anc_core,core_area_um2,175247
anc_core,die_area_um2,175247
anc_core,excepted_endpoints,208
anc_core,exceptions,13
anc_core,hold_slack_ns,0.000822
anc_core,max_delays_ns,1.176
anc_core,period_ns,1.176
anc_core,power_mw,254.478
anc_core,setup_slack_ns,0.143367
anc_core,synth_cells,15888
anc_core,timed_endpoints,22508
anc_core,wire_length_um,387093
anc_core_1g,bench_anneal_end_ns,18182
anc_core_1g,bench_anneal_start_ns,10901
anc_core_1g,bench_iteration_cycles,7
anc_core_1g,cell_area_um2,3083.06
anc_core_1g,core_area_um2,175247
anc_core_1g,die_area_um2,175247
anc_core_1g,excepted_endpoints,208
anc_core_1g,exceptions,13
anc_core_1g,hold_slack_ns,0.004722
anc_core_1g,iteration_ns,7
anc_core_1g,max_delays_ns,1
anc_core_1g,period_ns,1
anc_core_1g,power_mw,278.553
anc_core_1g,setup_slack_ns,0.037419
anc_core_1g,synth_cells,16191
anc_core_1g,timed_endpoints,22652
anc_core_1g,wire_length_um,381391
anc_core_850m,bench_anneal_end_ns,21052
anc_core_850m,bench_anneal_start_ns,12491
anc_core_850m,bench_iteration_cycles,7
anc_core_850m,cell_area_um2,3026.6
anc_core_850m,core_area_um2,175247
anc_core_850m,die_area_um2,175247
anc_core_850m,excepted_endpoints,200
anc_core_850m,exceptions,13
anc_core_850m,hold_slack_ns,0.008197
anc_core_850m,max_delays_ns,1.176
anc_core_850m,period_ns,1.176
anc_core_850m,power_mw,254.575
anc_core_850m,setup_slack_ns,0.009915
anc_core_850m,synth_cells,16168
anc_core_850m,timed_endpoints,22652
anc_core_850m,wire_length_um,390075
anc_core_eco,bench_anneal_end_ns,21052
anc_core_eco,bench_anneal_start_ns,12491
anc_core_eco,bench_iteration_cycles,7
anc_core_eco,cell_area_um2,2997.02
anc_core_eco,core_area_um2,175247
anc_core_eco,die_area_um2,175247
anc_core_eco,excepted_endpoints,208
anc_core_eco,exceptions,13
anc_core_eco,hold_slack_ns,0.000814
anc_core_eco,max_delays_ns,1.176
anc_core_eco,period_ns,1.176
anc_core_eco,power_mw,254.487
anc_core_eco,setup_slack_ns,0.144747
anc_core_eco,synth_cells,16086
anc_core_eco,timed_endpoints,22652
anc_core_eco,wire_length_um,389908
anc_partition,bench_anneal_end_ns,21012
anc_partition,bench_anneal_start_ns,12451
anc_partition,bench_iteration_cycles,7
anc_partition,cell_area_um2,7141.31
anc_partition,core_area_um2,35754.4
anc_partition,die_area_um2,36183.7
anc_partition,excepted_endpoints,16
anc_partition,exceptions,8
anc_partition,hold_slack_ns,0.005191
anc_partition,period_ns,1.176
anc_partition,power_mw,60.2749
anc_partition,setup_slack_ns,0.018947
anc_partition,synth_cells,53986
anc_partition,timed_endpoints,26870
anc_partition,wire_length_um,476064
anc_partition_1g,bench_anneal_end_ns,18182
anc_partition_1g,bench_anneal_start_ns,10901
anc_partition_1g,bench_iteration_cycles,7
anc_partition_1g,cell_area_um2,7527.39
anc_partition_1g,core_area_um2,35754.4
anc_partition_1g,die_area_um2,36183.7
anc_partition_1g,excepted_endpoints,16
anc_partition_1g,exceptions,8
anc_partition_1g,hold_slack_ns,0.004265
anc_partition_1g,iteration_ns,7
anc_partition_1g,period_ns,1
anc_partition_1g,power_mw,65.8276
anc_partition_1g,setup_slack_ns,0.016629
anc_partition_1g,synth_cells,55513
anc_partition_1g,timed_endpoints,27086
anc_partition_1g,wire_length_um,510732
