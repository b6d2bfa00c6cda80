# ============================================================================
# delta.sdc
# ECO 1 delta logic constraints for its synthesis, in ps
# ============================================================================

# The period is shorter than the block's 1,176 ps because synthesis judges
# the delta without the 100 um wires from the core ports and without the
# placement that the routed block leaves it.
create_clock -name clk -period 800 [get_ports clk]

set_input_delay 250 -clock clk [get_ports {park_valid_n* park_advanced_n*}]
set_input_delay 150 -clock clk [get_ports {reset reg_* state_*}]
set_input_delay 500 -clock clk [get_ports read_next*]
set_output_delay 50 -clock clk [get_ports read_next_eco*]
