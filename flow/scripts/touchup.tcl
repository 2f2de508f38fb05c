# Touch-up of the ECO's routed database: antenna diodes far from the macro pins that they protect, diodes
# at the input ports' gates, and nets whose extracted network leaves a pin unconnected
#
# Run s14 signed off the ECO's database with two misses that this stage repairs:
# - The antenna repair places a diode that finds no site in the row nearest its pin, and it picks that row
#   by height alone. Beside a macro the rows at the pin's height stop at the macro field's halo, so the
#   diode went to the next segment of that row, in the east column: lane 1's A_DIN[25] net carried
#   1,527 um of wire to a diode 984 um from its pins and missed its slew limit (0.669 against 0.595 ns).
#   Here every diode on a macro input net that lies farther than the reach from the nearest macro input
#   pin of its net moves to the nearest free sites by distance in both axes.
# - The extraction split spare_r08_c14_high in two at a pair of Metal3 jogs off the track, in the routing
#   stage's wire and again in the wire that the ECO routed afresh. Each net that the ECO's last extraction
#   names is routed again here with its wrong-way segments barred for the route, by obstructions that are
#   removed before the database is written.
# It also puts a diode beside every gate pin on the net of an input port (see below).
# The stage then routes and extracts again. It fails, and the final stage takes the ECO's database, when a
# net is left unrouted, the router leaves a marker, an antenna is over its ratio, more nets are split than
# before, the worst setup slack is more than 10 ps worse than the ECO's, or hold is missed. A net that is
# still split is printed as a MISS, and sign-off's parasitics check reports it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_final.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

namespace eval ::touchup {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
source $::env(DCF_FLOW_DIR)/scripts/guides.tcl
source $::env(DCF_FLOW_DIR)/scripts/reroute.tcl
source $::env(DCF_FLOW_DIR)/scripts/decap_keep.tcl
source $::env(DCF_FLOW_DIR)/scripts/eco_spef.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing on the extracted wires, as the ECO reports it
set ::clock_tree_built 1
read_sdc $::env(DCF_SDC_DIR)/dace_dcf_flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc ::touchup::timing {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "touchup: %s: worst setup %.4f ns, worst hold %.4f ns, setup TNS %.3f ns" $label $setup $hold $tns]
  return [list $setup $hold]
}
::eco_spef_read eco_after
lassign [::touchup::timing "the ECO's database"] setup_before hold_before

# Distance in database units from a point to a box, in both axes
proc ::touchup::distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

proc ::touchup::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------------------------------------
# Diodes far from their macro pins

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
# A diode placed within the reach adds at most about twice the reach of wire to its net.
set reach [expr {50 * $dbu}]
# A site farther than this from the pin is not taken; the diode then stays where it is.
set search [expr {150 * $dbu}]
# Clearance between a moved diode and the cells beside it in its row, as the reach within which the
# ECO routes the nets of a changed cell's neighbours again: a net routed again can miss its antenna
# ratio (lane 2's A_DIN[36] in the first touch-up run, 207.9 against 200 on Metal4).
set margin [expr {2 * $dbu}]

# The worst hold slack over the pins of a net, or "" when it cannot be read
proc ::touchup::net_hold_slack {net} {
  if {[catch {get_pins -of_objects [get_nets [$net getName]]} pins] || ![llength $pins]} {
    return ""
  }
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set hold_floor 0.15
set kept_for_hold 0

set far {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $diode} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} continue
  lassign [::touchup::center [$inst getBBox]] dx dy
  set best ""
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getIoType] ne "INPUT"} continue
    lassign [::touchup::center [$iterm getBBox]] px py
    set d [expr {abs($px - $dx) + abs($py - $dy)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $iterm $px $py]
    }
  }
  if {$best eq "" || [lindex $best 0] <= $reach} continue
  # The detour to the diode delays the net's loads. Shortened, a net with little hold slack missed hold:
  # in s14's database lane 0's A_DIN[32] has 0.01 ns at the fast corner behind a buffer and wire of
  # 0.14 ns. A diode moves only when every pin of its net keeps more hold slack than the floor.
  set hold [::touchup::net_hold_slack $net]
  if {$hold eq "" || $hold < $hold_floor} {
    puts [format "touchup: %s on %s stays, %s ns of hold slack on its net" [$inst getName] [$net getName] \
      [expr {$hold eq "" ? "unknown" : [format %.3f $hold]}]]
    incr kept_for_hold
    continue
  }
  lappend far [list $inst $net {*}$best]
}
puts "touchup: [expr {[llength $far] + $kept_for_hold}] diodes on macro input nets lie farther than [expr {$reach / $dbu}] um from the nearest macro input pin, $kept_for_hold of them on nets with less than $hold_floor ns of hold slack"

