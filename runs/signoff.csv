name,figure,value
dtpack,bench_cycles,6658
dtpack,bench_engines,3
dtpack,bench_pack16_bytes_per_cycle,38.5204
dtpack,bench_pack_bytes_per_cycle,23.9377
dtpack,pack_bytes_per_engine_cycle,7.97923
dtpack,synth_cells,89870
