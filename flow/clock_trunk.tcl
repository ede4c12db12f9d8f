# Clock trunk

# Share the design with the procedures below
# The flow sources this script inside a procedure.
set ::trunk_block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DELAY_CELL)]
set ::tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set ::gate_buffer_master [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER_CELL)]
set ::site_width [[[lindex [$::trunk_block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$::trunk_block getRows] 0] getSite] getHeight]
set ::core [$::trunk_block getCoreArea]

# Find the SRAM rows
# Sinks are sorted into the south channel, the middle band and the north
# channel by the middle lines of the two rows.
set macro_rows {}
foreach inst [$::trunk_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set macro_rows [$box yMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set row_middles [lsort -integer [dict values $macro_rows]]
if {[llength $row_middles] != 2} {
  error "expected two SRAM rows, found [llength $row_middles]"
}
lassign $row_middles ::south_middle ::north_middle

proc region_of {y} {
  if {$y < $::south_middle} {
    return south
  } elseif {$y < $::north_middle} {
    return band
  }
  return north
}

# Place a trunk cell near a point
# The cell lands on the row grid and is legalized with the rest afterwards.
proc trunk_cell {master name x y} {
  set inst [odb::dbInst_create $::trunk_block $master $name]
  set x [expr {max([$::core xMin], min([$::core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - $::row_height, $y))}]
  set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
  set y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $name
  return $inst
}

proc drive {inst net_name} {
  set net [odb::dbNet_create $::trunk_block $net_name]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

proc feed {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Buffer a wide row gate
# The gate drives its registers through buffers of its own, one for each
# CLOCK_GATE_BUFFER_FANOUT registers, each amid a group of registers taken
# along the longer side. This keeps their slew in bounds without a tree of
# several levels behind the gate.
proc buffer_wide_gate {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set count [expr {max(1, ([llength $loads] + $::env(CLOCK_GATE_BUFFER_FANOUT) - 1) / $::env(CLOCK_GATE_BUFFER_FANOUT))}]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $loads] / $count}]
    set last [expr {($group + 1) * [llength $loads] / $count - 1}]
    set members [lrange $loads $first $last]
    lassign [centroid $members] x y
    set index [llength $::gate_buffers]
    set buffer [trunk_cell $::gate_buffer_master clock_gate_buffer_$index $x $y]
    set buffered [drive $buffer clock_gate_buffer_net_$index]
    foreach load $members {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $buffered
    }
    feed $buffer $net
    lappend ::gate_buffers [$buffer getName]
  }
}

proc sink_kind {iterm} {
  set inst [$iterm getInst]
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    return registers
  }
  if {[llength $::gate_buffers] && [lsearch -exact $::wide_gates [$inst getName]] >= 0} {
    return wide
  }
  return gates
}

# Build the trunk of one gate
# Every sink is reached through a buffer beside the gate and two inverters,
# one in the middle of its region and one at its tap. A tap has up to three
# tap nets, for row gates, wide row gates, and the other registers with the
# SRAM pins, which the flow balances against each other after the tree.
proc build_trunk {gate domain} {
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_box [$gate getBBox]
  set sinks {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend sinks [region_of $y] [list $x $y $iterm [sink_kind $iterm]]
  }

  set tap_nets {}
  foreach region [dict keys $sinks] {
    set members [lsort -integer -index 0 [dict get $sinks $region]]
    set count [llength $members]
    set taps [expr {min($::env(CLOCK_TAPS), max(1, ($count + $::env(CLOCK_TAP_SINKS) - 1) / $::env(CLOCK_TAP_SINKS)))}]

    # Split the region into taps of equal sink count from west to east
    set groups {}
    for {set tap 0} {$tap < $taps} {incr tap} {
      set first [expr {$tap * $count / $taps}]
      set last [expr {($tap + 1) * $count / $taps - 1}]
      lappend groups [lrange $members $first $last]
    }
    set tap_points [lmap group $groups { centroid $group }]

    # Stem beside the gate, then the middle of the region
    # The stem is a buffer, so that a gate with three regions drives little,
    # and the middle driver feeds the taps of its region directly.
    set stem [trunk_cell $::delay_master clock_trunk_${domain}_${region}_stem \
      [$gate_box xMax] [$gate_box yMin]]
    feed $stem $gate_net
    set stem_net [drive $stem clock_trunk_${domain}_${region}_stem_net]
    lassign [centroid $tap_points] x y
    set middle [trunk_cell $::trunk_master clock_trunk_${domain}_${region}_middle $x $y]
    feed $middle $stem_net
    set middle_net [drive $middle clock_trunk_${domain}_${region}_middle_net]

    # One driver for each kind of sink at each tap
    for {set tap 0} {$tap < $taps} {incr tap} {
      lassign [lindex $tap_points $tap] x y
      set name clock_tap_${domain}_${region}_$tap
      set pins {}
      foreach sink [lindex $groups $tap] {
        dict lappend pins [lindex $sink 3] [lindex $sink 2]
      }
      foreach kind [dict keys $pins] {
        set driver [trunk_cell $::tap_master ${name}_$kind $x $y]
        feed $driver $middle_net
        set net [drive $driver ${name}_${kind}_net]
        foreach iterm [dict get $pins $kind] {
          $iterm disconnect
          $iterm connect $net
        }
        lappend tap_nets [$net getName]
      }
    }
    puts [format "Clock trunk: %s %s, %d sinks on %d taps" $domain $region $count $taps]
  }
  return $tap_nets
}

set ::trunk_cells {}
set ::tap_nets {}
set ::gate_buffers {}
set ::wide_gates {}

# Take every row gate to the strongest gate cell, amid its registers
# Placement repair shrinks some gates and leaves others beside their enable
# logic. A gate is wide when it has more registers than
# CLOCK_GATE_TREE_FANOUT or they span more than CLOCK_GATE_SPAN, and it then
# drives them through a buffer, because the slew at tt would pass 0.15 ns.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set row_gates {}
foreach inst [$::trunk_block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [lsearch -exact $::clock_gates $inst] >= 0} continue
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    $inst swapMaster $gate_master
  }
  lappend row_gates [$inst getName]
  set points {}
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    lappend points [list [$box xMin] [$box yMin]]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$::trunk_block getDbUnitsPerMicron])}]
  if {[llength $points] > $::env(CLOCK_GATE_TREE_FANOUT) || $span > $::env(CLOCK_GATE_SPAN)} {
    lappend ::wide_gates [$inst getName]
    buffer_wide_gate $inst
  } else {
    lassign [centroid $points] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach gate $::clock_gates {
  if {![regexp {u_([a-z]+)_gate} [$gate getName] -> domain]} {
    error "cannot name the domain of [$gate getName]"
  }
  lappend ::tap_nets {*}[build_trunk $gate $domain]
}
set_dont_touch [get_cells [concat $::trunk_cells $row_gates]]
puts "Clock trunk: [llength $::trunk_cells] cells, [llength $::tap_nets] tap nets, [llength $::gate_buffers] row gate buffers"
