# After the clock tree

# Time the ports against the built tree
# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
if {$::env(CLOCK_STRUCTURE) eq "trunk"} {
  source $::env(FLOW_DIR)/clock_balance.tcl
}

# Repair setup and hold at both corners and legalize
repair_timing_helper
detailed_placement

# Report the slack after repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $::env(CORNERS) {
  puts [format "Slack after the tree at the %s corner: setup %.3f, hold %.3f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
