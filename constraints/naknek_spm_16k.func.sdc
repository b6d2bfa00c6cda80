# ============================================================================
# naknek_spm_16k.func.sdc
# Functional mode constraints, times in ps and loads in fF
# ============================================================================

# Port budgets count from the mean clock arrival at the registers once the
# tree is built (at_mean_arrival). Source this file again after the tree,
# with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset bypass off and clock gates under their own enables
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its own delays get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Core ports (clk)
# ----------------------------------------------------------------------------

set core_clock   [at_mean_arrival clk]
set core_inputs  [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]

set_input_delay  {*}$core_clock -max 470 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max 470 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Fill and write-back ports (clk)
# ----------------------------------------------------------------------------

set dma_inputs  [get_ports {fill_valid fill_tag fill_line fill_beat fill_data wb_ready}]
set dma_outputs [get_ports {fill_ready wb_valid wb_line wb_beat wb_data wb_last}]

set_input_delay  {*}$core_clock -max 590 $dma_inputs
set_input_delay  {*}$core_clock -min 0   $dma_inputs
set_output_delay {*}$core_clock -max 590 $dma_outputs
set_output_delay {*}$core_clock -min 0   $dma_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave (hclk)
# ----------------------------------------------------------------------------

set fabric_clock [at_mean_arrival hclk]
set ahb_inputs   [get_ports {hsel haddr htrans hwrite hsize hwdata hready}]
set ahb_outputs  [get_ports {hreadyout hresp hrdata}]

set_input_delay  {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The mailbox handshake and the bridge's copy of the core reset cross through
# two-flop synchronizers, and the mailbox payloads are held stable across the
# handshake. Each crossing wire is bounded to one clk period so that payload
# and handshake stay in order; hold across the asynchronous pair means nothing.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold                     -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold                     -from [get_clocks hclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is sampled as data by the first flop of its synchronizer. Its wire is
# bounded to one clk period; it has no hold relation to any clock.
# The input delay only gives the first flop an arrival, so that it is a
# constrained endpoint; the maximum delay below is the bound that counts.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn likewise into the hclk synchronizer, bounded to one hclk period
set_input_delay -max 1100 -clock hclk [get_ports hresetn]
set_input_delay -min 0 -clock hclk [get_ports hresetn]
set_max_delay -ignore_clock_latency 2500 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# ----------------------------------------------------------------------------
# Scan ports (clk)
# ----------------------------------------------------------------------------

# Chain ends sit by their ports, so they are held to the core budget here
# rather than cut by an exception
set_input_delay  {*}$core_clock -max 470 [get_ports scan_in]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_in]
set_output_delay {*}$core_clock -max 470 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out]
