# Equivalence job file

proc quoted {names} {
  set items {}
  foreach name $names {
    lappend items "'$name'"
  }
  return "\[[join $items {, }]\]"
}

set boxes "$::env(EQUIVALENCE_REFERENCE).boxes"
set held {}
foreach setting $::env(EQUIVALENCE_HELD) {
  lassign [split $setting =] port value
  lappend held "$port: $value"
}

# Compare the placed copy with the RTL reference
# golden_x is dont_care because the RTL reads past the end of a few arrays
# (gatesyn's SV-276 and the x findings of the reference), where the netlist
# may hold any value. With golden_x free the search ran out of a 600 s budget.
set job [open $::env(JOB_FILE) w]
puts $job "input_paths:"
puts $job "  - [quoted [list $::env(EQUIVALENCE_REFERENCE) $boxes]]"
puts $job "  - [quoted [list $::env(EQUIVALENCE_NETLIST) $boxes]]"
puts $job "verilog_design1_top: '$::env(DESIGN_NAME)'"
puts $job "verilog_design2_top: '$::env(DESIGN_NAME)'"
puts $job "liberty_files: [quoted $::env(EQUIVALENCE_LIBS)]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"

# List every clock and hold scan in functional mode
# Several clocks need control_rule off, so glitches and crossings are left
# to the timing and crossing checks.
puts $job "clock: [quoted $::env(EQUIVALENCE_CLOCKS)]"
puts $job "control_rule: off"
puts $job "constants: {[join $held {, }]}"

# Guide the search and bound it
puts $job "hints: [quoted $::env(EQUIVALENCE_HINTS)]"
puts $job "threads: $::env(EQUIVALENCE_THREADS)"
puts $job "budget_wall_s: $::env(EQUIVALENCE_BUDGET_S)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
puts "Equivalence: wrote $::env(JOB_FILE)"
