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
