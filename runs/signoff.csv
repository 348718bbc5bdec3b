name,figure,value
dtpack,bench_cycles,6658
dtpack,bench_engines,3
dtpack,bench_pack16_bytes_per_cycle,47.8132
dtpack,bench_pack16_spread_bytes_per_cycle,47.7049
dtpack,bench_pack_bytes_per_cycle,23.9377
dtpack,cell_area_um2,22342.3
dtpack,core_area_um2,77484.1
dtpack,die_area_um2,80620.5
dtpack,excepted_endpoints,0
dtpack,exceptions,2
dtpack,hold_slack_ns,0.000495
dtpack,pack16_bytes_per_engine_cycle,15.9377
dtpack,pack16_spread_bytes_per_engine_cycle,15.9016
dtpack,pack_bytes_per_engine_cycle,7.97923
dtpack,period_ns,0.909
dtpack,power_mw,163.654
dtpack,setup_slack_ns,0.004358
dtpack,synth_cells,99565
dtpack,timed_endpoints,160414
dtpack,wire_length_um,1.66594e+06
dtpack_eco,bench_cycles,6658
dtpack_eco,bench_engines,3
dtpack_eco,bench_pack16_bytes_per_cycle,47.8132
dtpack_eco,bench_pack16_spread_bytes_per_cycle,47.7049
dtpack_eco,bench_pack_bytes_per_cycle,23.9377
dtpack_eco,cell_area_um2,22399
dtpack_eco,core_area_um2,77484.1
dtpack_eco,die_area_um2,80620.5
dtpack_eco,eco_changed_cells,103
dtpack_eco,eco_hold_slack_ns,0.000432
dtpack_eco,eco_setup_slack_ns,0.01008
dtpack_eco,excepted_endpoints,0
dtpack_eco,exceptions,2
dtpack_eco,hold_slack_ns,0.000432
dtpack_eco,pack16_bytes_per_engine_cycle,15.9377
dtpack_eco,pack16_spread_bytes_per_engine_cycle,15.9016
dtpack_eco,pack_bytes_per_engine_cycle,7.97923
dtpack_eco,period_ns,0.909
dtpack_eco,power_mw,163.648
dtpack_eco,setup_slack_ns,0.01008
dtpack_eco,synth_cells,99801
dtpack_eco,timed_endpoints,160442
dtpack_eco,wire_length_um,1.67833e+06
