# Hold repair in shift mode

# Load the clock tree at both corners
source $::env(FLOW_DIR)/load_corners.tcl

# Time shift mode with the tree built
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts "Shift hold before repair"
report_worst_slack -min -digits 3

# Repair hold between the ring and lane trees
# The functional repair cannot see these paths. In shift mode every register
# runs on scan_clk, and ring registers launch into half registers whose clock
# gates put them up to 1.6 ns later than the delayed ring tree.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
estimate_parasitics -placement
puts "Shift hold and setup after repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(OUTPUT_ODB)
