# Clock tree report

# Read the targets
# Each can be tightened from the environment, for example to see the report
# fail on a good tree.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set lane_insertion_target [setting CLOCK_LANE_INSERTION_NS 3.5]
set divided_insertion_target [setting CLOCK_DIVIDED_INSERTION_NS 4.0]
set skew_target [setting CLOCK_SKEW_NS 0.6]
set crossing_skew_target [setting CLOCK_CROSSING_SKEW_NS 0.6]
set hold_area_target [setting CLOCK_HOLD_AREA_PCT 8.0]
set slew_target [setting CLOCK_SLEW_NS 0.150]
set net_slew_target [setting CLOCK_NET_SLEW_NS 0.750]
set port_window_share [setting CLOCK_PORT_WINDOW_PCT 2.0]
set port_window_floor [setting CLOCK_PORT_WINDOW_NS 0.300]
set hold_patterns [setting HOLD_BUFFER_PATTERNS {hold*}]
set port_exclusions [setting CLOCK_PORT_EXCLUDE {rst_n ring_rst_n test_mode scan_*}]

set lane_clock clk_lane
set divided_clocks {clk_half clk_qtr}
set other_clocks {clk_ring}

# Load one corner
# Several corners in one session mix the generated clocks' latencies, so
# each corner is measured in a session of its own.
set corner $::env(CLOCK_REPORT_CORNER)
set lib_files $::env([string toupper $corner]_LIB_FILES)
if {![regexp {__([a-z]+_n?[0-9]+C_[0-9v]+)\.lib$} [lindex $lib_files 0] -> corner_name]} {
  set corner_name $corner
}
puts "Loading the design at $corner_name"
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  puts "Reading $::env(CLOCK_REPORT_SPEF)"
  read_spef $::env(CLOCK_REPORT_SPEF)
} elseif {[info exists ::env(CLOCK_REPORT_GUIDES)] && $::env(CLOCK_REPORT_GUIDES) ne ""} {
  puts "Reading $::env(CLOCK_REPORT_GUIDES)"
  read_guides $::env(CLOCK_REPORT_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set results {}
set failures 0

# Print one judged figure
proc judge {label value limit {unit ns}} {
  global results failures
  set state [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$state eq "FAIL"} {
    incr failures
  }
  lappend results $label
  puts [format "%-58s %9.3f %-3s limit %7.3f  %s" $label $value $unit $limit $state]
}

# Print a figure that could not be measured
proc unmeasured {label reason} {
  global results failures
  incr failures
  lappend results $label
  puts [format "%-58s %9s     %s  FAIL" $label "-" $reason]
}

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $count]
}

# Find the macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}

# Measure each register's clock latency
# The latency is taken midway between the early and late arrival of the
# rising edge at the clock pin, as sign-off measures it, so that the 5% derates
# cancel. It counts from the clk_lane pin, through the mux and the gates.
proc latency {pin clock} {
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach arrival [list $late $early] {
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      return ""
    }
  }
  return [expr {($late + $early) / 2 - $edge}]
}

# Sort the registers by clock
# clk_lane's network reaches through the gates, so each register takes the
# clock that times it. Clock gates are latches and drop out with
# -edge_triggered. A register that two clocks time is counted on neither.
set measured_clocks [concat $lane_clock $divided_clocks $other_clocks]
set domain_of {}
set latency_of {}
set pins_of {}
set shared 0
foreach clock_name $measured_clocks {
  dict set pins_of $clock_name {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_name [$pin instance]]
  if {[dict exists $macros $inst]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    if {[llength $clocks] > 1} {
      incr shared
    }
    continue
  }
  set clock_name [lindex $clocks 0]
  if {$clock_name ni $measured_clocks} continue
  set time [latency $pin [get_clocks $clock_name]]
  if {$time eq ""} continue
  dict set domain_of $inst $clock_name
  dict set latency_of $inst $time
  dict lappend pins_of $clock_name $pin
}

