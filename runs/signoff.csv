name,figure,value
gable_mcu,bench_core_ipc_milli,863
gable_mcu,bench_fabric_beats_per_kcycle,1000
gable_mcu,bench_load_to_use_cycles,3
gable_mcu,bench_peak_ipc_milli,1000
gable_mcu,cell_area_um2,7143.12
gable_mcu,core_area_um2,21861.4
gable_mcu,die_area_um2,22511.7
gable_mcu,excepted_endpoints,1330
gable_mcu,exceptions,15
gable_mcu,hold_slack_ns,0.007806
gable_mcu,max_delays_ns,1
gable_mcu,period_ns,1.0416
gable_mcu,power_mw,20.5139
gable_mcu,setup_slack_ns,0.0883
gable_mcu,synth_cells,47872
gable_mcu,timed_endpoints,58588
gable_mcu,wire_length_um,381785
gable_mcu_1056,bench_core_ipc_milli,862
gable_mcu_1056,bench_fabric_beats_per_kcycle,999
gable_mcu_1056,bench_load_to_use_cycles,3
gable_mcu_1056,bench_peak_ipc_milli,1000
gable_mcu_1056,cell_area_um2,7143.12
gable_mcu_1056,core_area_um2,21861.4
gable_mcu_1056,die_area_um2,22511.7
gable_mcu_1056,excepted_endpoints,1330
gable_mcu_1056,exceptions,15
gable_mcu_1056,hold_slack_ns,0.007806
gable_mcu_1056,max_delays_ns,0.9469
gable_mcu_1056,period_ns,0.9469
gable_mcu_1056,power_mw,22.4628
gable_mcu_1056,setup_slack_ns,0.02942
gable_mcu_1056,synth_cells,47872
gable_mcu_1056,timed_endpoints,58588
gable_mcu_1056,wire_length_um,381785
gable_mcu_compact,bench_core_ipc_milli,863
gable_mcu_compact,bench_fabric_beats_per_kcycle,1000
gable_mcu_compact,bench_load_to_use_cycles,3
gable_mcu_compact,bench_peak_ipc_milli,1000
gable_mcu_compact,cell_area_um2,6935.18
gable_mcu_compact,core_area_um2,18475.1
gable_mcu_compact,die_area_um2,19073.2
gable_mcu_compact,excepted_endpoints,1322
gable_mcu_compact,exceptions,15
gable_mcu_compact,hold_slack_ns,0.007495
gable_mcu_compact,max_delays_ns,1
gable_mcu_compact,period_ns,1.0416
gable_mcu_compact,power_mw,19.7927
gable_mcu_compact,setup_slack_ns,0.03854
gable_mcu_compact,synth_cells,47872
gable_mcu_compact,timed_endpoints,58585
gable_mcu_compact,wire_length_um,358544
