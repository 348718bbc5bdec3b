name,figure,value
dtpack,bench_cycles,6657
dtpack,bench_engines,3
dtpack,bench_pack16_bytes_per_cycle,47.8132
dtpack,bench_pack_bytes_per_cycle,23.9377
dtpack,cell_area_um2,20219.7
dtpack,core_area_um2,77484.1
dtpack,die_area_um2,80620.5
dtpack,excepted_endpoints,0
dtpack,exceptions,2
dtpack,hold_slack_ns,0.001928
dtpack,pack_bytes_per_engine_cycle,7.97923
dtpack,period_ns,0.909
dtpack,power_mw,163.499
dtpack,setup_slack_ns,0.020716
dtpack,synth_cells,89801
dtpack,timed_endpoints,147710
dtpack,wire_length_um,1.54055e+06
