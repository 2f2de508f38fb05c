# Constraint check of one mode on the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DCF_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set sdc_file $::env(DCF_CHECK_SDC)
set failures 0

# Record every object pattern of the SDC that matches nothing. Each pattern is tried alone,
# since a list of patterns comes back non-empty when only one of them matches.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [::checked_COMMAND -quiet {*}$options $pattern]]} {
          lappend ::unmatched "COMMAND $options $pattern"
        }
      }
    }
    return [::checked_COMMAND {*}$args]
  }]
}

# Read the constraints as sign-off does, with the tree taken as built.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $::unmatched {
  puts "FAIL [file tail $sdc_file]: $query matches nothing"
  incr failures
}

# List the endpoints that no constraint reaches. Sign-off counts one only when no mode times it,
# so the caller compares the lists of all modes.
set mode [file rootname [file tail $sdc_file]]
set report [file join $::env(OBJECTS_DIR) "check_setup_$mode.txt"]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set endpoints [lmap line [split [read $stream] "\n"] {
  if {![string match "  *" $line]} continue
  string trim $line
}]
close $stream
set stream [open $::env(DCF_CHECK_UNCONSTRAINED) w]
puts -nonewline $stream [join [lsort $endpoints] "\n"]
close $stream
puts "info [file tail $sdc_file]: [llength $endpoints] endpoints unconstrained in this mode"

# Fail on unclocked registers, clashing clocks, loops and broken generated clocks.
set report [file join $::env(OBJECTS_DIR) "check_clocks_$mode.txt"]
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  puts "FAIL [file tail $sdc_file]: check_setup reports clock or loop faults, listed in $report"
  puts [string range $text 0 2000]
  incr failures
} else {
  puts "ok   [file tail $sdc_file]: every register is clocked once, no loops"
}

if {$failures} {
  puts "check_constraints: $failures failures"
  exit 1
}
puts "check_constraints: pass"