# Rows as {box orient site_width}, and their cells by row height as sorted {xmin xmax kind inst}. Kind
# filler is a plain filler or a decap cell that filled a gap; the decap step's cells (decap_*) count as
# cells, so that the decap share stays.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$row getOrient] [$row getSpacing] \
    [lindex [$row getOrigin] 0]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] ||
      ([string match sg13g2_decap_* $name] && ![string match decap_* [$inst getName]])} {
    set kind filler
  } else {
    set kind cell
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend cells $y [list [$box xMin] [$box xMax] $kind $inst]
  }
}
dict for {y list} $cells {
  dict set cells $y [lsort -integer -index 0 $list]
}

# The best window of the diode's width in one row for a pin at px: runs of free sites and fillers between
# cells, within the row's box, kept the margin clear of the cells on either side so that no cell's pin
# loses its access to the diode. Returns {cost start} or {}.
proc ::touchup::best_in_row {row list px width row_distance margin} {
  lassign $row box orient spacing origin
  lassign $box rx0 ry0 rx1 ry1
  set best {}
  set start $rx0
  foreach item [concat $list [list [list $rx1 $rx1 cell ""]]] {
    lassign $item x0 x1 kind
    if {$x1 <= $rx0} continue
    if {$kind eq "filler"} continue
    # A run of free sites and fillers from start to x0, less the margins beside cells
    set end [expr {min($x0, $rx1)}]
    set lo [expr {$start > $rx0 ? $start + $margin : $start}]
    set hi [expr {$end < $rx1 ? $end - $margin : $end}]
    if {$hi - $lo >= $width} {
      set want [expr {$px - $width / 2}]
      set x [expr {max($lo, min($hi - $width, $want))}]
      set x [expr {$origin + (($x - $origin + $spacing - 1) / $spacing) * $spacing}]
      if {$x + $width <= $hi} {
        set cost [expr {$row_distance + abs($x + $width / 2 - $px)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x]
        }
      }
    }
    set start [expr {max($start, $x1)}]
    if {$start >= $rx1} break
  }
  return $best
}

# The nearest window for a diode beside a pin at (px, py), by distance in both axes, as {cost x row}, or {}
# when there is none within the search distance.
proc ::touchup::find_spot {px py} {
  set order {}
  foreach row $::rows {
    set rd [::touchup::distance $px $py [lindex $row 0]]
    if {$rd <= $::search} {
      lappend order [list $rd $row]
    }
  }
  set best {}
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry rd row
    if {[llength $best] && $rd >= [lindex $best 0]} break
    set y [lindex $row 0 1]
    set list [expr {[dict exists $::cells $y] ? [dict get $::cells $y] : {}}]
    set row_dy [expr {max(0, $y - $py, $py - [lindex $row 0 3])}]
    set found [::touchup::best_in_row $row $list $px $::diode_width $row_dy $::margin]
    if {[llength $found] && (![llength $best] || [lindex $found 0] < [lindex $best 0])} {
      set best [list {*}$found $row]
    }
  }
  if {![llength $best] || [lindex $best 0] > $::search} {
    return {}
  }
  return $best
}

