name,figure,value
zuera,bench_dropped_records,0
zuera,bench_link_cycles_per_record,4
zuera,bench_lost_entries,0
zuera,cell_area_um2,522841
zuera,core_area_um2,2.53582e+06
zuera,die_area_um2,5.59581e+06
zuera,excepted_endpoints,11848
zuera,exceptions,19
zuera,hold_slack_ns,0.09812
zuera,max_delays_ns,7.142
zuera,period_ns,7.142
zuera,power_mw,27.573
zuera,setup_slack_ns,0.529846
zuera,synth_cells,16577
zuera,timed_endpoints,35633
zuera,wire_length_um,2.20963e+06
zuera_160,bench_dropped_records,0
zuera_160,bench_link_cycles_per_record,4
zuera_160,bench_lost_entries,0
zuera_160,cell_area_um2,520430
zuera_160,core_area_um2,2.53582e+06
zuera_160,die_area_um2,5.59581e+06
zuera_160,excepted_endpoints,11574
zuera_160,exceptions,21
zuera_160,hold_slack_ns,0.076435
zuera_160,max_delays_ns,6.25
zuera_160,period_ns,6.25
zuera_160,power_mw,27.9608
zuera_160,setup_slack_ns,0.171728
zuera_160,synth_cells,16484
zuera_160,timed_endpoints,35151
zuera_160,wire_length_um,2.17564e+06
zuera_160_power,bench_dropped_records,0
zuera_160_power,bench_link_cycles_per_record,4
zuera_160_power,bench_lost_entries,0
zuera_160_power,cell_area_um2,521569
zuera_160_power,core_area_um2,2.53582e+06
zuera_160_power,die_area_um2,5.59581e+06
zuera_160_power,excepted_endpoints,11846
zuera_160_power,exceptions,19
zuera_160_power,hold_slack_ns,0.076842
zuera_160_power,max_delays_ns,6.25
zuera_160_power,period_ns,6.25
zuera_160_power,power_mw,27.6357
zuera_160_power,setup_slack_ns,0.095298
zuera_160_power,synth_cells,16601
zuera_160_power,timed_endpoints,35633
zuera_160_power,wire_length_um,2.28878e+06
zuera_eco,bench_dropped_records,0
zuera_eco,bench_link_cycles_per_record,4
zuera_eco,bench_lost_entries,0
zuera_eco,cell_area_um2,519056
zuera_eco,core_area_um2,2.53582e+06
zuera_eco,die_area_um2,5.59581e+06
zuera_eco,excepted_endpoints,11574
zuera_eco,exceptions,21
zuera_eco,hold_slack_ns,0.073364
zuera_eco,max_delays_ns,7.142
zuera_eco,period_ns,7.142
zuera_eco,power_mw,22.2429
zuera_eco,setup_slack_ns,0.59593
zuera_eco,synth_cells,16479
zuera_eco,timed_endpoints,35151
zuera_eco,wire_length_um,2.27313e+06
zuera_metal_eco,bench_dropped_records,0
zuera_metal_eco,bench_link_cycles_per_record,4
zuera_metal_eco,bench_lost_entries,0
zuera_metal_eco,cell_area_um2,519056
zuera_metal_eco,core_area_um2,2.53582e+06
zuera_metal_eco,die_area_um2,5.59581e+06
zuera_metal_eco,excepted_endpoints,11574
zuera_metal_eco,exceptions,21
zuera_metal_eco,hold_slack_ns,0.073364
zuera_metal_eco,max_delays_ns,7.142
zuera_metal_eco,period_ns,7.142
zuera_metal_eco,power_mw,27.4689
zuera_metal_eco,setup_slack_ns,0.59593
zuera_metal_eco,synth_cells,16479
zuera_metal_eco,timed_endpoints,35151
zuera_metal_eco,wire_length_um,2.27313e+06
zuera_two_lane,bench_dropped_records,0
zuera_two_lane,bench_link_cycles_per_record,4
zuera_two_lane,bench_lost_entries,0
zuera_two_lane,cell_area_um2,368768
zuera_two_lane,core_area_um2,1.57372e+06
zuera_two_lane,die_area_um2,4.1025e+06
zuera_two_lane,excepted_endpoints,8574
zuera_two_lane,exceptions,21
zuera_two_lane,hold_slack_ns,0.048299
zuera_two_lane,max_delays_ns,7.142
zuera_two_lane,period_ns,7.142
zuera_two_lane,power_mw,22.858
zuera_two_lane,setup_slack_ns,1.02876
zuera_two_lane,synth_cells,11604
zuera_two_lane,timed_endpoints,24988
zuera_two_lane,wire_length_um,1.38086e+06
zuera_two_lane_power,bench_dropped_records,0
zuera_two_lane_power,bench_link_cycles_per_record,4
zuera_two_lane_power,bench_lost_entries,0
zuera_two_lane_power,cell_area_um2,372124
zuera_two_lane_power,core_area_um2,1.57372e+06
zuera_two_lane_power,die_area_um2,4.1025e+06
zuera_two_lane_power,excepted_endpoints,8850
zuera_two_lane_power,exceptions,19
zuera_two_lane_power,hold_slack_ns,0.104296
zuera_two_lane_power,max_delays_ns,7.142
zuera_two_lane_power,period_ns,7.142
zuera_two_lane_power,power_mw,27.1392
zuera_two_lane_power,setup_slack_ns,1.14676
zuera_two_lane_power,synth_cells,11681
zuera_two_lane_power,timed_endpoints,25469
zuera_two_lane_power,wire_length_um,1.38994e+06
