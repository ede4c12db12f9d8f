# Scan chains

set block [ord::get_db_block]
set scan_masters [dict values [dict create {*}$::env(SCAN_TWINS)]]
set chain_count $::env(SCAN_CHAINS)

# Lower-left corner of a cell
proc location {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Trace a clock net back to the root of its tree
# Clock gates and buffers are passed through. The roots are the lane, half
# and qtr gates and the ring mux, so each chain stays on one tree.
proc clock_tree_of {net} {
  global clock_tree_cache
  set start $net
  set path {}
  while {1} {
    if {[info exists clock_tree_cache($net)]} {
      set tree $clock_tree_cache($net)
      break
    }
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$start getName] has no driving cell"
    }
    set inst [$driver getInst]
    set tree ""
    foreach {name pattern} $::env(SCAN_CLOCK_ROOTS) {
      if {[string match $pattern [$inst getName]]} {
        set tree $name
        break
      }
    }
    if {$tree ne ""} break
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match *buf* $master] || [string match *inv* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$start getName] reaches $master [$inst getName]"
    }
  }
  foreach visited $path {
    set clock_tree_cache($visited) $tree
  }
  return $tree
}

# Sort the scan flops by clock tree
set trees {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_\d+$} $master -> base] || $base ni $scan_masters} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend trees [clock_tree_of $net] $inst
}
dict for {tree flops} $trees {
  puts "Scan: $tree tree has [llength $flops] flops"
}

# Share the chains out among the trees
# Every tree gets one chain, and each further chain goes to the tree whose
# chains are longest.
set shares {}
foreach tree [dict keys $trees] {
  dict set shares $tree 1
}
if {[dict size $shares] > $chain_count} {
  error "[dict size $shares] clock trees need more than $chain_count chains"
}
for {set added [dict size $shares]} {$added < $chain_count} {incr added} {
  set longest ""
  set longest_length 0
  dict for {tree flops} $trees {
    set length [expr {double([llength $flops]) / [dict get $shares $tree]}]
    if {$length > $longest_length} {
      set longest $tree
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Order a group of flops in bands, bottom to top or top to bottom
# Each band is about as tall as the mean spacing of the flops, and is walked
# west to east and back in turn.
proc band_order {flops upward} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
  set band [expr {max(5440.0, sqrt(double($width) * $height / [llength $flops]))}]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set row [expr {int(($y - $bottom) / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut each tree's flops into chains by location
# A tree with several chains is cut into strips west to east. Each chain runs
# up the west half of its strip and down the east half, so that it starts and
# ends near the scan pins on the south edge.
set chains {}
dict for {tree flops} $trees {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [location $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set parts [dict get $shares $tree]
  set total [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    set strip [lrange $sorted $first $last]
    set half [expr {[llength $strip] / 2}]
    set chain [concat [band_order [lrange $strip 0 [expr {$half - 1}]] 1] \
                      [band_order [lrange $strip $half end] 0]]

    # End the chain away from a synchronizer's first stage
    # The crossing check would see the scan path as a second input to it.
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} {
      error "chain on the $tree tree holds only synchronizer first stages"
    }
    if {$index != $end} {
      set moved [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      lappend chain $moved
    }

    set mean_x 0.0
    foreach inst $chain {
      set mean_x [expr {$mean_x + [lindex [location $inst] 0]}]
    }
    lappend chains [list [expr {$mean_x / [llength $chain]}] $tree $chain]
  }
}

# Connect the chains, numbered west to east
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_en has no net to gate the scan outputs with"
}
set index 0
foreach item [lsort -real -index 0 $chains] {
  lassign $item mean_x tree chain

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Move the scan output from its constant to the last flop
  # Synthesis ties the unused scan outputs low, possibly through buffers,
  # which are removed once they drive nothing.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set net [$out_port getNet]
  $out_port disconnect
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match *conb* $master] && ![string match *buf* $master]} {
      error "scan_out\[$index\] is driven by $master [$cell getName], not by a constant"
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} break
    set input_net "NULL"
    if {[string match *buf* $master]} {
      set input_net [[$cell findITerm A] getNet]
    }
    odb::dbNet_destroy $net
    set used 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} break
    odb::dbInst_destroy $cell
    set net $input_net
  }
  # Gate the scan output with scan_en
  # The last flop of a chain has no reset, so its Q would leave scan_out
  # unknown after a functional reset. The gate holds scan_out at 0 outside
  # shift, as the RTL does, and is kept from timing repair, which otherwise
  # rewrites it as a NAND and an inverter.
  set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
  set port_buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set last_box [[lindex $chain end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  set gated_net [odb::dbNet_create $block "scan_out_gated\[$index\]"]
  [$gate findITerm X] connect $gated_net
  $gate setDoNotTouch 1

  # Drive the port through a buffer that repair may size and extend
  # The kept gate's own net is left alone by repair, so the long way to the
  # port starts at a free buffer beside the gate.
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  $port_buffer setLocation [$last_box xMin] [$last_box yMin]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $gated_net
  set port_net [odb::dbNet_create $block "scan_out_port\[$index\]"]
  [$port_buffer findITerm X] connect $port_net
  $out_port connect $port_net

  puts [format "Scan: chain %d on the %s tree, %d flops, ends at %s" $index $tree [llength $chain] \
    [[lindex $chain end] getName]]
  incr index
}

# Join the new gates to the supplies
global_connect
