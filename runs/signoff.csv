name,figure,value
balsa_me,bench_block_cycles,10836
balsa_me,bench_repeated_search_cycles,0
balsa_me,cell_area_um2,6253.7
balsa_me,core_area_um2,37807.1
balsa_me,die_area_um2,38842.9
balsa_me,excepted_endpoints,280
balsa_me,exceptions,14
balsa_me,hold_slack_ns,0.007486
balsa_me,max_delays_ns,10.889
balsa_me,period_ns,0.889
balsa_me,power_mw,46.8402
balsa_me,setup_slack_ns,0.124181
balsa_me,synth_cells,33042
balsa_me,timed_endpoints,35108
balsa_me,wire_length_um,360008
balsa_me_compact,bench_block_cycles,10836
balsa_me_compact,bench_repeated_search_cycles,0
balsa_me_compact,cell_area_um2,6252.92
balsa_me_compact,core_area_um2,26563
balsa_me_compact,die_area_um2,27432.3
balsa_me_compact,excepted_endpoints,280
balsa_me_compact,exceptions,14
balsa_me_compact,hold_slack_ns,0.008659
balsa_me_compact,max_delays_ns,10.889
balsa_me_compact,period_ns,0.889
balsa_me_compact,power_mw,46.9568
balsa_me_compact,setup_slack_ns,0.083888
balsa_me_compact,synth_cells,33042
balsa_me_compact,timed_endpoints,35108
balsa_me_compact,wire_length_um,374446
balsa_me_compact_fast,bench_block_cycles,10836
balsa_me_compact_fast,bench_repeated_search_cycles,0
balsa_me_compact_fast,cell_area_um2,6226.23
balsa_me_compact_fast,core_area_um2,26563
balsa_me_compact_fast,die_area_um2,27432.3
balsa_me_compact_fast,excepted_endpoints,280
balsa_me_compact_fast,exceptions,14
balsa_me_compact_fast,hold_slack_ns,0.008036
balsa_me_compact_fast,max_delays_ns,10.8
balsa_me_compact_fast,period_ns,0.8
balsa_me_compact_fast,power_mw,51.914
balsa_me_compact_fast,setup_slack_ns,0.039572
balsa_me_compact_fast,synth_cells,33042
balsa_me_compact_fast,timed_endpoints,35108
balsa_me_compact_fast,wire_length_um,366155
balsa_me_eco,bench_block_cycles,10836
balsa_me_eco,bench_repeated_search_cycles,0
balsa_me_eco,cell_area_um2,6156.68
balsa_me_eco,core_area_um2,37807.1
balsa_me_eco,die_area_um2,38842.9
balsa_me_eco,excepted_endpoints,280
balsa_me_eco,exceptions,14
balsa_me_eco,hold_slack_ns,0.006395
balsa_me_eco,max_delays_ns,10.889
balsa_me_eco,period_ns,0.889
balsa_me_eco,power_mw,46.1035
balsa_me_eco,setup_slack_ns,0.047425
balsa_me_eco,synth_cells,33320
balsa_me_eco,timed_endpoints,34900
balsa_me_eco,wire_length_um,373224
balsa_me_fast,bench_block_cycles,10836
balsa_me_fast,bench_repeated_search_cycles,0
balsa_me_fast,cell_area_um2,6253.7
balsa_me_fast,core_area_um2,37807.1
balsa_me_fast,die_area_um2,38842.9
balsa_me_fast,excepted_endpoints,280
balsa_me_fast,exceptions,14
balsa_me_fast,hold_slack_ns,0.007486
balsa_me_fast,max_delays_ns,10.8
balsa_me_fast,period_ns,0.8
balsa_me_fast,power_mw,51.9293
balsa_me_fast,setup_slack_ns,0.035181
balsa_me_fast,synth_cells,33042
balsa_me_fast,timed_endpoints,35108
balsa_me_fast,wire_length_um,360008
balsa_me_fast_grid,bench_block_cycles,10836
balsa_me_fast_grid,bench_repeated_search_cycles,0
balsa_me_fast_grid,cell_area_um2,6253.7
balsa_me_fast_grid,core_area_um2,37807.1
balsa_me_fast_grid,die_area_um2,38842.9
balsa_me_fast_grid,excepted_endpoints,280
balsa_me_fast_grid,exceptions,14
balsa_me_fast_grid,hold_slack_ns,0.007775
balsa_me_fast_grid,max_delays_ns,10.8
balsa_me_fast_grid,period_ns,0.8
balsa_me_fast_grid,power_mw,51.9284
balsa_me_fast_grid,setup_slack_ns,0.034764
balsa_me_fast_grid,synth_cells,33042
balsa_me_fast_grid,timed_endpoints,35108
balsa_me_fast_grid,wire_length_um,360006
balsa_me_grid,bench_block_cycles,10836
balsa_me_grid,bench_repeated_search_cycles,0
balsa_me_grid,cell_area_um2,6253.7
balsa_me_grid,core_area_um2,37807.1
balsa_me_grid,die_area_um2,38842.9
balsa_me_grid,excepted_endpoints,280
balsa_me_grid,exceptions,14
balsa_me_grid,hold_slack_ns,0.007775
balsa_me_grid,max_delays_ns,10.889
balsa_me_grid,period_ns,0.889
balsa_me_grid,power_mw,46.8394
balsa_me_grid,setup_slack_ns,0.123764
balsa_me_grid,synth_cells,33042
balsa_me_grid,timed_endpoints,35108
balsa_me_grid,wire_length_um,360006
