# Scan flop swap

# Find the scan enable net
set block [ord::get_db_block]
set db [ord::get_db]
set twins [dict create {*}$::env(SCAN_TWINS)]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each flop by its scan twin under the same name
# The twin's data input stays on the flop's own output until the chains are
# stitched after the first global placement, so the flop holds in shift.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master_name -> base size] || ![dict exists $twins $base]} continue
  set twin [$db findMaster [dict get $twins $base]_$size]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}
puts "Scan swap: $swapped flops replaced by their scan twins"
