# Functional mode

source constraints/common.sdc

# Load the SERDES outputs less
# The SERDES abuts the west edge.
set_load 0.010 [get_ports serdes_tx_symbols*]

# Lane clock and its divided clocks
create_clock -name clk_lane -period 10.288 [get_ports clk_lane]

# Declare the divided clocks on the clock gates
# Each gate passes one lane pulse every second or fourth lane cycle, enabled
# by the lane phase counter, so the edges follow the lane clock's.
set half_pin [leaf_pin u_half_gate sky130_fd_sc_hd__sdlclkp* GCLK]
create_generated_clock -name clk_half -source [get_ports clk_lane] -master_clock clk_lane -edges {1 2 5} $half_pin
set qtr_pin [leaf_pin u_qtr_gate sky130_fd_sc_hd__sdlclkp* GCLK]
create_generated_clock -name clk_qtr -source [get_ports clk_lane] -master_clock clk_lane -edges {1 2 9} $qtr_pin

set_clock_uncertainty -setup 0.31 [get_clocks clk_lane]
set_clock_uncertainty -setup 0.62 [get_clocks clk_half]
set_clock_uncertainty -setup 1.24 [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_lane clk_half clk_qtr}]

# Ring clock
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Select the functional clocks at the clock muxes
# test_mode is 0 in this mode, which also closes the gates' test enables. The
# layout flow leaves it open, so that its net to every clock gate and reset
# mux gets a buffer tree; it has no input delay and times nothing there.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports test_mode]
}

# Hold the scan flops on their functional data
# The layout flow sets ::scan_enable_free to leave scan_en open, so that the
# shift paths keep their hold checks and scan_en gets a buffer tree.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Hold the scan inputs low
# The chains carry no data in this mode and scan_en already shuts them out, so
# the scan inputs are constants here rather than timed ports.
set_case_analysis 0 [get_ports scan_in*]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl

# SERDES, west edge
set lane_reference [at_mean_arrival clk_lane]
set_input_delay {*}$lane_reference -max 3.6 [get_ports serdes_rx_symbols*]
set_input_delay {*}$lane_reference -min 0.0 [get_ports serdes_rx_symbols*]
set_output_delay {*}$lane_reference -max 3.6 [get_ports serdes_tx_symbols*]
set_output_delay {*}$lane_reference -min 0.0 [get_ports serdes_tx_symbols*]

# Half phase, east edge
set_output_delay {*}$lane_reference -max 5.15 [get_ports client_half_phase]
set_output_delay {*}$lane_reference -min 0.0 [get_ports client_half_phase]

# Client RX and TX, east edge
set half_reference [at_mean_arrival clk_half]
set client_inputs [get_ports {client_rx_ready client_tx_data* client_tx_header* client_tx_valid}]
set client_outputs [get_ports {client_rx_data* client_rx_header* client_rx_valid client_tx_ready
                                client_tx_space_channel* client_tx_space_blocks*}]
set_input_delay {*}$half_reference -max 10.3 $client_inputs
set_input_delay {*}$half_reference -min 0.0 $client_inputs
set_output_delay {*}$half_reference -max 10.3 $client_outputs
set_output_delay {*}$half_reference -min 0.0 $client_outputs

# Register ring, north edge
set ring_reference [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data*}]
set_input_delay {*}$ring_reference -max 22.5 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 22.5 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# Bound the ring handshake crossings
# clk_ring is asynchronous to the lane clocks. Requests and acknowledges pass
# through sync_2ff, and the data they carry is stable while they settle, so
# the paths get a latency-free bound instead of a cycle and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_half]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_half] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_half]
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk_ring]

# Bound the asynchronous resets
# rst_n and ring_rst_n assert without a clock and are released through
# sync_2ff, so they get a bound instead of a budget and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the scan outputs while scan_en is open
# scan_out is scan_en and the last flop of a chain, so it is constant 0 once
# scan_en is held at 0. Only the layout flow, which leaves scan_en open,
# times it, with a latency-free bound because the chains end on all four
# trees and scan_out has no receiver in this mode.
if {[info exists ::scan_enable_free]} {
  set_max_delay 10.0 -ignore_clock_latency -to [get_ports scan_out*]
}
