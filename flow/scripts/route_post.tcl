# Antenna repair after detailed routing

# The flow sources hook scripts inside a proc, so the procs below live in a namespace.
namespace eval ::antenna {}

# Read the gate pins over their ratio from a check_antennas report. A pin counts as over when its ratio
# exceeds the required one less the margin, as repair_antennas sees it. A line of another form stops the
# script, since a skipped line could hide a violation.
proc ::antenna::read_report {file margin} {
  set stream [open $file]
  set pins [dict create]
  set net ""
  set pin ""
  set ratio 0.0
  set number 0
  set worst 0.0
  set worst_pin ""
  set number_re {[0-9]+(?:\.[0-9]+)?}
  while {[gets $stream line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^  Pin: +(\S+) \((\S+)\)$} $line -> pin master]} {
    } elseif {[regexp {^    Layer: \S+$} $line]} {
    } elseif {[regexp "^      (?:Partial|Cumulative) area ratio: +($number_re)$" $line -> ratio]} {
    } elseif {[regexp "^      Required ratio: +($number_re) \\((?:Gate area|Side area|Cumulative area|Cumulative side area)\\)( \\(VIOLATED\\))? *$" \
                 $line -> required violated]} {
      if {$pin eq "" || $net eq ""} {
        close $stream
        utl::error FLW 960 "antenna: $file line $number has a ratio outside a net and pin"
      }
      if {$violated ne "" && $ratio / $required > $worst} {
        set worst [expr {$ratio / $required}]
        set worst_pin [format "%s (%.2f against %.2f)" $pin $ratio $required]
      }
      if {$required > 0 && $ratio > $required * (1.0 - $margin / 100.0)} {
        dict set pins $pin $net
      }
    } else {
      close $stream
      utl::error FLW 961 "antenna: cannot read $file line $number: $line"
    }
  }
  close $stream
  return [list $pins $worst_pin]
}

# Collect the placed cells of the given rows as sorted lists of {xmin xmax kind inst}, with the empty
# sites between them as kind free, or as cell where they leave the row segments (at a macro's halo).
# Kind decap is a cell of the decap step (decap_clock_*, decap_arithmetic_*), and the decap cells that
# filled the remaining gaps count as fillers.
proc ::antenna::row_contents {block rows row_height} {
  set contents [dict create]
  set segments [dict create]
  foreach y $rows {
    dict set contents $y {}
    dict set segments $y {}
  }
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {[dict exists $segments $y]} {
      dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} {
      set kind [expr {[string match decap_* [$inst getName]] ? "decap" : "filler"}]
    } elseif {[string match sg13g2_fill_* $master]} {
      set kind filler
    } else {
      set kind cell
    }
    set item [list [$box xMin] [$box xMax] $kind $inst]
    if {[$box yMax] - [$box yMin] == $row_height} {
      if {[dict exists $contents [$box yMin]]} {
        dict lappend contents [$box yMin] $item
      }
      continue
    }
    foreach y $rows {
      if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
        dict lappend contents $y $item
      }
    }
  }
  dict for {y list} $contents {
    set list [lsort -integer -index 0 $list]
    set filled {}
    set end ""
    foreach item $list {
      if {$end ne "" && [lindex $item 0] > $end} {
        set kind cell
        foreach segment [dict get $segments $y] {
          if {[lindex $segment 0] <= $end && [lindex $item 0] <= [lindex $segment 1]} {
            set kind free
          }
        }
        lappend filled [list $end [lindex $item 0] $kind ""]
      }
      lappend filled $item
      set end [expr {$end eq "" ? [lindex $item 1] : max($end, [lindex $item 1])}]
    }
    dict set contents $y $filled
  }
  return $contents
}

