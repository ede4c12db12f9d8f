# Antenna repair after global route

# Repair antennas with margin
# The SRAM inputs carry the antenna gate area of the run-time LEF, and long
# nets rerouted later can cross the limit again, so the ratio keeps 30% spare.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# Write the global route parasitics for the clock report
# The tree is judged on them before detailed routing.
if {[info exists ::env(GROUTE_SPEF_DIR)]} {
  file mkdir $::env(GROUTE_SPEF_DIR)
  estimate_parasitics -global_routing -spef_file $::env(GROUTE_SPEF_DIR)/groute.spef
}
