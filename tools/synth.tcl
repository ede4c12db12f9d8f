# kotka_spi4 synthesis

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources {}
set list_file [open $::env(RTL_FILELIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$sources

# Keep the clock muxes and gates as instantiated
# The lane gate is always enabled and would otherwise be removed.
set clock_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp* || ref_name =~ sky130_fd_sc_hd__mux2*" *u_cell]
puts "Keeping [llength $clock_cells] clock gates and muxes"
set_dont_touch $clock_cells

# Constrain and build
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize -stages $out_dir/stages

# Report and write
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
