name,figure,value
bioko_dce,bench_busy_end_ns,10279.2
bioko_dce,bench_busy_start_ns,9802.04
bioko_dce,bench_pair_cycles,2048
bioko_dce,cell_area_um2,6997.51
bioko_dce,core_area_um2,38592.7
bioko_dce,die_area_um2,38592.7
bioko_dce,excepted_endpoints,1124
bioko_dce,exceptions,20
bioko_dce,hold_slack_ns,0.008033
bioko_dce,max_delays_ns,15.943
bioko_dce,period_ns,0.943
bioko_dce,power_mw,114.217
bioko_dce,setup_slack_ns,0.033554
bioko_dce,synth_cells,40349
bioko_dce,timed_endpoints,41702
bioko_dce,wire_length_um,428157
bioko_dce_1200,bench_busy_end_ns,9089.36
bioko_dce_1200,bench_busy_start_ns,8667.86
bioko_dce_1200,bench_pair_cycles,2048
bioko_dce_1200,cell_area_um2,7024.72
bioko_dce_1200,core_area_um2,38592.7
bioko_dce_1200,die_area_um2,38592.7
bioko_dce_1200,excepted_endpoints,1116
bioko_dce_1200,exceptions,20
bioko_dce_1200,hold_slack_ns,0.013676
bioko_dce_1200,max_delays_ns,15.833
bioko_dce_1200,period_ns,0.833
bioko_dce_1200,power_mw,129.814
bioko_dce_1200,setup_slack_ns,0.023608
bioko_dce_1200,synth_cells,42240
bioko_dce_1200,timed_endpoints,41610
bioko_dce_1200,wire_length_um,445826
bioko_dce_2_1,bench_busy_end_ns,9089.36
bioko_dce_2_1,bench_busy_start_ns,8667.86
bioko_dce_2_1,bench_pair_cycles,2048
bioko_dce_2_1,cell_area_um2,7200.45
bioko_dce_2_1,core_area_um2,38592.7
bioko_dce_2_1,die_area_um2,38592.7
bioko_dce_2_1,excepted_endpoints,1116
bioko_dce_2_1,exceptions,20
bioko_dce_2_1,hold_slack_ns,0.01289
bioko_dce_2_1,max_delays_ns,15.833
bioko_dce_2_1,period_ns,0.833
bioko_dce_2_1,power_mw,129.885
bioko_dce_2_1,setup_slack_ns,0.02374
bioko_dce_2_1,synth_cells,42240
bioko_dce_2_1,timed_endpoints,41800
bioko_dce_2_1,wire_length_um,440068
bioko_dce_2_2,bench_busy_end_ns,9089.36
bioko_dce_2_2,bench_busy_start_ns,8667.86
bioko_dce_2_2,bench_pair_cycles,2048
bioko_dce_2_2,cell_area_um2,7200.45
bioko_dce_2_2,core_area_um2,38592.7
bioko_dce_2_2,die_area_um2,38592.7
bioko_dce_2_2,excepted_endpoints,1120
bioko_dce_2_2,exceptions,20
bioko_dce_2_2,hold_slack_ns,0.012905
bioko_dce_2_2,max_delays_ns,15.833
bioko_dce_2_2,period_ns,0.833
bioko_dce_2_2,power_mw,129.888
bioko_dce_2_2,setup_slack_ns,0.02376
bioko_dce_2_2,synth_cells,41975
bioko_dce_2_2,timed_endpoints,41804
bioko_dce_2_2,wire_length_um,440503
bioko_dce_2_3,bench_busy_end_ns,9089.36
bioko_dce_2_3,bench_busy_start_ns,8667.86
bioko_dce_2_3,bench_pair_cycles,2048
bioko_dce_2_3,cell_area_um2,7121.73
bioko_dce_2_3,core_area_um2,38592.7
bioko_dce_2_3,die_area_um2,38592.7
bioko_dce_2_3,excepted_endpoints,1120
bioko_dce_2_3,exceptions,20
bioko_dce_2_3,hold_slack_ns,0.009467
bioko_dce_2_3,max_delays_ns,15.833
bioko_dce_2_3,period_ns,0.833
bioko_dce_2_3,power_mw,108.281
bioko_dce_2_3,setup_slack_ns,0.018518
bioko_dce_2_3,synth_cells,42372
bioko_dce_2_3,timed_endpoints,41811
bioko_dce_2_3,wire_length_um,423040
bioko_dce_3_0,bench_busy_end_ns,9089.36
bioko_dce_3_0,bench_busy_start_ns,8667.86
bioko_dce_3_0,bench_pair_cycles,2048
bioko_dce_3_0,cell_area_um2,7016.64
bioko_dce_3_0,core_area_um2,38582.8
bioko_dce_3_0,die_area_um2,38582.8
bioko_dce_3_0,excepted_endpoints,1120
bioko_dce_3_0,exceptions,20
bioko_dce_3_0,hold_slack_ns,0.013297
bioko_dce_3_0,max_delays_ns,15.833
bioko_dce_3_0,period_ns,0.833
bioko_dce_3_0,power_mw,108.623
bioko_dce_3_0,setup_slack_ns,0.019786
bioko_dce_3_0,synth_cells,42372
bioko_dce_3_0,timed_endpoints,41793
bioko_dce_3_0,wire_length_um,398147
bioko_dce_4_0,bench_busy_end_ns,9090.2
bioko_dce_4_0,bench_busy_start_ns,8667.86
bioko_dce_4_0,bench_pair_cycles,2048
bioko_dce_4_0,cell_area_um2,6881.6
bioko_dce_4_0,core_area_um2,38592.7
bioko_dce_4_0,die_area_um2,38592.7
bioko_dce_4_0,excepted_endpoints,1128
bioko_dce_4_0,exceptions,20
bioko_dce_4_0,hold_slack_ns,0.010306
bioko_dce_4_0,max_delays_ns,15.833
bioko_dce_4_0,period_ns,0.833
bioko_dce_4_0,power_mw,101.328
bioko_dce_4_0,setup_slack_ns,0.016599
bioko_dce_4_0,synth_cells,40160
bioko_dce_4_0,timed_endpoints,41987
bioko_dce_4_0,wire_length_um,418946
bioko_dce_eco,bench_busy_end_ns,10279.2
bioko_dce_eco,bench_busy_start_ns,9802.04
bioko_dce_eco,bench_pair_cycles,2048
bioko_dce_eco,cell_area_um2,7017.41
bioko_dce_eco,core_area_um2,38592.7
bioko_dce_eco,die_area_um2,38592.7
bioko_dce_eco,excepted_endpoints,1116
bioko_dce_eco,exceptions,20
bioko_dce_eco,hold_slack_ns,0.011768
bioko_dce_eco,max_delays_ns,15.943
bioko_dce_eco,period_ns,0.943
bioko_dce_eco,power_mw,113.672
bioko_dce_eco,setup_slack_ns,0.016459
bioko_dce_eco,synth_cells,42153
bioko_dce_eco,timed_endpoints,41522
bioko_dce_eco,wire_length_um,446122
bioko_de,bench_busy_end_ns,10279.2
bioko_de,bench_busy_start_ns,9802.04
bioko_de,bench_pair_cycles,2048
bioko_de,cell_area_um2,3697.07
bioko_de,core_area_um2,22597.1
bioko_de,die_area_um2,22597.1
bioko_de,excepted_endpoints,0
bioko_de,exceptions,4
bioko_de,hold_slack_ns,0.013336
bioko_de,period_ns,0.943
bioko_de,power_mw,71.0753
bioko_de,setup_slack_ns,0.023501
bioko_de,synth_cells,14138
bioko_de,timed_endpoints,27298
bioko_de,wire_length_um,250829
bioko_de_1200,bench_busy_end_ns,9089.36
bioko_de_1200,bench_busy_start_ns,8667.86
bioko_de_1200,bench_pair_cycles,2048
bioko_de_1200,cell_area_um2,3714.85
bioko_de_1200,core_area_um2,22597.1
bioko_de_1200,die_area_um2,22597.1
bioko_de_1200,excepted_endpoints,0
bioko_de_1200,exceptions,4
bioko_de_1200,hold_slack_ns,0.012955
bioko_de_1200,period_ns,0.833
bioko_de_1200,power_mw,80.4063
bioko_de_1200,setup_slack_ns,0.018914
bioko_de_1200,synth_cells,13982
bioko_de_1200,timed_endpoints,27234
bioko_de_1200,wire_length_um,261246
bioko_de_2_1,bench_busy_end_ns,9089.36
bioko_de_2_1,bench_busy_start_ns,8667.86
bioko_de_2_1,bench_pair_cycles,2048
bioko_de_2_1,cell_area_um2,3802.57
bioko_de_2_1,core_area_um2,22597.1
bioko_de_2_1,die_area_um2,22597.1
bioko_de_2_1,excepted_endpoints,0
bioko_de_2_1,exceptions,4
bioko_de_2_1,hold_slack_ns,0.012693
bioko_de_2_1,period_ns,0.833
bioko_de_2_1,power_mw,80.6872
bioko_de_2_1,setup_slack_ns,0.030121
bioko_de_2_1,synth_cells,13982
bioko_de_2_1,timed_endpoints,27342
bioko_de_2_1,wire_length_um,259565
bioko_de_2_3,bench_busy_end_ns,9089.36
bioko_de_2_3,bench_busy_start_ns,8667.86
bioko_de_2_3,bench_pair_cycles,2048
bioko_de_2_3,cell_area_um2,3724.83
bioko_de_2_3,core_area_um2,22597.1
bioko_de_2_3,die_area_um2,22597.1
bioko_de_2_3,excepted_endpoints,0
bioko_de_2_3,exceptions,4
bioko_de_2_3,hold_slack_ns,0.010951
bioko_de_2_3,period_ns,0.833
bioko_de_2_3,power_mw,69.1276
bioko_de_2_3,setup_slack_ns,0.011611
bioko_de_2_3,synth_cells,13986
bioko_de_2_3,timed_endpoints,27358
bioko_de_2_3,wire_length_um,253520
bioko_de_3_0,bench_busy_end_ns,9089.36
bioko_de_3_0,bench_busy_start_ns,8667.86
bioko_de_3_0,bench_pair_cycles,2048
bioko_de_3_0,cell_area_um2,3801.62
bioko_de_3_0,core_area_um2,18965.3
bioko_de_3_0,die_area_um2,22621.3
bioko_de_3_0,excepted_endpoints,0
bioko_de_3_0,exceptions,4
bioko_de_3_0,hold_slack_ns,0.012778
bioko_de_3_0,period_ns,0.833
bioko_de_3_0,power_mw,69.6963
bioko_de_3_0,setup_slack_ns,0.011261
bioko_de_3_0,synth_cells,13986
bioko_de_3_0,timed_endpoints,27385
bioko_de_3_0,wire_length_um,280729
bioko_de_4_0,bench_busy_end_ns,9090.2
bioko_de_4_0,bench_busy_start_ns,8667.86
bioko_de_4_0,bench_pair_cycles,2048
bioko_de_4_0,cell_area_um2,3950.36
bioko_de_4_0,core_area_um2,22597.1
bioko_de_4_0,die_area_um2,22597.1
bioko_de_4_0,excepted_endpoints,0
bioko_de_4_0,exceptions,4
bioko_de_4_0,hold_slack_ns,0.01339
bioko_de_4_0,period_ns,0.833
bioko_de_4_0,power_mw,62.647
bioko_de_4_0,setup_slack_ns,0.016861
bioko_de_4_0,synth_cells,15182
bioko_de_4_0,timed_endpoints,27956
bioko_de_4_0,wire_length_um,254949