# Put a diode on a window: remove the fillers under it, mark it taken and return the diode's box.
proc ::touchup::take_spot {inst spot} {
  lassign $spot cost x row
  set y [lindex $row 0 1]
  set kept {}
  foreach cell [dict get $::cells $y] {
    lassign $cell x0 x1 kind other
    if {$kind eq "filler" && $x0 < $x + $::diode_width && $x1 > $x} {
      odb::dbInst_destroy $other
      continue
    }
    lappend kept $cell
  }
  lappend kept [list $x [expr {$x + $::diode_width}] cell $inst]
  dict set ::cells $y [lsort -integer -index 0 $kept]
  $inst setPlacementStatus PLACED
  $inst setOrient [lindex $row 1]
  $inst setLocation $x $y
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------------------------------------------------
# Nets that the ECO's last extraction split

# The wire's segments as {layer x0 y0 x1 y1}, and its via ends as a dict of {layer_name x y}
proc ::touchup::segments {net} {
  set segments {}
  set vias [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {1} {
    set type [$decoder next]
    if {$type == $odb::dbWireDecoder_END_DECODE} break
    if {$type == $odb::dbWireDecoder_PATH || $type == $odb::dbWireDecoder_JUNCTION ||
        $type == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$type == $odb::dbWireDecoder_POINT || $type == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$type == $odb::dbWireDecoder_TECH_VIA || $type == $odb::dbWireDecoder_VIA} {
      set via [expr {$type == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne ""} {
        dict set vias [list [[$via getBottomLayer] getName] {*}$last] 1
        dict set vias [list [[$via getTopLayer] getName] {*}$last] 1
      }
      set last ""
    }
  }
  return [list $segments $vias]
}

set split_nets {}
set opens [exec python3 $::env(DCF_FLOW_DIR)/spef_opens.py $::env(RESULTS_DIR)/eco_after.spef]
foreach line [split [string trim $opens] "\n"] {
  if {[regexp {^open (\S+)$} $line -> name]} {
    lappend split_nets $name
  } elseif {![regexp {^spef_opens: } $line]} {
    utl::error FLW 970 "touchup: cannot read spef_opens: $line"
  }
}
puts "touchup: [llength $split_nets] nets split in the ECO's extraction"
set obstructions {}
foreach name $split_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "touchup: net $name of the extraction is not in the database"
  }
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 972 "touchup: net $name has no wire"
  }
  # Bar the metal of each jog: a segment off its layer's direction with no via at either end, and the
  # segment along the direction whose two ends meet such jogs. That is the detour as it was drawn, at the
  # spacing that it kept to its neighbours. Segments off the direction at a via give pin access and stay.
  lassign [::touchup::segments $net] segments vias
  set jog_ends [dict create]
  set bar {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set direction [$layer getDirection]
    set name0 [list [$layer getName] $x0 $y0]
    set name1 [list [$layer getName] $x1 $y1]
    if {(($direction eq "HORIZONTAL" && $x0 == $x1) || ($direction eq "VERTICAL" && $y0 == $y1)) &&
        ![dict exists $vias $name0] && ![dict exists $vias $name1]} {
      lappend bar $segment
      dict set jog_ends $name0 1
      dict set jog_ends $name1 1
    }
  }
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {$segment ni $bar && [dict exists $jog_ends [list [$layer getName] $x0 $y0]] &&
        [dict exists $jog_ends [list [$layer getName] $x1 $y1]]} {
      lappend bar $segment
    }
  }
  set barred 0
  foreach segment $bar {
    lassign $segment layer x0 y0 x1 y1
    set half [expr {[$layer getWidth] / 2}]
    set box [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                  [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
    lappend obstructions [list $layer $box]
    puts [format "touchup: %s: %s segment (%.3f, %.3f)-(%.3f, %.3f) um barred for the route" \
      $name [$layer getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    incr barred
  }
  if {!$barred} {
    puts "touchup: $name has no jog off its layer's direction; it is routed again as it is"
  }
}

# ---------------------------------------------------------------------------------------------------------
# Changes, inside an incremental global route

# The detailed router leaves a net that has wires as it is, so the changed nets lose their wires and get
# new global routes. The global router counts the other nets' wires as used.
global_route -start_incremental -allow_congestion

set moved 0
set stayed 0
set boxes {}
set diode_nets [dict create]
foreach item $far {
  lassign $item inst net d pin px py
  set spot [::touchup::find_spot $px $py]
  if {![llength $spot]} {
    puts "touchup: no free sites within [expr {$search / $dbu}] um of [$pin getName] for [$inst getName]; it stays"
    incr stayed
    continue
  }
  set old [$inst getLocation]
  set box [::touchup::take_spot $inst $spot]
  lappend boxes $box
  dict set diode_nets [$net getName] $net
  puts [format "touchup: %s on %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, %.1f um from %s" [$inst getName] \
    [$net getName] [expr {[lindex $old 0] / double($dbu)}] [expr {[lindex $old 1] / double($dbu)}] \
    [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] \
    [expr {[lindex $spot 0] / double($dbu)}] [$pin getName]]
  incr moved
}
puts "touchup: $moved diodes moved, $stayed left where they were"

# A diode beside every gate pin on a net of an input port. In the block's GDS the port's pin and its wire
# to the first gate have no diffusion on them until the chip joins its driver, and the router's antenna
# check reads a gate area from the cell's abstract that is larger than the GDS's: on run s21's routed GDS
# the delay cell on in_normal[0] (hold57788/A) measured 201.7 on Metal3 against 200, where the router's
# check had passed it. The ECO puts hold cells on these nets, so the diodes go in after it.
set port_diodes 0
set port_misses 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $diode || [[$inst getMaster] isBlock] || [$iterm getIoType] ne "INPUT"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [::touchup::center [$iterm getBBox]] px py
    set spot [::touchup::find_spot $px $py]
    if {![llength $spot]} {
      puts "touchup: MISS no free sites within [expr {$search / $dbu}] um of $name on input port [$bterm getName]"
      incr port_misses
      continue
    }
    set port_diode [odb::dbInst_create $block $diode touchup_port_diode_$port_diodes]
    incr port_diodes
    set box [::touchup::take_spot $port_diode $spot]
    foreach diode_iterm [$port_diode getITerms] {
      if {[[$diode_iterm getMTerm] getSigType] eq "SIGNAL"} {
        $diode_iterm connect $net
      }
    }
    lappend boxes $box
    dict set diode_nets [$net getName] $net
    puts [format "touchup: %s at (%.2f, %.2f) um, %.1f um from %s on input port %s" [$port_diode getName] \
      [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] \
      [expr {[lindex $spot 0] / double($dbu)}] $name [$bterm getName]]
  }
}
puts "touchup: $port_diodes diodes beside the gates of the input ports, $port_misses gates without a free site"

set created {}
foreach item $obstructions {
  lassign $item layer box
  lappend created [odb::dbObstruction_create $block $layer {*}$box]
}
foreach name $split_nets {
  ::reroute_net [$block findNet $name]
}

# ---------------------------------------------------------------------------------------------------------
# Route

set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
set route_reports {}

# Route the nets of the changed cells and their neighbours, inside the incremental global route
proc ::touchup::route {label boxes nets} {
  dict for {name net} $nets {
    ::reroute_net $net
  }
  puts "touchup: [::reroute_beside $::block $boxes [expr {2 * $::dbu}]] nets on pins beside the $label to route again"
  ::gaps_fill $::block touchup_fill_$label
  global_connect
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $::reports/congestion_touchup_$label.rpt
  ::accept_congested_guides
  set report $::reports/touchup_route_$label.rpt
  file delete -force $report
  lappend ::route_reports $report
  set start [clock seconds]
  if {[catch {detailed_route -output_drc $report {*}$::route_args} message]} {
    utl::error FLW 973 "touchup: detailed routing stopped: $message"
  }
  puts "touchup: route of the $label took [expr {[clock seconds] - $start}] s"
}

if {!$moved && !$port_diodes && ![llength $split_nets]} {
  puts "touchup: nothing to change"
  global_route -end_incremental -allow_congestion
} else {
  ::touchup::route diodes $boxes $diode_nets
}
foreach obstruction $created {
  odb::dbObstruction_destroy $obstruction
}
puts "touchup: [llength $created] obstructions removed"

# The gate pins over their antenna ratio in a check_antennas report
proc ::touchup::antenna_pins {file} {
  set stream [open $file]
  set pins {}
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^  Pin: +(\S+) } $line -> name]} {
      set pin $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        close $stream
        utl::error FLW 975 "touchup: $file has a violation outside a pin: $line"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $stream
  return $pins
}

