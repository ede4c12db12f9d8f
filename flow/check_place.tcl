# Placement checks

# Load the placed design with the functional constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set faults 0

# Check for unclocked registers, unconstrained endpoints and loops
set report $::env(CHECK_REPORT)
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
set file [open $report]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} {
  puts "Constraints: check_setup reports gaps\n$gaps"
  incr faults
} else {
  puts "Constraints: check_setup finds no gaps"
}

# Check that the cells are legal
if {[catch {check_placement -verbose} message]} {
  puts "Placement: $message"
  incr faults
} else {
  puts "Placement: legal"
}

# Check that each macro lies in the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % $grid || [$box yMin] % $grid} {
    puts "Macros: [$inst getName] is unplaced, outside the core or off the grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Macros: [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
  lappend macros $inst
}
puts "Macros: [llength $macros] checked"

# Check that every supply pin is on the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "Supplies: $net is not connected: $message"
    incr faults
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  puts "Supplies: $open supply pins of cells are unconnected"
  incr faults
} else {
  puts "Supplies: every supply pin is connected"
}

if {$faults} {
  error "$faults placement checks failed"
}
