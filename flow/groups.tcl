# Placement groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leave the regions of an earlier pass
if {[$block findRegion [lindex $::env(PLACE_REGIONS) 0]] ne "NULL"} {
  puts "Groups: regions already in the design"
  return
}

# Find the macro rows
# The band lies between the rows, and the north and south channels between
# each row and the core's edge.
set core [$block getCoreArea]
set macro_bottoms {}
set macro_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  lappend macro_bottoms [[$inst getBBox] yMin]
  lappend macro_tops [[$inst getBBox] yMax]
}
set bands [dict create \
  south [list [$core yMin] [tcl::mathfunc::min {*}$macro_bottoms]] \
  band [list [tcl::mathfunc::min {*}$macro_tops] [tcl::mathfunc::max {*}$macro_bottoms]] \
  north [list [tcl::mathfunc::max {*}$macro_tops] [$core yMax]]]

# Name each region's box
# A region is a band with a stretch of the core width, given as fractions.
# Groups of the middle band get no region, because the placer keeps every
# other cell out of the regions, and the buffers that placement and repair
# add join no group and need the band.
set region_boxes [dict create]
foreach {name band from to} $::env(PLACE_REGIONS) {
  lassign [dict get $bands $band] y0 y1
  set x0 [expr {[$core xMin] + round($from * [$core dx])}]
  set x1 [expr {[$core xMin] + round($to * [$core dx])}]
  dict set region_boxes $name [list $x0 $y0 $x1 $y1]
}
lassign [dict get $bands band] y0 y1
set band_box [list [$core xMin] $y0 [$core xMax] $y1]

# Group the named cells by module path
# The first pattern that matches wins. Macros, taps and the clock and reset
# cells join no group.
set rules $::env(PLACE_GROUPS)
set group_of [dict create]
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  if {[string match u_clock_reset.* $name]} continue
  set found ""
  foreach {group region pattern} $rules {
    if {[string match $pattern $name]} {
      set found $group
      break
    }
  }
  if {$found ne ""} {
    dict set group_of $inst $found
  } else {
    lappend free $inst
  }
}
puts "Groups: [dict size $group_of] cells named by module path, [llength $free] by connection"

# Give each unnamed cell the group of its nearest named cells
# Synthesis names only registers and instantiated cells, so the logic
# between them takes the most common group one net away, in rounds outward.
# Nets of many pins (clocks, resets, enables) carry no locality and are not
# followed.
set max_pins $::env(PLACE_GROUP_MAX_PINS)
set free_set [dict create]
foreach inst $free {
  dict set free_set $inst 1
}
set frontier [dict keys $group_of]
while {[llength $frontier] > 0 && [dict size $free_set] > 0} {
  set votes [dict create]
  foreach inst $frontier {
    set group [dict get $group_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $max_pins} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $free_set $other]} {
          dict incr votes $other,$group
        }
      }
    }
  }
  set best [dict create]
  dict for {key count} $votes {
    lassign [split $key ,] inst group
    if {![dict exists $best $inst] || $count > [lindex [dict get $best $inst] 1]} {
      dict set best $inst [list $group $count]
    }
  }
  set frontier {}
  dict for {inst choice} $best {
    dict set group_of $inst [lindex $choice 0]
    dict unset free_set $inst
    lappend frontier $inst
  }
}
puts "Groups: [dict size $free_set] cells left with no group"

# Make one region for each place and one group for each unit
set region_of [dict create]
foreach {group region pattern} $rules {
  dict set region_of $group $region
}
set regions [dict create]
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $::env(PLACE_REGION_TYPE)
  odb::dbBox_create $region {*}$box
  dict set regions $name $region
}
set groups [dict create]
dict for {group name} $region_of {
  if {[dict exists $regions $name]} {
    dict set groups $group [odb::dbGroup_create [dict get $regions $name] $group]
  }
}

# Add the cells and sum their area
set area [dict create]
set count [dict create]
dict for {group name} $region_of {
  dict set area $group 0.0
  dict set count $group 0
}
dict for {inst group} $group_of {
  if {[dict exists $groups $group]} {
    [dict get $groups $group] addInst $inst
    [dict get $regions [dict get $region_of $group]] addInst $inst
  }
  set master [$inst getMaster]
  dict incr count $group
  dict set area $group [expr {[dict get $area $group] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Report the area of each group and the density of each region
set region_area [dict create]
dict set region_boxes band $band_box
dict for {name box} $region_boxes {
  dict set region_area $name 0.0
}
dict for {group name} $region_of {
  set cells [dict get $area $group]
  puts [format "Groups: %-10s %-8s %6d cells %9.0f um2" $group $name [dict get $count $group] $cells]
  dict set region_area $name [expr {[dict get $region_area $name] + $cells}]
}
dict for {name box} $region_boxes {
  lassign $box x0 y0 x1 y1
  set size [expr {double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
  puts [format "Regions: %-8s %7.1f x %6.1f um, %9.0f um2 of cells, %4.1f%% full" $name \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [dict get $region_area $name] [expr {100.0 * [dict get $region_area $name] / $size}]]
}