puts ""
puts "Clock report at $corner_name"
puts ""
puts "Insertion delay at register clock pins (ns)"
puts [format "%-10s %8s %8s %8s %8s" clock registers min mean max]
set insertion {}
foreach clock_name $measured_clocks {
  set values {}
  foreach pin [dict get $pins_of $clock_name] {
    lappend values [dict get $latency_of [get_name [$pin instance]]]
  }
  set figures [summary $values]
  dict set insertion $clock_name $figures
  if {[llength $figures]} {
    lassign $figures low mean high count
    puts [format "%-10s %8d %8.3f %8.3f %8.3f" $clock_name $count $low $mean $high]
  } else {
    puts [format "%-10s %8d %8s %8s %8s" $clock_name 0 - - -]
  }
}
if {$shared} {
  puts "$shared registers are timed by more than one clock and left out"
}

# Measure the SRAM clock pins
puts ""
puts "SRAM clock pins (ns)"
set sram_values {}
set sram_pins {}
foreach inst [lsort [dict keys $macros]] {
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set clock [lindex $clocks 0]
    set time [latency $pin $clock]
    if {$time eq ""} continue
    lappend sram_values $time
    lappend sram_pins $pin
    puts [format "  %-48s %-9s %8.3f" [get_full_name $pin] [get_name $clock] $time]
  }
}
set sram_figures [summary $sram_values]
if {[llength $sram_figures]} {
  lassign $sram_figures low mean high count
  puts [format "  %d pins, min %.3f mean %.3f max %.3f" $count $low $mean $high]
}

# Find the registers that exchange data with the lane registers
# Each lane register's outputs are traced forward to the registers they
# reach, and its inputs back to the registers that feed them, so that both
# directions of every crossing are found.
set pairs {}
foreach pin [dict get $pins_of $lane_clock] {
  set inst [$pin instance]
  set lane_name [get_name $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set inputs {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_full_name $input] ne [get_full_name $pin]} {
      lappend inputs $input
    }
  }
  set partners {}
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      lappend partners [get_name [$end instance]]
    }
  }
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set start_inst [$start instance]
      if {$start_inst ne "NULL"} {
        lappend partners [get_name $start_inst]
      }
    }
  }
  foreach partner [lsort -unique $partners] {
    if {![dict exists $domain_of $partner]} continue
    set partner_clock [dict get $domain_of $partner]
    if {$partner_clock in $divided_clocks && [dict exists $latency_of $partner]} {
      dict lappend pairs $partner_clock [list $lane_name $partner]
    }
  }
}

# Compare the clocks at the exchanging registers
puts ""
puts "Skew between $lane_clock and the divided clocks at exchanging registers (ns)"
set crossing {}
foreach clock_name $divided_clocks {
  if {![dict exists $pairs $clock_name]} {
    puts [format "%-10s no exchanging registers found" $clock_name]
    continue
  }
  set differences {}
  set lane_side {}
  set divided_side {}
  foreach pair [dict get $pairs $clock_name] {
    lassign $pair lane_name partner
    lappend differences [expr {[dict get $latency_of $partner] - [dict get $latency_of $lane_name]}]
    dict set lane_side $lane_name 1
    dict set divided_side $partner 1
  }
  lassign [summary $differences] low mean high count
  set worst [expr {max(abs($low), abs($high))}]
  dict set crossing $clock_name $worst
  puts [format "%-10s %5d pairs, %4d lane and %4d %s registers, %s minus %s: min %.3f mean %.3f max %.3f" \
    $clock_name $count [dict size $lane_side] [dict size $divided_side] $clock_name $clock_name $lane_clock \
    $low $mean $high]
}

# Measure the hold buffers against the cell area
# Physical cells (taps, fill) and macros are left out of the cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  foreach pattern $hold_patterns {
    if {[string match $pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      break
    }
  }
}
puts ""
puts [format "Hold buffers: %d cells, %.0f um2 of %.0f um2 cell area" $hold_count $hold_area $cell_area]

