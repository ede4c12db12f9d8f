# Standalone constraints

# Load the routed design at both corners with their extracted parasitics
set_thread_count $::env(VIEWS_THREADS)
source $::env(FLOW_DIR)/load_corners.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}
set ::clock_tree_built 1

set helper_file $::env(SDC_HELPER)
set corner_names $::env(VIEWS_CORNER_NAMES)
set text_of [dict create]
set output {}
set pending {}

# Write a design object as the query that finds it
proc object_query {value} {
  set kinds {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets}
  set words {}
  set query ""
  set names {}
  foreach word $value {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
      if {![dict exists $kinds $kind]} {
        error "standalone_sdc: no query for a $kind object"
      }
      set next_query [dict get $kinds $kind]
      if {$query ne "" && $query ne $next_query} {
        error "standalone_sdc: a list mixes [string range $query 4 end] and $kind objects"
      }
      set query $next_query
      lappend names [get_full_name $word]
    } else {
      if {$query ne ""} {
        lappend words "\[$query {[join $names]}\]"
        set query ""
        set names {}
      }
      lappend words $word
    }
  }
  if {$query ne ""} {
    lappend words "\[$query {[join $names]}\]"
  }
  return [join $words " "]
}

# Replace each variable of a command by its text
proc substitute {command} {
  global text_of
  set result ""
  set start 0
  while {[regexp -indices -start $start {(\{\*\})?\$(?:::)?(\w+)} $command match expand name]} {
    lassign $match first last
    set variable [string range $command {*}$name]
    if {![dict exists $text_of $variable]} {
      error "standalone_sdc: no value recorded for \$$variable in: $command"
    }
    append result [string range $command $start [expr {$first - 1}]] [dict get $text_of $variable]
    set start [expr {$last + 1}]
  }
  append result [string range $command $start end]
  return $result
}

proc emit {line} {
  global output pending
  lappend output {*}$pending $line
  set pending {}
}

proc blank {} {
  global output pending
  if {[llength $pending]} {
    lappend output {*}$pending
    set pending {}
  }
  if {[llength $output] && [lindex $output end] ne ""} {
    lappend output ""
  }
}

# Run and write out one command of a constraint file
proc command {text} {
  global text_of pending helper_file corner_names
  set text [string trim $text]
  set verb [lindex [split $text] 0]
  switch -- $verb {
    source {
      set path [lindex $text 1]
      if {[file normalize $path] eq [file normalize $helper_file]} {
        uplevel #0 [list source $path]
        emit "# The reference pin of each clock is the register nearest its mean clock"
        emit "# arrival at [join $corner_names { and }], resolved on the routed layout."
      } else {
        blank
        constraint_file $path 1
      }
    }
    proc {
      uplevel #0 $text
      set pending {}
    }
    set {
      if {![regexp {^set\s+(?:::)?(\w+)\s+(.*)$} $text -> name value_text]} {
        error "standalone_sdc: cannot read: $text"
      }
      set value [uplevel #0 $text]
      if {[regexp {^\[(get_ports|get_pins|get_clocks|get_cells|get_lib_cells|get_nets|all_inputs|all_outputs|all_clocks)\s[^][$]*\]$} $value_text]} {
        dict set text_of $name $value_text
      } else {
        dict set text_of $name [object_query $value]
      }
    }
    if {
      if {[llength $text] != 3 && !([llength $text] == 5 && [lindex $text 3] eq "else")} {
        error "standalone_sdc: only if and if-else are read: $text"
      }
      if {[uplevel #0 [list expr [lindex $text 1]]]} {
        constraint_text [lindex $text 2]
      } elseif {[llength $text] == 5} {
        constraint_text [lindex $text 4]
      } else {
        set pending {}
      }
    }
    default {
      uplevel #0 $text
      emit [substitute $text]
    }
  }
}

# Walk the lines of a constraint text, comments and blank lines included
proc constraint_text {body {skip_title 0}} {
  global pending
  set lines [split [string trim $body] "\n"]
  if {$skip_title && [string match "#*" [lindex $lines 0]] && [string trim [lindex $lines 1]] eq ""} {
    set lines [lrange $lines 2 end]
  }
  set partial ""
  foreach line $lines {
    if {$partial ne ""} {
      append partial "\n" $line
    } elseif {[string trim $line] eq ""} {
      blank
      continue
    } elseif {[string match "#*" [string trim $line]]} {
      lappend pending [string trim $line]
      continue
    } else {
      set partial $line
    }
    if {[info complete $partial]} {
      command $partial
      set partial ""
    }
  }
  if {$partial ne ""} {
    error "standalone_sdc: incomplete command at the end: $partial"
  }
}

proc constraint_file {path {skip_title 0}} {
  set file [open $path]
  set body [read $file]
  close $file
  constraint_text $body $skip_title
}

# Resolve the mode's constraints
puts "Standalone SDC: resolving $::env(SDC_SOURCE)"
lappend output "# $::env(SDC_TITLE)" ""
lappend output "# Generated from $::env(SDC_SOURCE) on the routed layout by" \
  "# scripts/views/standalone_sdc.tcl. Every helper, variable and condition is" \
  "# resolved, so the file stands alone." ""
constraint_file $::env(SDC_SOURCE) 1
blank
while {[llength $output] && [lindex $output end] eq ""} {
  set output [lrange $output 0 end-1]
}

set file [open $::env(SDC_OUTPUT) w]
puts $file [join $output "\n"]
close $file
puts "Standalone SDC: wrote [llength $output] lines to $::env(SDC_OUTPUT)"

# Write the constraints as the timer holds them, for comparison
write_sdc -digits 6 $::env(EFFECTIVE_SDC)
