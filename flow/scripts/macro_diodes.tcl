# Antenna diodes beside the macros' pins
#
# The router's antenna check reads each SRAM's abstract, so it does not count the macro's own wire between
# an input pin and its gates, up to 41% of the limit, and it counts the driver of a macro output from the
# macro's pin, where on the GDS that driver joins the wire only at the layer that reaches the pin. Before
# global routing, a diode is put in the free site nearest to every input pin of every macro, and to every
# gate pin that a macro output drives, so that each such gate has a diffusion on its net within a few
# micrometres of it. Sign-off does not measure this; scripts/check_antenna_gds.py does, on the filled GDS.
#
# This runs after the clock tree, so the diodes on the macros' clock pins go on the nets that the tree
# built, and before the repair on the global routes, so that buffering sees them as loads.

namespace eval ::macro_diode {
  # Row bottom edge -> sorted list of free intervals {left right start site orient}
  variable free
  variable edges
}

# Free intervals of every row: the row segments less the placed cells and blockages.
proc ::macro_diode::free_intervals {block} {
  variable free
  variable edges
  set segments [dict create]
  set row_height 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
                                 [$row getSpacing] [$row getOrient]]
    set row_height [[$row getSite] getHeight]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  # Each box takes its span in every row that it overlaps.
  set row_edges [lsort -integer [dict keys $segments]]
  set taken [dict create]
  foreach box $boxes {
    set first [lsearch -sorted -bisect -integer $row_edges [expr {[$box yMin] - $row_height + 1}]]
    foreach y [lrange $row_edges [expr {max($first, 0)}] end] {
      if {$y >= [$box yMax]} break
      if {$y + $row_height > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set free [dict create]
  dict for {y list} $segments {
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set intervals {}
    foreach segment [lsort -integer -index 0 $list] {
      lassign $segment start end site orient
      set from $start
      foreach pair $used {
        lassign $pair left right
        if {$right <= $from || $left >= $end} continue
        # Round the gap's ends inwards to whole sites.
        set to [expr {$start + (($left - $start) / $site) * $site}]
        if {$to > $from} {
          lappend intervals [list $from $to $start $site $orient]
        }
        set from [expr {max($from, $start + (($right - $start + $site - 1) / $site) * $site)}]
      }
      if {$end > $from} {
        lappend intervals [list $from $end $start $site $orient]
      }
    }
    dict set free $y $intervals
  }
  set edges [lsort -integer [dict keys $free]]
  return $row_height
}

# Take the site of a cell's width whose centre lies nearest to (x, y), no farther than the limit. Returns
# {x row_y orient distance} or an empty list. All in database units.
proc ::macro_diode::take {x y width height limit} {
  variable free
  variable edges
  set best $limit
  set found {}
  set first [lsearch -sorted -bisect -integer $edges [expr {int($y - $limit - $height)}]]
  foreach row_y [lrange $edges [expr {max($first, 0)}] end] {
    set dy [expr {$row_y + $height / 2.0 - $y}]
    if {$dy >= $best} break
    if {abs($dy) >= $best} continue
    set intervals [dict get $free $row_y]
    set middle [lsearch -sorted -bisect -integer -index 0 $intervals [expr {int($x)}]]
    # Walk west from the interval that starts at or before x, then east from the next one.
    foreach {from step} [list $middle -1 [expr {$middle + 1}] 1] {
      for {set n $from} {$n >= 0 && $n < [llength $intervals]} {incr n $step} {
        lassign [lindex $intervals $n] left right start site orient
        if {($step < 0 && $x - $right >= $best) || ($step > 0 && $left - $x >= $best)} break
        if {$right - $left < $width} continue
        set spot [expr {$start + round(($x - $width / 2.0 - $start) / double($site)) * $site}]
        set spot [expr {min(max($spot, $left), $right - $width)}]
        set cost [expr {hypot($spot + $width / 2.0 - $x, $dy)}]
        if {$cost < $best} {
          set best $cost
          set found [list $row_y $n $spot $orient]
        }
      }
    }
  }
  if {![llength $found]} {
    return {}
  }
  lassign $found row_y n spot orient
  set intervals [dict get $free $row_y]
  lassign [lindex $intervals $n] left right start site
  set pieces {}
  if {$spot > $left} {
    lappend pieces [list $left $spot $start $site $orient]
  }
  if {$right > $spot + $width} {
    lappend pieces [list [expr {$spot + $width}] $right $start $site $orient]
  }
  dict set free $row_y [lreplace $intervals $n $n {*}$pieces]
  return [list $spot $row_y $orient $best]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  utl::error FLW 980 "macro_diodes: no sg13g2_antennanp in the library"
}
set row_height [::macro_diode::free_intervals $block]

# The pins to protect, macro inputs first: {pin_name net x y}
set macro_inputs {}
set driven_gates {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        utl::error FLW 981 "macro_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      lappend macro_inputs [list "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set box [[$load getInst] getBBox]
        lassign [$load getAvgXY] ok x y
        if {!$ok} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend driven_gates [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $net $x $y]
      }
    }
  }
}
if {$macros == 0 || ![llength $macro_inputs]} {
  utl::error FLW 982 "macro_diodes: $macros macros, [llength $macro_inputs] macro input pins"
}

# Place a diode for each pin: first within 40 um (a macro pin lies 10 um from the nearest row, past the
# keep-out), then farther in a crowded spot; a pin without a site within 160 um stops the flow.
set report [open $::env(REPORTS_DIR)/macro_diodes.txt w]
puts $report "# Diodes placed by flow/scripts/macro_diodes.tcl: diode, pin, net, distance from the pin (um)"
set width [$diode getWidth]
set height [$diode getHeight]
set count 0
set farthest 0.0
set sum 0.0
foreach {kind pins} [list "macro input" $macro_inputs "gate driven by a macro" $driven_gates] {
  foreach pin $pins {
    lassign $pin name net x y
    set slot {}
    foreach limit {40 80 160} {
      set slot [::macro_diode::take $x $y $width $height [expr {$limit * $dbu}]]
      if {[llength $slot]} break
    }
    if {![llength $slot]} {
      utl::error FLW 983 "macro_diodes: no free site within 160 um of $kind $name"
    }
    lassign $slot spot row_y orient distance
    set inst [odb::dbInst_create $block $diode "macro_diode_$count"]
    $inst setOrient $orient
    $inst setLocation $spot $row_y
    $inst setPlacementStatus PLACED
    foreach diode_iterm [$inst getITerms] {
      if {[[$diode_iterm getMTerm] getSigType] eq "SIGNAL"} {
        $diode_iterm connect $net
      }
    }
    set distance [expr {$distance / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    set sum [expr {$sum + $distance}]
    puts $report [format "%s %s %s %.2f" [$inst getName] $name [$net getName] $distance]
    incr count
  }
}
close $report
global_connect
puts [format "macro_diodes: %d diodes for %d macro input pins and %d gate pins driven by %d macros;\
  distance from the pin %.1f um mean, %.1f um at most" $count [llength $macro_inputs] [llength $driven_gates] \
  $macros [expr {$sum / max($count, 1)}] $farthest]
check_placement -verbose