# Measure the port registers against their clock's mean
# These must sit near the mean arrival, from which the port budgets count.
set port_registers {}
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set excluded 0
  foreach pattern $port_exclusions {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    lappend ports $port
  }
}
foreach port $ports {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    set inst [$end instance]
    if {$inst eq "NULL"} continue
    set name [get_name $inst]
    if {[dict exists $latency_of $name]} {
      dict set port_registers $name 1
    }
  }
}
puts ""
puts "Port registers against their clock's mean arrival (ns)"
set port_offsets {}
foreach clock_name $measured_clocks {
  set figures [dict get $insertion $clock_name]
  if {![llength $figures]} continue
  set mean [lindex $figures 1]
  set offsets {}
  foreach name [dict keys $port_registers] {
    if {[dict get $domain_of $name] eq $clock_name} {
      lappend offsets [expr {[dict get $latency_of $name] - $mean}]
    }
  }
  if {![llength $offsets]} continue
  set period [get_property [get_clocks $clock_name] period]
  set window [expr {max($port_window_share / 100.0 * $period, $port_window_floor)}]
  set worst [expr {max(abs([tcl::mathfunc::min {*}$offsets]), abs([tcl::mathfunc::max {*}$offsets]))}]
  dict set port_offsets $clock_name [list $worst $window]
  puts [format "%-10s %5d registers, offset from mean %.3f to %.3f, window %.3f" $clock_name [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $window]
}

# Expand the clock paths of the earliest and latest register
# The path is traced back from the clock pin through each driver to the port,
# following the edge through inverters, and every cell output is printed with
# its late and early arrival.
proc pin_arrival {pin edge bound} {
  set value [get_property $pin arrival_${bound}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.3f $value]
}

proc clock_path {pin clock} {
  set offset [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set edge rise
  set steps {}
  set current $pin
  while 1 {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} break
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $ports]} {
        lappend steps [list [get_full_name [lindex $ports 0]] port $edge - -]
      }
      break
    }
    set driver [lindex $drivers 0]
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    lappend steps [list [get_full_name $driver] $master $edge [pin_arrival $driver $edge max] [pin_arrival $driver $edge min]]
    if {[regexp {inv} $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set next ""
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $input clocks]] && [get_property [lindex [get_property $input clocks] 0] name] ne ""} {
        set name [get_property $input lib_pin_name]
        if {$name in {A A0 CLK}} {
          set next $input
          break
        }
      }
    }
    if {$next eq ""} break
    set current $next
  }
  foreach step [lreverse $steps] {
    lassign $step name master edge late early
    puts [format "  %8s %8s  %-4s %-28s %s" $late $early $edge $master $name]
  }
  puts [format "  %8s %8s  %-4s %-28s %s" [pin_arrival $pin rise max] [pin_arrival $pin rise min] rise \
    [get_property [$pin instance] ref_name] [get_full_name $pin]]
  puts [format "  clock edge at %.3f ns" $offset]
}

puts ""
puts "Clock paths of the earliest and latest registers (late and early arrival, ns)"
foreach clock_name [concat $lane_clock $divided_clocks] {
  set pins [dict get $pins_of $clock_name]
  if {![llength $pins]} continue
  set first [lindex $pins 0]
  set last [lindex $pins 0]
  foreach pin $pins {
    set time [dict get $latency_of [get_name [$pin instance]]]
    if {$time < [dict get $latency_of [get_name [$first instance]]]} {
      set first $pin
    }
    if {$time > [dict get $latency_of [get_name [$last instance]]]} {
      set last $pin
    }
  }
  foreach {label pin} [list latest $last earliest $first] {
    puts [format "%s %s register, latency %.3f ns" $clock_name $label [dict get $latency_of [get_name [$pin instance]]]]
    clock_path $pin [get_clocks $clock_name]
  }
}

# Measure the slew at register clock pins
set worst_slew 0.0
set worst_slew_pin ""
foreach clock_name $measured_clocks {
  foreach pin [dict get $pins_of $clock_name] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
puts ""
puts [format "Worst clock pin slew: %.3f ns at %s" $worst_slew $worst_slew_pin]

# Measure the slew on every clock net
# The nets inside the tree (gate outputs, trunk and buffer inputs) are held
# to the slew limit of the slow corner. They are found by walking back from
# the register and SRAM clock pins through each driver's clock inputs.
set worst_net_slew 0.0
set worst_net_slew_pin ""
set clock_nets {}
set pending {}
foreach clock_name $measured_clocks {
  lappend pending {*}[dict get $pins_of $clock_name]
}
lappend pending {*}$sram_pins
while {[llength $pending]} {
  set net [get_nets -quiet -of_objects [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} continue
  dict set clock_nets [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_net_slew} {
      set worst_net_slew $slew
      set worst_net_slew_pin [get_full_name $pin]
    }
    if {[get_property $pin direction] eq "output"} {
      foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
        if {[get_property $input lib_pin_name] in {A A0 A1 CLK}} {
          lappend pending $input
        }
      }
    }
  }
}
puts [format "Worst clock net slew: %.3f ns at %s, %d nets" $worst_net_slew $worst_net_slew_pin [dict size $clock_nets]]

