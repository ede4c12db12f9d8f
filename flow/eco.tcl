# ECO on the routed design

# Load the routed design at both corners
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Find the SRAM clock pins that extract early
# Placement estimates put some SRAM clock pins up to 0.4 ns later than they
# extract, so the tree's balance can leave a pin 0.64 ns ahead of the latest
# clk_half register at ss (run 46). The routed wiring is extracted at ss here,
# and each pin more than ECO_SRAM_CLOCK_LEAD ahead of that register gets
# buffers of about ECO_SRAM_CLOCK_STEP each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early_pins {}
set early_leaves {}
set slow_nets [dict create]
if {$::env(ECO_SRAM_CLOCK_LEAD) ne ""} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(ECO_EXTRACTION_RULES)
  set spef [file rootname $::env(OUTPUT_ODB)]_slow.spef
  write_spef $spef
  read_spef -corner slow $spef
  set_case_analysis 0 [get_ports test_mode]
  set latest 0.0
  foreach pin [all_registers -clock clk_half -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    foreach pin_name {clk0 clk1} {
      set arrival [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
      set early [expr {$latest - $::env(ECO_SRAM_CLOCK_LEAD) - $arrival}]
      puts [format "ECO: %s/%s at %.3f ns, latest clk_half register %.3f ns" [$inst getName] $pin_name $arrival $latest]
      if {$early > 0} {
        lappend early_pins [list $inst $pin_name [expr {int($early / $::env(ECO_SRAM_CLOCK_STEP)) + 1}]]
      }
    }
  }

  # Find the clock leaves that extract early
  # The leaves of the south row's tap ended 0.5 ns ahead of the band's
  # clk_half registers at ss in run 50, since their placement estimates ran
  # later than the routed wiring, and took the clk_half skew over its limit.
  # Each leaf of a divided clock whose registers all lie more than
  # ECO_LEAF_LEAD ahead of the clock's latest register gets a buffer ahead
  # of its driver.
  foreach clock {clk_half clk_qtr} {
    set clock_latest 0.0
    set leaf_latest [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) >= 1e6} continue
      set clock_latest [expr {max($clock_latest, $arrival)}]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $leaf_latest $net] || [dict get $leaf_latest $net] < $arrival} {
        dict set leaf_latest $net $arrival
      }
    }
    dict for {net arrival} $leaf_latest {
      if {$arrival < $clock_latest - $::env(ECO_LEAF_LEAD)} {
        puts [format "ECO: %s leaf %s at %.3f ns, latest register %.3f ns" $clock $net $arrival $clock_latest]
        lappend early_leaves $net
      }
    }
  }
  unset_case_analysis [get_ports test_mode]

  # Find the signal nets that extract near the slew limit
  # The repairs before routing judge slew on estimates. In run 51 an inv_16
  # that drives the scan enables of 49 clock gates of the receive calendar,
  # with loads up to 430 um away, extracted 0.773 ns at ss against the limit
  # of 0.75. A net with a load pin over ECO_SLEW_SPLIT is found here and
  # split below.
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::env(ECO_SLEW_SPLIT)} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {![dict exists $slow_nets [$net getName]] || [dict get $slow_nets [$net getName]] < $slew} {
      dict set slow_nets [$net getName] $slew
    }
  }
}

# Open the rows and the routes for edits
remove_fillers
global_route -start_incremental

# Delay the early SRAM clock pins
set added 0
set touched {}
foreach entry $early_pins {
  lassign $entry inst pin_name count
  lappend touched [[[$inst findITerm $pin_name] getNet] getName]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(ECO_SRAM_CLOCK_BUFFER) \
      -load_pins [get_pins [$inst getName]/$pin_name] \
      -buffer_name eco_sram_clock -net_name eco_sram_clock
    set net [[$inst findITerm $pin_name] getNet]
    $net setSigType CLOCK
    lappend touched [$net getName]
    incr added
  }
}
puts "ECO: $added $::env(ECO_SRAM_CLOCK_BUFFER) before [llength $early_pins] early SRAM clock pins"

# Delay the early clock leaves
# Only a leaf driven by a buffer or an inverter, with one input, is moved.
set moved 0
foreach net_name $early_leaves {
  set net [$block findNet $net_name]
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
  }
  if {[llength $inputs] != 1} continue
  set pin_name [[[lindex $inputs 0] getMTerm] getName]
  set upstream [[lindex $inputs 0] getNet]
  lappend touched [$upstream getName]

  # Release the balanced tree's hold on the leaf for the edit alone
  unset_dont_touch [get_cells [$inst getName]]
  unset_dont_touch [get_nets [$upstream getName]]
  insert_buffer -buffer_cell $::env(ECO_LEAF_BUFFER) \
    -load_pins [get_pins [$inst getName]/$pin_name] \
    -buffer_name eco_clock_leaf -net_name eco_clock_leaf
  set leaf_input [[$inst findITerm $pin_name] getNet]
  $leaf_input setSigType CLOCK
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [$upstream getName]]
  lappend touched [$leaf_input getName]
  incr moved
}
puts "ECO: $moved $::env(ECO_LEAF_BUFFER) before [llength $early_leaves] early clock leaves"

