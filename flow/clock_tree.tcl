# Clock tree set-up

source $::env(FLOW_DIR)/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lane, half and qtr gates behind the lane clock mux
# The mux's output feeds the clock pins of exactly these three gates.
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set mux [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set ::clock_gates {}
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend ::clock_gates [$iterm getInst]
  }
}
if {[llength $::clock_gates] != 3} {
  error "expected three clock gates behind [$mux getName], found [llength $::clock_gates]"
}

if {$::env(CLOCK_STRUCTURE) eq "trunk"} {
  # Take the clock mux to the strongest mux cell
  # The mux2_2 of synthesis drives the trunk with a slow edge at ss.
  set mux_kept [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  $mux swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
  $mux setDoNotTouch $mux_kept

  # Put the mux and the three gates at the clock pin
  # The trunk starts there, so the pin drives no wire of its own and the
  # gates see the mux's edge after a few microns.
  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$core yMin] + $row_height}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  set offset [[$mux getMaster] getWidth]
  foreach gate $::clock_gates {
    $gate setLocation [expr {$x + $offset}] $y
    $gate setPlacementStatus PLACED
    set offset [expr {$offset + [[$gate getMaster] getWidth]}]
  }
  puts [format "Clock tree: %s (%s) and the gates at %.1f %.1f" [$mux getName] [[$mux getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # Build the trunk, then trees only below the taps and the ring mux
  # The nets from the pin to the mux, from the mux to the gates and along the
  # trunk stay as built.
  source $::env(FLOW_DIR)/clock_trunk.tcl
  set tree_names $::tap_nets
  set ring_mux [$block findInst $::env(RING_MUX_INSTANCE)]
  lappend tree_names [[[$ring_mux findITerm X] getNet] getName] [[[$block findBTerm clk_ring] getNet] getName]
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_names}"
  puts "Clock tree: trees on [llength $tree_names] nets"
} else {
  # Collect the sinks of a gate, through buffers and the register row gates
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    error "[$inst getName] has no output"
  }

  proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *dlclkp* $master] || [string match *buf* $master] || [string match *inv* $master]} {
        lappend sinks {*}[clock_sinks [output_net $inst]]
      } else {
        lappend sinks $inst
      }
    }
    return $sinks
  }

  # Move each gate to the middle of its sinks
  # Placement leaves the gates beside the phase counter in the west half of the
  # band, so the half tree would start there and run 2 mm east. From the middle
  # of its sinks each tree is as shallow as it can be.
  foreach gate $::clock_gates {
    set xs {}
    set ys {}
    foreach inst [clock_sinks [[$gate findITerm GCLK] getNet]] {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $gate setLocation $x $y
    puts [format "Clock tree: %s moved to %.0f %.0f for %d sinks" [$gate getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $xs]]
  }
}

# Delay the ring tree's scan clock
# In shift mode scan_clk reaches the ring registers through the ring mux and a
# tree that is about 3.5 ns shorter at ss than the lane tree, and the
# functional paths between the two domains then miss hold at their D pins.
# Delay cells on the mux's scan input match the two trees in shift mode and
# leave clk_ring as it is.
set ring_mux [$block findInst $::env(RING_MUX_INSTANCE)]
set scan_input [$ring_mux findITerm A1]
set delay_master [[ord::get_db] findMaster $::env(RING_SCAN_DELAY_CELL)]
set mux_box [$ring_mux getBBox]
set driver_net [$scan_input getNet]
set mux_kept [$ring_mux isDoNotTouch]
$ring_mux setDoNotTouch 0
$scan_input disconnect
set delay_cells {}
for {set index 0} {$index < $::env(RING_SCAN_DELAY_CELLS)} {incr index} {
  set cell [odb::dbInst_create $block $delay_master ring_scan_delay_$index]
  [$cell findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block ring_scan_delay_net_$index]
  [$cell findITerm X] connect $driver_net
  $cell setLocation [$mux_box xMin] [$mux_box yMin]
  $cell setPlacementStatus PLACED
  lappend delay_cells ring_scan_delay_$index
}
$scan_input connect $driver_net
$ring_mux setDoNotTouch $mux_kept
set_dont_touch [get_cells $delay_cells]
global_connect
puts "Clock tree: [llength $delay_cells] $::env(RING_SCAN_DELAY_CELL) on the scan input of [$ring_mux getName]"
detailed_placement
