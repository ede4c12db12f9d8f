# Route the ECO's nets around the released wiring

# Read the patched layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set route_file [open $::env(ECO_ROUTE_LIST)]
set route_nets [dict create]
foreach name [split [string trim [read $route_file]] \n] {
  dict set route_nets [string map {\\ {}} $name] 1
}
close $route_file

# Free the wires that cross the new cells
# Wires of released nets over or beside a new cell can shut in its pins, so
# nets with a wire on li1, met1 or met2 within the margin of a new cell may be
# moved by the router. Clock nets are always held.
set margin [expr {int($::env(ECO_FREE_MARGIN) * [$block getDbUnitsPerMicron])}]
set bin_size 10000
set bins [dict create]
set cell_file [open $::env(ECO_CELL_LIST)]
set new_cells [split [string trim [read $cell_file]] \n]
close $cell_file
foreach inst_name $new_cells {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $inst_name in the patched layout"
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set bx [expr {[lindex $area 0] / $bin_size}]} {$bx <= [lindex $area 2] / $bin_size} {incr bx} {
    for {set by [expr {[lindex $area 1] / $bin_size}]} {$by <= [lindex $area 3] / $bin_size} {incr by} {
      dict lappend bins "$bx $by" $area
    }
  }
}
set low_layers {li1 met1 met2}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set freed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [string map {\\ {}} [$net getName]]]} continue
  if {[$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set near 0
  $itr begin $wire
  while {!$near && [$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[lsearch -exact $low_layers $layer] < 0} continue
    set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set bx [expr {[lindex $shape_box 0] / $bin_size}]} {!$near && $bx <= [lindex $shape_box 2] / $bin_size} {incr bx} {
      for {set by [expr {[lindex $shape_box 1] / $bin_size}]} {!$near && $by <= [lindex $shape_box 3] / $bin_size} {incr by} {
        if {![dict exists $bins "$bx $by"]} continue
        foreach area [dict get $bins "$bx $by"] {
          lassign $area x0 y0 x1 y1
          if {[lindex $shape_box 2] >= $x0 && [lindex $shape_box 0] <= $x1
              && [lindex $shape_box 3] >= $y0 && [lindex $shape_box 1] <= $y1} {
            set near 1
            break
          }
        }
      }
    }
  }
  if {$near} {
    dict set route_nets [string map {\\ {}} [$net getName]] 1
    incr freed
  }
}
puts "ECO free: $freed nets near the new cells may move"

# Hold every other net as special wiring
# The router moves wires of routed nets to make way, clock nets included. As
# special wiring they are fixed obstructions. Rectangles that are odd in both
# directions grow by one unit, which only widens the obstruction, since the
# released wiring itself is taken from the patched DEF.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [string map {\\ {}} [$net getName]]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      set x_max [$shape xMax]
      set y_max [$shape yMax]
      if {($x_max - [$shape xMin]) % 2 && ($y_max - [$shape yMin]) % 2} {
        incr x_max
        incr y_max
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max $y_max NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO hold: $held nets held, [dict size $route_nets] to route"

# Route the changed nets
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route.tcl
global_route
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
write_def $::env(ECO_ROUTED_DEF)
set route_file [open $::env(ECO_ROUTE_LIST).routed w]
puts $route_file [join [dict keys $route_nets] \n]
close $route_file
