# Global placement groups and padding

source $::env(FLOW_DIR)/groups.tcl

# Spread the status calendars
# Each calendar is 1,024 flops read through 32-to-1 muxes. Packed at the
# placement density, the receive calendar held most of the gcell edges over
# capacity at global route, and with 6 sites the last ones (runs 27 to 30).
set calendar_cells [get_cells {u_status_engine.u_rx_calendar.* u_status_engine.u_tx_calendar.*}]
set_placement_padding -instances $calendar_cells -left 8 -right 8
puts "Global placement: [llength $calendar_cells] calendar cells padded by 8 sites"
