name,figure,value
bioko_dce,bench_busy_end_ns,10279.2
bioko_dce,bench_busy_start_ns,9802.04
bioko_dce,bench_pair_cycles,2048
bioko_dce,cell_area_um2,7168.97
bioko_dce,core_area_um2,38592.7
bioko_dce,die_area_um2,38592.7
bioko_dce,excepted_endpoints,2414
bioko_dce,exceptions,20
bioko_dce,hold_slack_ns,0.012982
bioko_dce,max_delays_ns,15.943
bioko_dce,period_ns,0.943
bioko_dce,power_mw,114.109
bioko_dce,setup_slack_ns,0.02689
bioko_dce,synth_cells,42111
bioko_dce,timed_endpoints,41485
bioko_dce,wire_length_um,447500
bioko_de,bench_busy_end_ns,10279.2
bioko_de,bench_busy_start_ns,9802.04
bioko_de,bench_pair_cycles,2048
bioko_de,cell_area_um2,3685.14
bioko_de,core_area_um2,22597.1
bioko_de,die_area_um2,22597.1
bioko_de,excepted_endpoints,0
bioko_de,exceptions,4
bioko_de,hold_slack_ns,0.001562
bioko_de,period_ns,0.943
bioko_de,power_mw,70.6501
bioko_de,setup_slack_ns,0.023362
bioko_de,synth_cells,13982
bioko_de,timed_endpoints,27234
bioko_de,wire_length_um,241028
