# Constraints common to both modes

# Find a leaf cell by instance path and master
# Synthesis flattens the hierarchy with dots, so a wrapper's cell is found by
# pattern and master rather than by its RTL path.
proc leaf_pin {path master pin} {
  set cells [get_cells -hierarchical -filter "ref_name =~ $master" *$path*]
  if {[llength $cells] != 1} {
    error "expected one $master at *$path*, found [llength $cells]"
  }
  return [get_pins [get_full_name [lindex $cells 0]]/$pin]
}

# Drive and load every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further
# Their Liberty has a typical view only, so 10% stands in for the corners.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Limit transitions for the SRAM inputs
# The SRAMs' Liberty asks 0.04 ns at the address and mask pins, which no cell
# meets. The layout reads a copy without that limit, and this design-wide
# limit holds those pins instead.
set_max_transition 0.75 [current_design]