# Judge each figure
puts ""
puts "Targets at $corner_name"
foreach clock_name [concat $lane_clock $divided_clocks] {
  set limit [expr {$clock_name eq $lane_clock ? $lane_insertion_target : $divided_insertion_target}]
  set figures [dict get $insertion $clock_name]
  if {[llength $figures]} {
    judge "$clock_name insertion delay, max" [lindex $figures 2] $limit
  } else {
    unmeasured "$clock_name insertion delay, max" "no registers measured"
  }
}
if {[llength $sram_figures]} {
  judge "SRAM clock pin insertion delay, max" [lindex $sram_figures 2] $divided_insertion_target
} else {
  unmeasured "SRAM clock pin insertion delay, max" "no SRAM clock pins measured"
}

# Hold the SRAM clock pins to the half registers
# A tree that gives the macros a branch of their own clocks them early.
set half_figures [dict get $insertion [lindex $divided_clocks 0]]
if {[llength $sram_figures] && [llength $half_figures]} {
  set spread [expr {max([lindex $sram_figures 2] - [lindex $half_figures 0], \
    [lindex $half_figures 2] - [lindex $sram_figures 0])}]
  judge "SRAM clock pins to [lindex $divided_clocks 0] registers skew" $spread $skew_target
} else {
  unmeasured "SRAM clock pins to [lindex $divided_clocks 0] registers skew" "no SRAM or half registers measured"
}
foreach clock_name [concat $lane_clock $divided_clocks] {
  set figures [dict get $insertion $clock_name]
  if {[llength $figures]} {
    judge "$clock_name skew within the domain" [expr {[lindex $figures 2] - [lindex $figures 0]}] $skew_target
  } else {
    unmeasured "$clock_name skew within the domain" "no registers measured"
  }
}
foreach clock_name $divided_clocks {
  if {[dict exists $crossing $clock_name]} {
    judge "$lane_clock to $clock_name skew at exchanging registers" [dict get $crossing $clock_name] \
      $crossing_skew_target
  } else {
    unmeasured "$lane_clock to $clock_name skew at exchanging registers" "no exchanging registers found"
  }
}
if {$cell_area > 0} {
  judge "Hold buffer area" [expr {100.0 * $hold_area / $cell_area}] $hold_area_target %
} else {
  unmeasured "Hold buffer area" "no cell area"
}
foreach clock_name $measured_clocks {
  if {[dict exists $port_offsets $clock_name]} {
    lassign [dict get $port_offsets $clock_name] worst window
    judge "$clock_name port registers from the mean" $worst $window
  }
}
if {$corner eq "slow"} {
  if {$worst_net_slew_pin ne ""} {
    judge "Clock net slew" $worst_net_slew $net_slew_target
  } else {
    unmeasured "Clock net slew" "no clock net pins measured"
  }
}
if {$corner eq "typical"} {
  if {$worst_slew_pin ne ""} {
    judge "Clock pin slew" $worst_slew $slew_target
  } else {
    unmeasured "Clock pin slew" "no clock pins measured"
  }
}

# Give the verdict
# Every insertion, skew and hold figure must have been judged, so that a
# section that went missing fails the report.
set expected [expr {3 * [llength $divided_clocks] + 5}]
set judged [llength $results]
puts ""
if {$judged < $expected} {
  puts "Clock report at $corner_name: only $judged of $expected figures were judged"
  incr failures
}
if {$failures} {
  puts "Clock report at $corner_name: FAIL, $failures of $judged figures miss their targets or are missing"
  exit 1
}
puts "Clock report at $corner_name: PASS, $judged figures meet their targets"
