name,figure,value
brc_top,bench_latency_cycles,10
brc_top,bench_lookups_per_cycle,1
brc_top,cell_area_um2,6801.8
brc_top,core_area_um2,256801
brc_top,die_area_um2,259200
brc_top,excepted_endpoints,7189
brc_top,exceptions,20
brc_top,hold_slack_ns,0.009083
brc_top,max_delays_ns,10.952
brc_top,period_ns,0.952
brc_top,power_mw,359.508
brc_top,setup_slack_ns,0.016351
brc_top,synth_cells,27618
brc_top,timed_endpoints,26378
brc_top,wire_length_um,990392
brc_top-952,bench_latency_cycles,10
brc_top-952,bench_lookups_per_cycle,1
brc_top-952,cell_area_um2,6703.81
brc_top-952,core_area_um2,256801
brc_top-952,die_area_um2,259200
brc_top-952,excepted_endpoints,7197
brc_top-952,exceptions,20
brc_top-952,hold_slack_ns,0.009418
brc_top-952,max_delays_ns,10.952
brc_top-952,period_ns,0.952
brc_top-952,power_mw,359.526
brc_top-952,setup_slack_ns,0.03298
brc_top-952,synth_cells,27197
brc_top-952,timed_endpoints,26402
brc_top-952,wire_length_um,964042
brc_way,bench_latency_cycles,10
brc_way,bench_lookups_per_cycle,1
brc_way,cell_area_um2,3440.31
brc_way,core_area_um2,21275.5
brc_way,die_area_um2,21916.8
brc_way,excepted_endpoints,0
brc_way,exceptions,4
brc_way,hold_slack_ns,0.009771
brc_way,period_ns,0.952
brc_way,power_mw,42.1558
brc_way,setup_slack_ns,0.010316
brc_way,synth_cells,22468
brc_way,timed_endpoints,14004
brc_way,wire_length_um,209868
brc_way-832,bench_latency_cycles,10
brc_way-832,bench_lookups_per_cycle,1
brc_way-832,cell_area_um2,3485.63
brc_way-832,core_area_um2,21275.5
brc_way-832,die_area_um2,21916.8
brc_way-832,excepted_endpoints,0
brc_way-832,exceptions,4
brc_way-832,hold_slack_ns,0.01006
brc_way-832,period_ns,0.832
brc_way-832,power_mw,45.5078
brc_way-832,setup_slack_ns,0.011427
brc_way-832,synth_cells,22468
brc_way-832,timed_endpoints,14004
brc_way-832,wire_length_um,211485
brc_way-952,bench_latency_cycles,10
brc_way-952,bench_lookups_per_cycle,1
brc_way-952,cell_area_um2,3429.65
brc_way-952,core_area_um2,21275.5
brc_way-952,die_area_um2,21916.8
brc_way-952,excepted_endpoints,0
brc_way-952,exceptions,4
brc_way-952,hold_slack_ns,0.009862
brc_way-952,period_ns,0.952
brc_way-952,power_mw,42.154
brc_way-952,setup_slack_ns,0.015045
brc_way-952,synth_cells,22468
brc_way-952,timed_endpoints,14004
brc_way-952,wire_length_um,210868
