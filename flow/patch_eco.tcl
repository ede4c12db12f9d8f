# Functional ECO on the released layout

# Load the released layout at both corners
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_PATCH_TCL)

set db [ord::get_db]
set block [ord::get_db_block]

proc eco_report {step text} {
  puts "ECO $step: $text"
}

# Find a net by its netlist name, whose brackets the database may escape
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Record where every start cell stands
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Extract the released wiring for the repair of the new logic
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_START_SPEF)

# Open the rows for edits
remove_fillers
set touched {}

# Add the new nets and cells
foreach net_name $eco_nets {
  odb::dbNet_create $block $net_name
}
set added {}
foreach entry $eco_cells {
  lassign $entry inst_name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin net_name} $pins {
    set net [find_net $block $net_name]
    if {$net eq "NULL"} {
      error "ECO: no net $net_name for $inst_name/$pin"
    }
    [$inst findITerm $pin] connect $net
    lappend touched $net_name
  }
  lappend added $inst_name
}
eco_report add "[llength $added] cells, [llength $eco_nets] nets"

# Move the changed inputs to their new nets
foreach entry $eco_rewires {
  lassign $entry inst_name pin old_name new_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[string map {\\ {}} [[$iterm getNet] getName]] ne $old_name} {
    error "ECO: $inst_name/$pin is on [[$iterm getNet] getName], not $old_name"
  }
  $iterm disconnect
  $iterm connect [find_net $block $new_name]
  lappend touched $old_name $new_name
}
eco_report rewire "[llength $eco_rewires] inputs"

# Remove the gates that drive nothing now
foreach inst_name $eco_removed {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach net_name [lsort -unique $touched] {
  set net [find_net $block $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
eco_report remove "[llength $eco_removed] cells, $emptied nets"

# Place the new cells between their drivers and loads
# Each new cell starts at the middle of the rewired cells and then goes to
# the mean of its inputs' drivers and its output's loads, three times over, so
# that chains of new cells settle between their ends.
set x 0
set y 0
foreach entry $eco_rewires {
  set box [[$block findInst [lindex $entry 0]] getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set start_x [expr {$x / [llength $eco_rewires]}]
set start_y [expr {$y / [llength $eco_rewires]}]
foreach inst_name $added {
  [$block findInst $inst_name] setLocation $start_x $start_y
}
for {set pass 1} {$pass <= 3} {incr pass} {
  foreach inst_name $added {
    set inst [$block findInst $inst_name]
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} continue
        set location [[$other getInst] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
foreach inst_name $added {
  [$block findInst $inst_name] setPlacementStatus PLACED
}
global_connect

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_DIR)/padding.tcl
detailed_placement

# Size the new logic for setup
# Synthesis gave the new cells their smallest drives. Every start cell and
# every clock net is held, so repair can only size new cells and buffer nets.
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend start_nets $net
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}
foreach net $start_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Give every new cell at least a double drive
# Routed around the held wiring, a new net can be several times the length
# that placement estimates give, and the weakest drives then break the slew
# limit at ss.
set doubled 0
foreach inst_name $added {
  set inst [$block findInst $inst_name]
  if {![regexp {^(.*)_([01])$} [[$inst getMaster] getName] -> family drive]} continue
  foreach size {2 4} {
    if {[$db findMaster ${family}_$size] ne "NULL" && [llength [get_lib_cells -quiet */${family}_$size]]} {
      replace_cell $inst_name ${family}_$size
      incr doubled
      break
    }
  }
}
eco_report size "$doubled new cells from drive 0 or 1 to 2 or 4"

# Buffer and size the new nets for slew and load
# Only nets with a new cell on them are open here, with a margin for the
# detours of routing around the held wiring.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set new_pin 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_places [[$iterm getInst] getName]]} {
      set new_pin 1
      break
    }
  }
  if {!$new_pin} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Derate the new logic while it is repaired and sized
# Routed around the held wiring, the patch came out 0.7 ns slower than the
# placement estimates gave, so the new cells and nets count slower here.
set new_cell_names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cell_names [$inst getName]
  }
}
set_timing_derate -late -cell_delay $::env(ECO_REPAIR_DERATE) [get_cells $new_cell_names]
set_timing_derate -late -net_delay $::env(ECO_REPAIR_DERATE) [get_nets $eco_nets]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_last_gasp

set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  lappend added [$inst getName]
}