# Find the run of free sites, fillers and decaps in a row that is at least the width wide and lies
# nearest a point. Within the reach the run with the least decap wins, beyond it the nearest one.
proc ::antenna::best_window {list x width reach} {
  set best {}
  set best_cost {}
  set count [llength $list]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $list $first] left
    if {[lindex $list $first 2] in {cell taken}} continue
    set decap 0
    for {set last $first} {$last < $count} {incr last} {
      lassign [lindex $list $last] start end kind
      if {$kind in {cell taken}} break
      if {$kind eq "decap"} {
        incr decap [expr {$end - $start}]
      }
      if {$end - $left >= $width} break
    }
    if {$last >= $count || [lindex $list $last 2] in {cell taken}} continue
    set right [lindex $list $last 1]
    set distance [expr {max(0, max($left - $x, $x - $right))}]
    set cost [expr {$distance <= $reach ? [list 0 $decap $distance] : [list 1 $distance $decap]}]
    if {![llength $best] || [lindex $cost 0] < [lindex $best_cost 0] ||
        ([lindex $cost 0] == [lindex $best_cost 0] && ([lindex $cost 1] < [lindex $best_cost 1] ||
         ([lindex $cost 1] == [lindex $best_cost 1] && [lindex $cost 2] < [lindex $best_cost 2])))} {
      set best [list $first $last]
      set best_cost $cost
    }
  }
  return $best
}

# Find the row nearest a box and the box's centre as {name x row_y orient}. For a macro pin the row lies
# beyond the macro's halo.
proc ::antenna::place_of {block name box} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_y ""
  set orient ""
  set best ""
  foreach row [$block getRows] {
    set height [lindex [$row getOrigin] 1]
    set distance [expr {max(0, max($height - $y, $y - $height - $row_height))}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set row_y $height
      set orient [$row getOrient]
    }
  }
  return [list $name $x $row_y $orient]
}

# Remove the decap and filler cells of the chosen run beside every place, and mark the run taken so that
# the next place in the row gets room of its own. Return the number of cells and the decap area removed,
# and the runs as {name x row_y orient}.
proc ::antenna::free_room {block places width reach} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set contents [::antenna::row_contents $block [lsort -unique -integer [lmap place $places {lindex $place 2}]] \
    $row_height]
  set removed 0
  set decap_area 0
  set missed 0
  set runs {}
  foreach place $places {
    lassign $place name x y orient
    set list [dict get $contents $y]
    set window [::antenna::best_window $list $x $width $reach]
    if {![llength $window]} {
      puts "antenna: no room in the row of $name"
      incr missed
      continue
    }
    lassign $window first last
    set start [lindex $list $first 0]
    set end [lindex $list $last 1]
    for {set n $first} {$n <= $last} {incr n} {
      lassign [lindex $list $n] left right kind inst
      if {$kind eq "decap"} {
        incr decap_area [expr {($right - $left) * $row_height}]
      }
      if {$kind ne "free"} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    dict set contents $y [lreplace $list $first $last [list $start $end taken ""]]
    lappend runs [list $name $start $y $orient]
  }
  return [list $removed $decap_area $missed $runs]
}

# Count the router's markers in its report.
proc ::antenna::count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set margin $::env(DCF_ANTENNA_MARGIN_PCT)
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Measure the standard-cell area and the decap step's share of it
set cell_area 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[string match sg13g2_decap_* [$master getName]] && [string match decap_* [$inst getName]]} {
    set decap_area [expr {$decap_area + $area}]
  }
}
set decap_start $decap_area
puts [format "antenna: %.0f um2 of standard cells, %.0f um2 of decap from the decap step (%.3f%%)" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$decap_area / $dbu / $dbu}] [expr {100.0 * $decap_area / $cell_area}]]

# Build the router's arguments as the flow does
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# Each violating gate gets room for this many diodes, taken first from fillers within the reach.
set diodes_per_pin 3
set reach [expr {10 * $dbu}]

