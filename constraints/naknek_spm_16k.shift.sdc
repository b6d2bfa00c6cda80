# ============================================================================
# naknek_spm_16k.shift.sdc
# Scan shift mode constraints, times in ps and loads in fF
# ============================================================================

# Both clocks come from the tester's shift clock at 100 MHz, in phase, so
# clk and hclk are timed against each other here. Chains that pass from one
# domain to the other do so through a lockup latch.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers bypassed and clock gates held open
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Functional data between clk and hclk
# ----------------------------------------------------------------------------

# With scan_en high every scan flop loads SI, so a functional path from one
# clock to a D pin of the other carries nothing while shifting. The scan
# flop's library keeps an unconditioned D check beside the one qualified by
# SE, so these paths would otherwise be hold-buffered for this mode alone.
# Only their hold check is dropped: setup keeps every crossing bounded. The
# chains' own crossing runs through the lockup latch and SI and stays timed.
proc functional_inputs {clock} {
    return [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "lib_pin_name == D"]
}

# clk to the D pins of hclk flops, unused while shifting
set_false_path -hold -from [get_clocks clk]  -to [functional_inputs hclk]
# hclk to the D pins of clk flops, unused while shifting
set_false_path -hold -from [get_clocks hclk] -to [functional_inputs clk]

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
# Scan chains (clk)
# ----------------------------------------------------------------------------

# Tester budget: 3 ns of the 10 ns shift cycle on each side
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 3000 [get_ports scan_in]
set_input_delay  {*}$core_clock -min 0    [get_ports scan_in]
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0    [get_ports scan_out]

# ----------------------------------------------------------------------------
# Resets (tester driven)
# ----------------------------------------------------------------------------

# With test_mode high the synchronizers are bypassed and the tester drives
# both reset pins in step with the shift clock.
set fabric_clock [at_mean_arrival hclk]

set_input_delay  {*}$core_clock   -max 3000 [get_ports rst_n]
set_input_delay  {*}$core_clock   -min 0    [get_ports rst_n]
set_input_delay  {*}$fabric_clock -max 3000 [get_ports hresetn]
set_input_delay  {*}$fabric_clock -min 0    [get_ports hresetn]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Held or ignored by the tester while shifting; given the functional budgets
# so that no port path is left open.
set core_inputs  [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set dma_inputs   [get_ports {fill_valid fill_tag fill_line fill_beat fill_data wb_ready}]
set dma_outputs  [get_ports {fill_ready wb_valid wb_line wb_beat wb_data wb_last}]
set ahb_inputs   [get_ports {hsel haddr htrans hwrite hsize hwdata hready}]
set ahb_outputs  [get_ports {hreadyout hresp hrdata}]

set_input_delay  {*}$core_clock   -max 470  $core_inputs
set_input_delay  {*}$core_clock   -min 0    $core_inputs
set_output_delay {*}$core_clock   -max 470  $core_outputs
set_output_delay {*}$core_clock   -min 0    $core_outputs

set_input_delay  {*}$core_clock   -max 590  $dma_inputs
set_input_delay  {*}$core_clock   -min 0    $dma_inputs
set_output_delay {*}$core_clock   -max 590  $dma_outputs
set_output_delay {*}$core_clock   -min 0    $dma_outputs

set_input_delay  {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0    $ahb_outputs
