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

# Build the trunk from the gates to the taps
if {[info exists ::env(CLOCK_TRUNK_CELL)] && $::env(CLOCK_TRUNK_CELL) ne ""} {
  source $::env(FLOW_DIR)/clock_trunk.tcl
  set tree_nets [lmap name $::tap_nets { $block findNet $name }]
} else {
  set tree_nets [lmap gate $::clock_gates { [$gate findITerm GCLK] getNet }]
}

# Build trees only below the taps and the ring mux
# The nets from the pin to the mux, from the mux to the gates and along the
# trunk stay as built, and the row gates drive their registers directly.
set ring_mux [$block findInst $::env(RING_MUX_INSTANCE)]
lappend tree_nets [[$ring_mux findITerm X] getNet] [[$block findBTerm clk_ring] getNet]
set tree_names [lmap net $tree_nets { $net getName }]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_names}"
puts "Clock tree: trees on [llength $tree_names] nets"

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