source $::env(DCF_FLOW_DIR)/scripts/guides.tcl
source $::env(DCF_FLOW_DIR)/scripts/reroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set violations [check_antennas -report_file $reports/drt_antennas_0.log]
puts "antenna: $violations nets over the ratio after detailed routing"
set diodes_total 0
set markers ""
for {set round 1} {$violations > 0 && $round <= $::env(DCF_ANTENNA_ROUNDS)} {incr round} {
  # Read the violating gates
  lassign [::antenna::read_report $reports/drt_antennas_[expr {$round - 1}].log $margin] pins worst
  puts "antenna: round $round, $violations nets, [dict size $pins] gate pins within the $margin% margin, worst $worst"

  # Free room beside them
  set places {}
  dict for {pin net} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 962 "antenna: pin $pin not found"
    }
    lappend places [::antenna::place_of $block $pin [$iterm getBBox]]
  }
  lassign [::antenna::free_room $block $places [expr {$diodes_per_pin * [$diode getWidth]}] $reach] \
    removed removed_decap missed
  set decap_area [expr {$decap_area - $removed_decap}]
  puts [format "antenna: %d decap and filler cells removed, %.1f um2 of decap, %d pins without room; decap now %.3f%%" \
    $removed [expr {$removed_decap / double($dbu) / $dbu}] $missed [expr {100.0 * $decap_area / $cell_area}]]

  # Open an incremental global route
  # The detailed router leaves a net that has wires as it is, new diode or not, so the diodes' nets get new
  # global routes and lose their wires. The global router counts the other nets' wires as used.
  global_route -start_incremental -allow_congestion

  # Insert the diodes
  # When the repair's own legalizer finds no site for a diode (DPL-0036), the diode stays where the repair
  # put it, which for a macro pin lies in the macro's halo. Free room in the nearest row for each diode it
  # names and place the diode there, since the legalizer did not find that room either.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set repair_log $reports/drt_antenna_repair_$round.log
  if {[catch {tee -file $repair_log [list repair_antennas [$diode getName] -iterations 1 -ratio_margin $margin \
                                         -diode_only]} message]} {
    set stream [open $repair_log]
    set failed [regexp -all -inline {DPL-0035\]\s+(\S+)} [read $stream]]
    close $stream
    set places {}
    foreach {match name} $failed {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst getMaster] ne $diode} {
        utl::error FLW 964 "antenna: diode repair stopped: $message"
      }
      lappend places [::antenna::place_of $block $name [$inst getBBox]]
    }
    if {![llength $places]} {
      utl::error FLW 964 "antenna: diode repair stopped: $message"
    }
    lassign [::antenna::free_room $block $places [$diode getWidth] $reach] removed removed_decap missed runs
    set decap_area [expr {$decap_area - $removed_decap}]
    foreach run $runs {
      lassign $run name x y orient
      set inst [$block findInst $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts [format "antenna: %d diodes without a site, %d more cells removed, %.1f um2 of decap" \
      [llength $places] $removed [expr {$removed_decap / double($dbu) / $dbu}]]
  }
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  incr diodes_total [llength $added]
  puts "antenna: round $round inserted [llength $added] diodes"

  # Legalize the diodes only
  detailed_placement
  foreach item $locked {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # Route again the nets on pins within 2 um of a diode
  set boxes {}
  foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "antenna: [::reroute_beside $block $boxes [expr {2 * $dbu}]] nets on pins beside the diodes to route again"
  global_connect

  # Route the diodes' nets globally
  # The incremental route may leave a few gcells over capacity, and the router clears them.
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "antenna: wires of [dict size $nets] nets destroyed"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_antenna_$round.rpt
  ::accept_congested_guides

  # Route again
  set drc_report $reports/drt_antenna_route_$round.rpt
  set start [clock seconds]
  if {[catch {detailed_route -output_drc $drc_report {*}$route_args} message]} {
    utl::error FLW 963 "antenna: detailed routing stopped: $message"
  }
  puts "antenna: round $round route took [expr {[clock seconds] - $start}] s"
  set markers [::antenna::count_markers $drc_report]

  set violations [check_antennas -report_file $reports/drt_antennas_$round.log]
  puts "antenna: round $round done, $violations nets over the ratio, $markers router markers"
}

# Fill the sites left empty
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set diode_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $diode} {
    incr diode_count
  }
}
puts [format "antenna: %d nets over the ratio, %s router markers, %d diodes added (%d in all), decap %.0f of %.0f um2 (%.3f%%)" \
  $violations [expr {$markers eq "" ? "no route," : $markers}] $diodes_total $diode_count \
  [expr {$decap_area / $dbu / $dbu}] [expr {$decap_start / $dbu / $dbu}] [expr {100.0 * $decap_area / $cell_area}]]
