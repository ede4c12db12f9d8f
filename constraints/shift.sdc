# Scan shift mode

source constraints/common.sdc

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Select scan_clk at both clock muxes
# test_mode is 1 in this mode, which also holds every clock gate open through
# its test enable, so every flop and SRAM runs on scan_clk.
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en high
# Every flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# Every input and output on scan_clk
# The resets drive the domains directly in this mode and are timed like any
# other input.
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_reference -max 12.0 $shift_inputs
set_input_delay {*}$scan_reference -min 0.0 $shift_inputs
set_output_delay {*}$scan_reference -max 12.0 [all_outputs]
set_output_delay {*}$scan_reference -min 0.0 [all_outputs]
