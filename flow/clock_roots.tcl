# Clock roots

# Keep the clock muxes and the lane, half and qtr gates as synthesized
# The three gates are the same cell so that the three trees start from the
# same delay, and the divided clocks are declared on two of them. Repair and
# the tree builder would otherwise resize or copy them.
set roots {}
foreach pattern $::env(CLOCK_ROOT_CELLS) {
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    error "expected one clock root at $pattern, found [llength $found]"
  }
  lappend roots {*}$found
}
set_dont_touch $roots
puts "Clock roots: [llength $roots] cells kept as they are"
