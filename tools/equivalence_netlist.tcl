# Placed netlist for the equivalence check

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set left_out $::env(EQUIVALENCE_LEFT_OUT_CELLS)

# Write the placed netlist whole
# Taps and fill have no function, and the check has no power pins to tie.
write_verilog -remove_cells $left_out $::env(NETLIST_FILE)
puts "Equivalence: wrote the placed netlist to $::env(NETLIST_FILE)"

# Take the scan outputs off the copy
# The RTL ties them low, and the chains only reach them in shift.
set removed {}
foreach bterm [$block getBTerms] {
  set port [regsub {\[\d+\]$} [$bterm getName] {}]
  if {$port in $::env(EQUIVALENCE_REMOVED_OUTPUTS)} {
    lappend removed $bterm
  }
}
if {[llength $removed] == 0} {
  error "no port matches $::env(EQUIVALENCE_REMOVED_OUTPUTS)"
}
foreach bterm $removed {
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}
puts "Equivalence: took [llength $removed] scan outputs off the copy"

# Turn one AND before a flop into an OR, for the run that must fail
if {$::env(EQUIVALENCE_FAULT)} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__and2_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "D" && [string match *df* [$master getName]]} {
        lappend candidates [list [$inst getName] $inst [[$iterm getInst] getName]]
        break
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "no and2 cell drives a flop's D pin"
  }
  lassign [lindex [lsort -index 0 $candidates] 0] name target flop
  regexp {_(\d+)$} [[$target getMaster] getName] -> size
  set or_master [[ord::get_db] findMaster sky130_fd_sc_hd__or2_$size]
  $target swapMaster $or_master
  puts "Equivalence: $name is now sky130_fd_sc_hd__or2_$size, before $flop"
}

# Write the copy that is compared
write_verilog -remove_cells $left_out $::env(COMPARE_FILE)
puts "Equivalence: wrote the compared copy to $::env(COMPARE_FILE)"
