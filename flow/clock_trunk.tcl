# Clock trunk

# Share the design with the procedures below
# The flow sources this script inside a procedure.
set ::trunk_block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DELAY_CELL)]
set ::tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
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
  trunk_place $inst $x $y
  lappend ::trunk_cells $name
  return $inst
}

proc trunk_place {inst x y} {
  set master [$inst getMaster]
  set x [expr {max([$::core xMin], min([$::core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - $::row_height, $y))}]
  set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
  set y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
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

# Split a row gate's registers into clusters
# Each cluster is cut in two along its longer side until it holds at most
# CLOCK_GATE_CLUSTER_SIZE registers within CLOCK_GATE_CLUSTER_SPAN um.
proc span_of {loads} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_loads {loads fanout span} {
  lassign [span_of $loads] width height
  if {[llength $loads] <= $fanout && $width + $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $fanout $span] \
    [split_loads [lrange $loads $half end] $fanout $span]]
}

# Clone a wide row gate for each further cluster
# Each copy takes the gate's clock, enable and test enable, and sits amid
# its cluster, so that no gate drives a long net or a buffer stage.
proc clone_wide_gate {gate clusters} {
  set index 0
  foreach members $clusters {
    lassign [centroid $members] x y
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $::trunk_block [$gate getMaster] [$gate getName]_clone$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $::trunk_block [$gate getName]_clone${index}_net]
      [$clone findITerm GCLK] connect $net
      foreach load $members {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend ::gate_clones [$clone getName]
    }
    trunk_place $clone $x $y
    incr index
  }
}

proc sink_kind {iterm} {
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    return gates
  }
  return registers
}

# Count the registers that a sink clocks
proc sink_weight {iterm} {
  set inst [$iterm getInst]
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    return 1
  }
  set weight 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr weight
    }
  }
  return [expr {max(1, $weight)}]
}

# Build the trunk of one gate
# Every sink is reached through a stem buffer beside the gate and two
# inverters, one in the middle of each CLOCK_MIDDLE_TAPS taps of its region
# and one at its tap. Each middle inverter has a stem of its own and sits
# halfway between its outer taps, since one inverter for a whole region left
# 0.8 ns of slew at ss at the far taps. A tap has a tap net
# for the row gates and one for the registers and SRAM pins, which the flow
# balances against each other after the tree. A stem longer than
# CLOCK_TRUNK_REPEAT_SPAN um gets a buffer halfway.
proc build_trunk {gate domain} {
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_box [$gate getBBox]
  set sinks {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend sinks [region_of $y] [list $x $y $iterm [sink_kind $iterm] [sink_weight $iterm]]
  }

  set tap_nets {}
  foreach region [dict keys $sinks] {
    set members [lsort -integer -index 0 [dict get $sinks $region]]
    set count [llength $members]
    set taps [expr {min($::env(CLOCK_TAPS), max(1, ($count + $::env(CLOCK_TAP_SINKS) - 1) / $::env(CLOCK_TAP_SINKS)))}]

    # Split the region into taps of equal register count from west to east
    # A row gate counts for the registers behind it. Counted as one sink, the
    # gates of the dense transmit descriptors gave one tap nearly twice the
    # registers of the next and its tree was the latest of clk_half (run 44).
    set total 0
    foreach member $members {
      incr total [lindex $member 4]
    }
    set groups [lrepeat $taps {}]
    set before 0
    foreach member $members {
      set tap [expr {min($taps - 1, $before * $taps / $total)}]
      lset groups $tap [concat [lindex $groups $tap] [list $member]]
      incr before [lindex $member 4]
    }
    set groups [lmap group $groups { if {[llength $group] == 0} continue; set group }]
    set taps [llength $groups]
    set tap_points [lmap group $groups { centroid $group }]

    # Stems beside the gate, each to the middle of two taps
    # The stems are buffers, so that a gate with several drives little, and
    # each middle driver feeds its taps directly. A stem longer than
    # CLOCK_TRUNK_REPEAT_SPAN um gets a buffer halfway.
    set middle_nets {}
    for {set first 0} {$first < $taps} {incr first $::env(CLOCK_MIDDLE_TAPS)} {
      set index [llength $middle_nets]
      set name clock_trunk_${domain}_${region}_$index
      set points [lrange $tap_points $first [expr {$first + $::env(CLOCK_MIDDLE_TAPS) - 1}]]
      set xs [lmap point $points { lindex $point 0 }]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [lindex [centroid $points] 1]
      set stem [trunk_cell $::delay_master ${name}_stem [$gate_box xMax] [$gate_box yMin]]
      feed $stem $gate_net
      set stem_net [drive $stem ${name}_stem_net]
      set distance [expr {(abs($x - [$gate_box xMax]) + abs($y - [$gate_box yMin])) / double([$::trunk_block getDbUnitsPerMicron])}]
      if {$distance > $::env(CLOCK_TRUNK_REPEAT_SPAN)} {
        set repeater [trunk_cell $::delay_master ${name}_repeater \
          [expr {([$gate_box xMax] + $x) / 2}] [expr {([$gate_box yMin] + $y) / 2}]]
        feed $repeater $stem_net
        set stem_net [drive $repeater ${name}_repeater_net]
      }
      set middle [trunk_cell $::trunk_master ${name}_middle $x $y]
      feed $middle $stem_net
      lappend middle_nets [drive $middle ${name}_middle_net]
    }

    # One driver for each kind of sink at each tap
    for {set tap 0} {$tap < $taps} {incr tap} {
      set middle_net [lindex $middle_nets [expr {$tap / $::env(CLOCK_MIDDLE_TAPS)}]]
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
set ::wide_gates {}
set ::gate_clones {}

# Take every row gate to the strongest gate cell, amid its registers
# Placement leaves some gates beside their enable logic, hundreds of microns
# from their registers, and the placement groups spread the registers of
# some gates (the receive calendar rows, the transmit per-channel state). A
# gate whose registers form more than one cluster is wide and drives a
# buffer at each cluster.
set dbu [$::trunk_block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set cluster_span [expr {int($::env(CLOCK_GATE_CLUSTER_SPAN) * $dbu)}]
set row_gates {}
foreach inst [$::trunk_block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [lsearch -exact $::clock_gates $inst] >= 0} continue
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    $inst swapMaster $gate_master
  }
  lappend row_gates [$inst getName]
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set clusters [split_loads $loads $::env(CLOCK_GATE_CLUSTER_SIZE) $cluster_span]
  if {[llength $clusters] > 1} {
    lappend ::wide_gates [$inst getName]
    clone_wide_gate $inst $clusters
  } else {
    lassign [centroid $loads] x y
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
set_dont_touch [get_cells [concat $::trunk_cells $row_gates $::gate_clones]]
puts "Clock trunk: [llength $::trunk_cells] cells, [llength $::tap_nets] tap nets, [llength $::wide_gates] wide row gates with [llength $::gate_clones] clones"
