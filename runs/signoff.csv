name,figure,value
balsa_me,bench_block_cycles,10836
balsa_me,bench_repeated_search_cycles,7997
balsa_me,cell_area_um2,6154.12
balsa_me,core_area_um2,37807.1
balsa_me,die_area_um2,38842.9
balsa_me,excepted_endpoints,280
balsa_me,exceptions,14
balsa_me,hold_slack_ns,0.006372
balsa_me,max_delays_ns,10.889
balsa_me,period_ns,0.889
balsa_me,power_mw,46.0954
balsa_me,setup_slack_ns,0.041894
balsa_me,synth_cells,32697
balsa_me,timed_endpoints,34900
balsa_me,wire_length_um,371474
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