# A net routed again can come out over its antenna ratio (the first touch-up run: lane 2's A_DIN[36],
# 207.9 against 200 on Metal4, routed again beside a moved diode). One round puts a diode beside each gate
# pin over its ratio, at the nearest free sites, and routes again.
set antennas [check_antennas -report_file $reports/touchup_antennas_0.log]
if {$antennas > 0} {
  set pins [::touchup::antenna_pins $reports/touchup_antennas_0.log]
  puts "touchup: $antennas nets over their antenna ratio after the route, [llength $pins] gate pins; a diode beside each"
  orfs_write_db $::env(RESULTS_DIR)/5_5_touchup_routed.odb
  global_route -start_incremental -allow_congestion
  set antenna_boxes {}
  set antenna_nets [dict create]
  set count 0
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 976 "touchup: antenna pin $name not found"
    }
    lassign [::touchup::center [$iterm getBBox]] px py
    set spot [::touchup::find_spot $px $py]
    if {![llength $spot]} {
      puts "touchup: no free sites within [expr {$search / $dbu}] um of $name for a diode"
      continue
    }
    set inst [odb::dbInst_create $block $diode touchup_antenna_$count]
    incr count
    set box [::touchup::take_spot $inst $spot]
    set net [$iterm getNet]
    foreach diode_iterm [$inst getITerms] {
      if {[[$diode_iterm getMTerm] getSigType] eq "SIGNAL"} {
        $diode_iterm connect $net
      }
    }
    lappend antenna_boxes $box
    dict set antenna_nets [$net getName] $net
    puts [format "touchup: diode %s at (%.2f, %.2f) um for %s" [$inst getName] [expr {[lindex $box 0] / double($dbu)}] \
      [expr {[lindex $box 1] / double($dbu)}] $name]
  }
  ::touchup::route antenna_diodes $antenna_boxes $antenna_nets
}

