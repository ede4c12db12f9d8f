# Timing model at one corner

# Load the routed design at this corner alone
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top.
set_thread_count $::env(VIEWS_THREADS)
foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(MODEL_SPEF)
read_sdc $::env(MODEL_SDC)

# Report the block's own worst slack for the log
puts "Timing model: $::env(MODEL_CORNER)"
report_worst_slack -max
report_worst_slack -min

# Write the model
# The model SDC has no driving cell, which would otherwise add its delay to
# every arc.
write_timing_model -library_name kotka_spi4_$::env(MODEL_CORNER) -cell_name kotka_spi4 $::env(MODEL_FILE)
puts "Timing model: wrote $::env(MODEL_FILE)"
