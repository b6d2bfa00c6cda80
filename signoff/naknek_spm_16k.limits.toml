# ============================================================================
# naknek_spm_16k.limits.toml
# Naknek-SPM 16 KB derivative limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 82300                  # ceiling: twice the 41,136 instances of trial synthesis

[limits]
ir_drop_pct = 2.0              # each rail, 1.8 mW per SRAM

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw.fakeram7_128x64 = 1.8 # each SRAM at full activity, as for the 256x64 bank

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176         # 850 MHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5           # 400 MHz fabric clock
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0          # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]
optional       = true          # absent where shift clocks the fabric domain from clk

# ----------------------------------------------------------------------------
# Port budgets in the functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["core*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]        # the cores abut on the south edge
output_ns = [0.0, 0.47]

[[timing.port]]
name      = ["fill_*", "wb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.59]        # gather engine across the tile
output_ns = [0.0, 0.59]

[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 1.1]         # AHB-Lite on hclk
output_ns = [0.0, 1.1]

# ----------------------------------------------------------------------------
# Throughput and latency from the workload testbench run
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_core_accepts_per_cycle"    # FIGURE core_accepts_per_cycle
min    = 4.0

[[goal]]
figure = "bench_fill_beats_per_cycle"      # FIGURE fill_beats_per_cycle
min    = 1.0

[[goal]]
figure = "bench_max_load_latency_cycles"   # FIGURE load_latency_cycles, worst run
max    = 5

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                    # 192.186 x 128.520 um, 3:2 at 52% starting utilization
min    = 24697.0
max    = 24702.0