# ---------------------------------------------------------------------------------------------------------
# Checks, then the hand-off to the final stage

set failed {}
if {![design_is_routed]} {
  lappend failed "the design has unrouted nets"
}
set markers 0
foreach report $route_reports {
  if {![file exists $report]} continue
  set stream [open $report]
  incr markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
if {$markers > 0} {
  lappend failed "$markers router markers"
}
set antennas [check_antennas -report_file $reports/touchup_antennas.log]
if {$antennas > 0} {
  lappend failed "$antennas nets over their antenna ratio"
}

# Write the database before the extraction, which orders every wire and drops the router's patches. Run
# s16 wrote it after and so took 20 width and notch errors at Metal2 and Metal3 corners into sign-off.
# The copy becomes the stage's database only when every check below passes.
set unchecked $::env(RESULTS_DIR)/5_5_touchup_unchecked.odb
orfs_write_db $unchecked

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
::eco_spef_write 5_5_touchup
set still_split {}
set opens [exec python3 $::env(DCF_FLOW_DIR)/spef_opens.py $::env(RESULTS_DIR)/5_5_touchup.spef]
foreach line [split [string trim $opens] "\n"] {
  if {[regexp {^open (\S+)$} $line -> name]} {
    lappend still_split $name
  } elseif {[regexp {^spef_opens: } $line]} {
    puts "touchup: $line"
  } else {
    lappend failed "spef_opens printed: $line"
  }
}
::eco_spef_read 5_5_touchup
lassign [::touchup::timing "after the touch-up"] setup_after hold_after
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
# A touch-up that moves the worst slack by more than 10 ps has changed more than the nets that it set out
# to change.
if {$setup_after < $setup_before - 0.010} {
  lappend failed [format "worst setup slack %.4f ns is worse than the ECO's %.4f ns" $setup_after $setup_before]
}
if {$hold_after < min(0.0, $hold_before)} {
  lappend failed [format "worst hold slack %.4f ns" $hold_after]
}

if {[llength $still_split] > [llength $split_nets]} {
  lappend failed "[llength $still_split] nets split against the ECO's [llength $split_nets]: $still_split"
}
foreach reason $failed {
  puts "touchup: FAIL $reason"
}
# A net still split stays a miss that sign-off's parasitics check reports; the database is handed on when
# it is no worse than the ECO's.
foreach name $still_split {
  puts "touchup: MISS the extracted network of $name leaves a pin unconnected"
}
if {[llength $failed]} {
  utl::error FLW 974 "touchup: [llength $failed] checks failed; the final stage takes the ECO's database"
}
file rename -force $unchecked $::env(RESULTS_DIR)/5_5_touchup.odb
puts "touchup: PASS, database written"
