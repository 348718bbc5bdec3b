# ECO revision: the bench on the patched copies, run by run
ECO_SIM = poppy sim --threads 4 --build-threads 4 -I $(ECO_INCLUDE) $(ECO_BENCH_SOURCES) --top dtpack_tb --seed 1
