# Core outline from the netlist

# Measure cell and macro area
# Flops are counted as the scan twins they become after the floorplan, so the
# utilization holds for the scan netlist.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set twins [dict create {*}$::env(SCAN_TWINS)]
set macro_area 0.0
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(.*)_(\d+)$} $name -> base size] && [dict exists $twins $base]} {
    set master [$db findMaster [dict get $twins $base]_$size]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: %d flops as scan twins, cells %.0f um2, macros %.0f um2" $flop_count $cell_area $macro_area]

# Take the frozen outline, or size the core for the utilization and aspect
# Once the outline is frozen, the utilization that the netlist gives in it is
# only reported.
if {[info exists ::env(FROZEN_CORE_AREA)] && $::env(FROZEN_CORE_AREA) ne ""} {
  set ::env(CORE_AREA) $::env(FROZEN_CORE_AREA)
  set ::env(DIE_AREA) $::env(FROZEN_DIE_AREA)
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  puts "Floorplan: outline frozen"
} else {
  set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set aspect $::env(CORE_ASPECT_RATIO)
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  set core_width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_width * $aspect / $row_height) * $row_height}]

  # Keep the margin on the site and row grid
  set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
  set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
    [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
}
puts [format "Floorplan: core %.2f x %.2f um, %.1f%% used, aspect %.3f" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
puts "Floorplan: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"

# Hand the outline to the floorplan step
# The step takes exactly one way of sizing the core.
unset ::env(CORE_UTILIZATION)
