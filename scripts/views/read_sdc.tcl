# Constraints as the timer holds them

# Load the routed design at both corners and read one constraint file
set_thread_count $::env(VIEWS_THREADS)
source $::env(FLOW_DIR)/load_corners.tcl
read_sdc $::env(SDC_FILE)
write_sdc -digits 6 $::env(EFFECTIVE_SDC)
puts "Effective SDC: wrote $::env(EFFECTIVE_SDC) from $::env(SDC_FILE)"