# Size up the new cells on late paths
# Repair leaves the new cells alone while the start logic holds the worst
# slack, so each new cell whose output has less than the margin takes the
# drive of its kind that gives the most slack, in two passes.
set sized 0
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach inst_name $added {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} continue
    set output ""
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set output [get_pins [string map {[ \\[ ] \\]} $inst_name]/[$mterm getName]]
      }
    }
    if {$output eq ""} continue
    set best $master
    set best_slack [get_property $output slack_max]
    if {$best_slack >= $::env(ECO_SETUP_MARGIN)} continue
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
      set candidate [get_name $lib_cell]
      if {![regexp {_([0-9]+)$} $candidate -> size] || $size <= $drive || $candidate eq $best} continue
      if {[$db findMaster $candidate] eq "NULL"} continue
      replace_cell $inst_name $candidate
      set slack [get_property $output slack_max]
      if {$slack > $best_slack + 0.005} {
        set best $candidate
        set best_slack $slack
      }
    }
    replace_cell $inst_name $best
    if {$best ne $master} {
      incr sized
    }
  }
}
eco_report size "$sized new cells sized up"
report_worst_slack -max -digits 3
set_timing_derate -late -cell_delay 1.0 [get_cells $new_cell_names]
set_timing_derate -late -net_delay 1.0 [get_nets $eco_nets]
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach net $start_nets {
  $net setDoNotTouch 0
}
detailed_placement

# Keep the new cells off the clock wiring
# The ECO routes around every clock wire, which a new pin under a clock wire
# on li1, met1 or met2 cannot reach. Such a cell is legalized again with the
# clock wire near it blocked for placement.
set margin [expr {int($::env(ECO_FREE_MARGIN) * [$block getDbUnitsPerMicron])}]
set clock_boxes {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[lsearch -exact {li1 met1 met2} $layer] < 0} continue
    lappend clock_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
set blockages {}
for {set round 1} {$round <= 12} {incr round} {
  set moved_off 0
  foreach inst_name $added {
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set near 0
    foreach clock_box $clock_boxes {
      lassign $clock_box cx0 cy0 cx1 cy1
      if {$cx1 >= $x0 && $cx0 <= $x1 && $cy1 >= $y0 && $cy0 <= $y1} {
        lappend blockages [odb::dbBlockage_create $block [expr {$cx0 - $margin}] [expr {$cy0 - $margin}] \
          [expr {$cx1 + $margin}] [expr {$cy1 + $margin}]]
        set near 1
      }
    }
    if {$near} {
      incr moved_off
    }
  }
  eco_report place "round $round, $moved_off cells beside clock wiring"
  if {$moved_off == 0} break
  detailed_placement
}
if {$moved_off} {
  error "ECO: $moved_off new cells stay beside clock wiring"
}

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement
eco_report place "[llength $added] cells legalized, [llength $locked] start cells locked"

# Take the wires off every changed net
foreach inst_name $added {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
set route_nets {}
foreach net_name [lsort -unique [concat $touched $eco_nets]] {
  set net [find_net $block $net_name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend route_nets $net_name
}
set route_file [open $::env(ECO_ROUTE_LIST) w]
puts $route_file [join $route_nets \n]
close $route_file
set cell_file [open $::env(ECO_CELL_LIST) w]
puts $cell_file [join $added \n]
close $cell_file
eco_report unroute "[llength $route_nets] nets to route"

# Count the start cells that moved or changed
set moved 0
set resized 0
dict for {name location} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    incr resized
  }
}
eco_report check "$moved start cells moved, $resized resized"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)
