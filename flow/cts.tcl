# After the clock tree

# Route the long clock nets on met3 and met4 with a wide, spaced rule
# Every clock net that spans more than CLOCK_TRUNK_SPAN is trunk: the nets from
# the mux and the gates and the upper levels of the trees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $::env(CLOCK_TRUNK_SPAN)} {
    lappend trunk_nets [$net getName]
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunk_nets]
puts "Clock trunk: [llength $trunk_nets] nets on $::env(CLOCK_TRUNK_LAYERS) with clock_trunk"

# Time the ports against the built tree
# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners and legalize
repair_timing_helper
detailed_placement

# Report the slack after repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
