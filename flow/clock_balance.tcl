# Clock trunk balance

# Route the long clock nets with a wide, spaced rule
# Every clock net that spans more than CLOCK_TRUNK_SPAN is trunk: the nets from
# the mux and the gates and the upper levels of the trees. Clock nets route on
# met3 and met4 by the global route's layer settings.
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
puts "Clock trunk: [llength $trunk_nets] nets with clock_trunk"

# Balance the taps of each gate
# Each tap net gets a tree of its own, which the tree builder does not balance
# against the others, and the row gate taps, the register taps and the far
# regions differ by up to 1.2 ns at ss. Delay buffers go ahead of the early
# taps and tree leaves, so that every half and qtr register ends near the
# latest one and the lane registers near it less CLOCK_LANE_LEAD.
proc tap_latest {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^(clkbuf_|clock_)} $name] || [string match *dlclkp* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set latest [expr {max($latest, [tap_latest [$output getNet]])}]
        }
      }
    } elseif {[regexp {^(CLK|clk[01])$} $pin_name]} {
      set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return $latest
}

# Measure with test_mode low, as in functional mode
# The flow's constraints leave test_mode open, and the arrival at a gate's
# output then takes in the path from test_mode through the latch.
set_case_analysis 0 [get_ports test_mode]

# Put delay buffers ahead of a driver
set ::balance_cells 0
proc delay_ahead {driver count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
  set input [$driver findITerm A]
  set source [$input getNet]
  set box [$driver getBBox]
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name [$driver getName]_balance_[incr ::balance_cells]
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    set source [odb::dbNet_create $block ${name}_net]
    $source setSigType CLOCK
    [$cell findITerm X] connect $source
    $cell setDoNotTouch 1
  }
  $input connect $source
  $driver setDoNotTouch $kept
}

# Measure the drivers of one level and delay the early ones
# Drivers whose latest register lies more than the window ahead of their
# domain's target get buffers for the difference, rounded down so that no
# tap or leaf ends after the target, or one buffer in a single pass.
proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(clkbuf_|clock_)} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc balance_level {level window {single 0} {fixed_target 0.0}} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {clock_tap_([a-z]+)_} $name -> domain] || [regexp {_(balance|delay)_[0-9]+$} $name]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    if {$level eq "taps" && ![regexp {^clock_tap_[a-z]+_[a-z]+_[0-9]+_(registers|gates|wide)$} $name]} continue
    if {$level eq "leaves" && ![drives_sinks [$output getNet]]} continue
    dict lappend drivers $domain [list $inst [tap_latest [$output getNet]]]
  }
  if {$level eq "taps"} {
    foreach domain [dict keys $drivers] {
      foreach entry [lsort -real -decreasing -index 1 [dict get $drivers $domain]] {
        puts [format "Clock balance: tap %s latest %.3f ns" [[lindex $entry 0] getName] [lindex $entry 1]]
      }
    }
  }
  set target $fixed_target
  foreach domain [expr {$fixed_target > 0 ? {} : {half qtr}}] {
    if {[dict exists $drivers $domain]} {
      foreach entry [dict get $drivers $domain] {
        set target [expr {max($target, [lindex $entry 1])}]
      }
    }
  }

  # Cap the target below the insertion limits
  # A tap whose placement estimate runs late would otherwise pull every other
  # tap and leaf, and the lane registers, after it. Drivers later than the cap
  # are left as they are.
  set target [expr {min($target, $::env(CLOCK_BALANCE_LIMIT))}]
  set added 0
  set delayed 0
  foreach domain [dict keys $drivers] {
    set domain_target [expr {$domain eq "lane" ? $target - $::env(CLOCK_LANE_LEAD) : $target}]
    set domain_window [expr {$single && $domain eq "lane" ? max($window, $::env(CLOCK_LANE_LEAF_WINDOW)) : $window}]
    foreach entry [dict get $drivers $domain] {
      lassign $entry driver latest
      if {$domain_target - $latest <= $domain_window} continue
      set count [expr {$single ? 1 : int(($domain_target - $latest) / $::env(CLOCK_BALANCE_STEP))}]
      if {$count <= 0} continue
      delay_ahead $driver $count
      incr added $count
      incr delayed
    }
  }
  puts [format "Clock balance: %s at %.3f ns, %d drivers delayed by %d cells" $level $target $delayed $added]
  return $target
}

# Balance the taps, then the leaves of the tap trees
# The second pass takes out most of the spread inside a tap's own tree.
balance_level taps 0.0
estimate_parasitics -placement
set leaf_target [balance_level leaves $::env(CLOCK_BALANCE_STEP)]
estimate_parasitics -placement

# Add one buffer at a time to the leaves still early
# A clkbuf_16 takes 0.19 to 0.45 ns at ss, as its load and input edge vary,
# so the leaves are measured again after each single step, against the
# target of the first pass. A lane leaf gets one only when it is early by
# more than CLOCK_LANE_LEAF_WINDOW, about a buffer's delay, since a lane leaf
# that ends after its target takes the lane over its insertion limit and the
# lane's skew has room to spare.
for {set pass 0} {$pass < $::env(CLOCK_LEAF_PASSES)} {incr pass} {
  balance_level leaves $::env(CLOCK_LEAF_WINDOW) 1 $leaf_target
  estimate_parasitics -placement
}
unset_case_analysis [get_ports test_mode]

# Keep the balanced tree out of timing repair
# Hold repair otherwise shrinks tree inverters, which moves whole taps.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells [lsort -unique $tree_cells]]
puts "Clock balance: [llength [lsort -unique $tree_cells]] tree cells kept out of repair"
estimate_parasitics -placement