# Split the nets that extract near the slew limit
# The loads further from the driver than the median load get a buffer at
# their centre, so that the driver and the buffer each drive about half of
# them. A net with one load is only reported.
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The timer's pin of an instance pin, and whether it is an antenna diode's
proc timer_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc is_diode {iterm} {
  return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}

set split_slow 0
dict for {net_name slew} $slow_nets {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ![is_diode $iterm]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    puts [format "ECO: %s at %.3f ns has no driver cell or one load, not split" $net_name $slew]
    continue
  }
  lassign [pin_centre [$driver getBBox]] x0 y0
  set distances {}
  foreach iterm $loads {
    lassign [pin_centre [[$iterm getInst] getBBox]] x1 y1
    lappend distances [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $iterm $x1 $y1]
  }
  set far [lrange [lsort -integer -index 0 $distances] [expr {[llength $distances] / 2}] end]

  # Release the balanced tree's hold on clock gates among the loads for the edit alone
  set pins {}
  set held {}
  set x 0.0
  set y 0.0
  foreach entry $far {
    lassign $entry distance iterm x1 y1
    lappend pins [timer_pin $iterm]
    set x [expr {$x + $x1}]
    set y [expr {$y + $y1}]
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pins \
    -location [list [expr {$x / [llength $far] / $dbu}] [expr {$y / [llength $far] / $dbu}]] \
    -buffer_name eco_slew_buffer -net_name eco_slew_buffer
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  lappend touched $net_name [[[lindex $far 0 1] getNet] getName]
  puts [format "ECO: %s at %.3f ns split, %d of %d loads behind a %s" $net_name $slew [llength $far] \
    [llength $loads] $::env(ECO_SLEW_BUFFER)]
  incr split_slow
}
puts "ECO: $split_slow nets split for slew"

# Delay the SRAM clock pins
# The tree hangs the SRAM clock pins on the clk_half register tree, where
# they land up to 0.14 ns ahead of the earliest half register and 0.63 ns
# ahead of the latest at ss (run 13). One buffer before each pin moves all
# sixteen into the spread of the half registers.
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  foreach pin_name $::env(ECO_SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    lappend touched [[$iterm getNet] getName]
    insert_buffer -buffer_cell $::env(ECO_SRAM_CLOCK_BUFFER) \
      -load_pins [get_pins [$inst getName]/$pin_name] \
      -buffer_name eco_sram_clock -net_name eco_sram_clock
    incr added
  }
}
puts "ECO: $added $::env(ECO_SRAM_CLOCK_BUFFER) before the SRAM clock pins"

# Delay the scan inputs at their first flops
# In shift mode a scan_in port reached its first flop 0.015 ns inside the hold
# requirement at ff on extracted parasitics (run 33), since the shift hold
# repair after the tree sees only placement estimates. A delay cell before
# each first flop costs nothing against the 40 ns shift period.
proc buffered_loads {net} {
  lappend ::scan_in_nets $net
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__diode_* $master]} continue
    if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[buffered_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set ::scan_in_nets {}
set scan_in_loads {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} continue
  lappend scan_in_loads {*}[buffered_loads [$bterm getNet]]
}

# Split long scan input wires halfway
# A chain's first flop can lie over a millimetre from its scan_in pin. The
# flow's repairs do not see the slew of these nets, since the scan inputs
# arrive in no mode that they time, and extracted one reached 0.92 ns at ss
# (run 44). Each wire from a driver to a load further than ECO_SCAN_IN_SPAN
# gets a buffer halfway, on every net from the pin to the first flop.
proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_centre [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [pin_centre [$bterm getBBox]]
  }
  error "[$net getName] has no driver"
}

set split 0
foreach net $::scan_in_nets {
  lappend touched [$net getName]
  lassign [driver_centre $net] x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode $iterm]} continue
    lassign [pin_centre [[$iterm getInst] getBBox]] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) <= $::env(ECO_SCAN_IN_SPAN) * $dbu} continue
    insert_buffer -buffer_cell $::env(ECO_SCAN_IN_BUFFER) \
      -load_pins [timer_pin $iterm] \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name eco_scan_in_buffer -net_name eco_scan_in_buffer
    incr split
  }
}
foreach iterm $scan_in_loads {
  lappend touched [[$iterm getNet] getName]
  insert_buffer -buffer_cell $::env(ECO_SCAN_IN_DELAY_CELL) \
    -load_pins [timer_pin $iterm] \
    -buffer_name eco_scan_in_delay -net_name eco_scan_in_delay
}
puts "ECO: [llength $scan_in_loads] $::env(ECO_SCAN_IN_DELAY_CELL) before the first scan flops, $split long scan input wires split by a $::env(ECO_SCAN_IN_BUFFER)"

# Legalize and reroute what changed
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Repair the antennas of the rerouted nets
# The halves of a split scan input wire, 500 um and more on met3 into a
# delay cell's input, broke the antenna rule after routing (run 47).
repair_antennas -iterations 5 -ratio_margin 30
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
check_antennas

# Fill the rows again and join the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $::env(OUTPUT_ODB)
