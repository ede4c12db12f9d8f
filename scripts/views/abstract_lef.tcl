# Abstract of the routed block

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(ODB_FILE)

# Block every occupied layer over the die
# The obstructions are cut back around the pins and taken off met5 afterwards.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "Abstract: wrote $::env(ABSTRACT_LEF)"
