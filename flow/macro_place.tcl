# SRAM rows

# Find the receive and transmit SRAMs
# The receive buffer takes the north row and the transmit buffer the south
# row, each from west to east in bank order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach buffer {u_rx_buffer u_tx_buffer} {
  set row {}
  foreach bank {u_bank0_lo u_bank0_hi u_bank1_lo u_bank1_hi} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [string match "*$buffer*$bank*" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "expected one $::env(SRAM_MASTER) in $buffer $bank, found [llength $found]"
    }
    lappend row [lindex $found 0]
  }
  lappend rows $row
}

# Space the columns evenly
# The gaps between macros equal those at the core's east and west edges.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set master [[lindex $rows 0 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set gap [expr {($core_width - 4 * $macro_width) / 5}]

# Split the height into channels and the middle band
# The channels are sized in the floorplan settings, and the middle band takes
# the rest.
lassign $::env(MACRO_CHANNELS) north_channel south_channel

# Put each top edge 0.8 um above a line of the 6.9 um routing grid
# Other offsets overflow in global routing along the SRAMs' top edges.
proc row_bottom {top height} {
  return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8 - $height}]
}
set north_y [row_bottom [expr {$core_y + $core_height - $north_channel}] $macro_height]
set south_y [row_bottom [expr {$core_y + $south_channel + $macro_height}] $macro_height]
puts [format "Macros: gap %.1f um, north channel %.1f um, middle band %.1f um, south channel %.1f um" $gap \
  [expr {$core_y + $core_height - $north_y - $macro_height}] [expr {$north_y - $south_y - $macro_height}] \
  [expr {$south_y - $core_y}]]

# Place both rows unrotated
# In R0 port 1 (read) faces north and port 0 (write) faces south, which suits
# both rows.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach row $rows y [list $north_y $south_y] {
  set column 0
  foreach inst $row {
    set x [expr {$gap + $column * ($macro_width + $gap)}]
    set x [expr {$core_x + round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "Macros: %s at %.2f %.2f R0" [$inst getName] $x $y]
    incr column
  }
}

# Block the channels between the macros of a row and at its ends
# Logic placed there crowds the mouths of the channels, which carry the
# descriptor and pointer wires between the channels and the middle band. The
# blockages are soft, so repair buffers may still go in. At the west end of
# the south row, 129 transmit calendar cells filled the channel beside the
# SRAM and its vertical edges ran 2 tracks over (run 46).
set core [$block getCoreArea]
foreach row $rows {
  set edges [list [$core xMin]]
  foreach inst $row {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  lappend edges [$core xMax]
  set row_box [[lindex $row 0] getBBox]
  foreach {x0 x1} $edges {
    if {$x1 > $x0} {
      set blockage [odb::dbBlockage_create $block $x0 [$row_box yMin] $x1 [$row_box yMax]]
      $blockage setSoft
    }
  }
}
puts "Macros: soft blockages between the macros of each row and at its ends"
