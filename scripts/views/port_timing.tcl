# Timing of chosen ports, flat or through the model

# Load the routed design at one corner, or its model in a wrapper
set_thread_count $::env(VIEWS_THREADS)
set source [open $::env(MODEL_SDC)]
set constraints {}
set command ""
foreach line [split [read $source] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    lappend constraints [string trimright $command "\n"]
    set command ""
  }
}
close $source
set sdc_file $::env(TIMING_TABLE).sdc
set target [open $sdc_file w]
if {$::env(TIMING_SOURCE) eq "flat"} {
  foreach lib $::env(MODEL_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(ODB_FILE)
  read_spef $::env(MODEL_SPEF)

  # Drop the port budgets
  # Each compared port is timed from or to its clock pin at time 0 instead,
  # as the model's arcs count.
  foreach line $constraints {
    if {![regexp {^set_(input|output)_delay } $line]} {
      puts $target $line
    }
  }
} else {
  read_liberty $::env(MODEL_FILE)
  read_verilog $::env(WRAPPER_FILE)
  link_design $::env(WRAPPER_TOP)

  # Keep the port clocks and loads
  # The clocks are propagated, so that the model's clock tree arcs count.
  foreach line $constraints {
    if {[regexp {^(create_clock|set_load) } $line]} {
      puts $target $line
    }
  }
  puts $target "set_propagated_clock \[all_clocks\]"
}
close $target
read_sdc $sdc_file

# Leave out the clock uncertainty, which the model does not carry
set_clock_uncertainty 0 [all_clocks]

# Ring ports count from clk_ring and every other port from the lane clock
# Inside the block the client outputs launch on clk_half, whose first edge is
# the lane clock's.
proc port_clock {port} {
  if {[string match ring_* $port]} {
    return clk_ring
  }
  if {$::env(TIMING_SOURCE) eq "flat" && ([string match client_rx_* $port] || [string match client_tx_ready $port])} {
    return clk_half
  }
  return clk_lane
}

proc ns {value} {
  return [format %.4f $value]
}

set table [open $::env(TIMING_TABLE) w]
puts $table "corner\tport\tcheck\tderate\tvalue_ns\tpin"
set corner $::env(MODEL_CORNER)

# Time each port, with the constraints' derates and without them
foreach derate {derated none} {
  if {$derate eq "none"} {
    unset_timing_derate
  } elseif {$::env(TIMING_SOURCE) ne "flat"} {
    # Derate the model's arcs as the constraints derate the block's cells
    foreach line $constraints {
      if {[regexp {^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$} $line]} {
        eval $line
      }
    }
  }
  foreach port $::env(TIMING_PORTS) {
    set direction [get_property [get_ports $port] direction]
    set clock [port_clock $port]
    puts "Port timing: $corner $port ($direction, $clock, $derate)"
    foreach side {max min} {
      set worst ""
      if {$direction eq "input"} {
        set input_clock [expr {$clock eq "clk_half" ? "clk_lane" : $clock}]
        set_input_delay 0 -clock [get_clocks $input_clock] [get_ports $port]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        # Count setup from the clock pin's next edge, as the model does also
        # where clk_half captures a lane cycle later, and hold from the edge
        # itself.
        set period [get_property [get_clocks $input_clock] period]
        foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100000 \
                       -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          set value [expr {$side eq "max" ? $period - $slack : -$slack}]
          if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name [$end pin]]]
          }
        }
        unset_input_delay -clock [get_clocks $input_clock] [get_ports $port]
      } else {
        set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
        set check [expr {$side eq "max" ? "delay_max" : "delay_min"}]
        foreach end [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 100000 \
                       -endpoint_path_count 1] {
          set value [sta::time_sta_ui [$end data_arrival_time]]
          set start [get_full_name [[[$end path] start_path] pin]]
          if {$worst eq "" || ($side eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
            set worst [list $value $start]
          }
        }
        unset_output_delay -clock [get_clocks $clock] [get_ports $port]
      }
      if {$worst eq ""} {
        error "port_timing: no $side path for $port"
      }
      puts $table [join [list $corner $port $check $derate [ns [lindex $worst 0]] [lindex $worst 1]] "\t"]
    }
  }
}
close $table
puts "Port timing: wrote $::env(TIMING_TABLE)"
