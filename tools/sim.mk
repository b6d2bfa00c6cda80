# ============================================================================
# sim.mk
# Simulator command lines for the testbench runs
# ============================================================================

# Each call compiles and runs in four states. The cache keeps compiled work
# between the runs of one bench, and one thread keeps runs repeatable.
SIM_BENCH_RUN  = $(SIM_TOOL) sim --threads 1 --timescale 1ns/1ps --cache $(BENCH_OUT)/sim_cache \
                     --top $(BENCH_TOP) --seed 1
SIM_XCHECK_RUN = $(SIM_TOOL) sim --threads 1 --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1
