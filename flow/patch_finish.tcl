# Finish the ECO's layout

# Read the spliced layout at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Check the wiring and the antennas of the changed nets
check_antennas
drt::check_drc -output_file $::env(ECO_DRC_REPORT)

# Time the layout on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
foreach corner $::env(CORNERS) {
  puts "ECO timing at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -fields {slew capacitance}
  report_checks -path_delay min -corner $corner -group_path_count 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "ECO limits: $slew_violations slew and $capacitance_violations capacitance violations"
if {$slew_violations || $capacitance_violations} {
  error "ECO: the routed patch breaks the slew or capacitance limits"
}

# Fill the rows and join the supplies
# A layout read from DEF has no connection rules, so the grid's rules are
# given again, or the new filler cells would keep their supply pins open.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Stop on any supply pin left without a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "ECO: $open_supplies supply pins are on no net"
}
puts "ECO supplies: every supply pin is on its net"

write_db $::env(OUTPUT_ODB)
