# Timing after placement

# Load the placed design at both corners
source $::env(FLOW_DIR)/load_corners.tcl
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst setup path of each clock at the slow corner
puts "Setup at the slow corner, worst path of each clock"
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_tns -max
report_wns -max

# Report the worst hold path of each clock at the fast corner
puts "Hold at the fast corner, ideal clocks"
report_checks -path_delay min -corner fast -group_path_count 1 -format end

report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
