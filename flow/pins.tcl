# Pin placement

# Find the die and the macro rows
# The SERDES pins face the middle band, between the top of the south row and
# the bottom of the north row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set macro_bottoms {}
set macro_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  lappend macro_bottoms [expr {[[$inst getBBox] yMin] / double($dbu)}]
  lappend macro_tops [expr {[[$inst getBBox] yMax] / double($dbu)}]
}
set band_bottom [tcl::mathfunc::min {*}$macro_tops]
set band_top [tcl::mathfunc::max {*}$macro_bottoms]
set middle [expr {$die_width / 2}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Hold the frozen pin positions
# The pin table of the released layout gives each signal pin's edge, layer and
# origin, and each layer's pins have one shape, from the origin in database
# units, that ends on the die's edge. The shapes are drawn as they were and
# fixed, so the pin placer keeps them, and the regions below place only pins
# that the table does not name.
set pin_shapes [dict create met2 {-70 -242 70 243} met3 {-400 -150 400 150}]
set held 0
if {[info exists ::env(PIN_POSITIONS)] && $::env(PIN_POSITIONS) ne ""} {
  set tech [ord::get_db_tech]
  set table [open $::env(PIN_POSITIONS)]
  while {[gets $table line] >= 0} {
    if {![regexp {^\s+"(west|east|north|south)", \d+, "([^"]+)", "\w+", "(met\d)", ([0-9.]+), ([0-9.]+)$} \
            $line -> edge name layer x y]} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "Pins: $name of $::env(PIN_POSITIONS) is no port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    lassign [dict get $pin_shapes $layer] x0 y0 x1 y1
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus FIRM
    incr held
  }
  close $table
  if {$held == 0} {
    error "Pins: no pin position read from $::env(PIN_POSITIONS)"
  }
  puts "Pins: $held pins held at the positions of $::env(PIN_POSITIONS)"
}

# SERDES on the west edge, facing the middle band
set_io_pin_constraint -pin_names [ports serdes_rx_symbols*] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [ports serdes_tx_symbols*] -region left:$band_bottom-$band_top

# Client RX on the east edge, north half
set half_height [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [ports {client_rx_data* client_rx_header* client_rx_valid client_rx_ready}] \
  -region right:$half_height-$die_height

# Client TX on the east edge, south half
set_io_pin_constraint -pin_names [ports {client_tx_data* client_tx_header* client_tx_valid client_tx_ready
                                          client_tx_space_channel* client_tx_space_blocks*}] \
  -region right:0-$half_height

# Half phase on the east edge, beside the middle band
set_io_pin_constraint -pin_names [ports client_half_phase] -region right:$band_bottom-$band_top

# Register ring on the north edge, over the middle third
set third [expr {$die_width / 3}]
set_io_pin_constraint -pin_names [ports {clk_ring ring_*}] -region top:$third-[expr {2 * $third}]

# Clock, reset and test within 100 um of the south edge's centre
set_io_pin_constraint -pin_names [ports {clk_lane rst_n scan_clk test_mode scan_en scan_in* scan_out*}] \
  -region bottom:[expr {$middle - 100}]-[expr {$middle + 100}]

# Keep each bus in bit order
foreach bus {serdes_rx_symbols serdes_tx_symbols client_rx_data client_rx_header client_tx_data
             client_tx_header client_tx_space_channel client_tx_space_blocks ring_in_data ring_out_data
             scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [ports "$bus\[*\]"]
}
