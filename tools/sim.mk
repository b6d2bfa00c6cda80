# ============================================================================
# sim.mk
# Simulator command lines for the testbench runs
# ============================================================================

# Each call compiles and runs in four states. The cache keeps compiled work
# between the runs of one bench, and one thread keeps runs repeatable.
SIM_BENCH_RUN  = $(SIM_TOOL) sim --threads 1 --timescale 1ns/1ps --cache $(BENCH_OUT)/sim_cache \
                     --top $(BENCH_TOP) --seed 1
SIM_XCHECK_RUN = $(SIM_TOOL) sim --threads 1 --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1

# Scan shift on the stitched netlist. Specify blocks are off, so the kit's
# cells act with zero delay. Cell model files go in as libraries, whose
# modules are never taken as tops.
SIM_SCAN_RUN     = $(SIM_TOOL) sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
                       --timescale 1ns/1ps -nospecify --top $(SCAN_TOP) --seed 1
SIM_SCAN_LIBRARY = $(addprefix -v ,$(1))
