# Timing ECO on the routed database: legalization and routing of the repair's changes

# A fresh session after the repair (eco.tcl), so that the legalizer reads the resized cells' widths from
# the database. Only new and resized cells move; every other cell stays where it was routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repair.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set changed_cells [dict create]
set changed_nets [dict create]
set spacers {}
set stream [open $::env(RESULTS_DIR)/5_4_eco_changes.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} continue
  set kind [lindex $line 0]
  if {$kind eq "cell"} {
    dict set changed_cells [lindex $line 1] 1
  } elseif {$kind eq "net"} {
    dict set changed_nets [lindex $line 1] 1
  } elseif {$kind eq "spacer"} {
    lappend spacers [lrange $line 1 end]
  } else {
    utl::error FLW 952 "eco_route: unknown line in 5_4_eco_changes.txt: $line"
  }
}
close $stream
puts "eco_route: [dict size $changed_cells] new or resized cells, [dict size $changed_nets] changed nets, [llength $spacers] decaps and fillers"

# Standard cells that overlap another, by rows: a list of pairs of instances.
proc ::eco_overlaps {block} {
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend by_row $y [list [$box xMin] [$box xMax] $inst]
    }
  }
  set pairs {}
  dict for {y spans} $by_row {
    set reach_x -1
    set reach_inst ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1 inst
      if {$x0 < $reach_x} {
        lappend pairs [list $reach_inst $inst]
      }
      if {$x1 > $reach_x} {
        set reach_x $x1
        set reach_inst $inst
      }
    }
  }
  return $pairs
}

# Lock every unchanged cell, legalize, and where a changed cell still overlaps a locked one, free that
# neighbour too and legalize again. Most routed cells are FIRM, and the repair resizes them in place, so
# changed cells are made PLACED for the legalizer and get their own status back after it.
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set movable $changed_cells
for {set round 1} {$round <= 3} {incr round} {
  dict for {name placement} $status {
    set inst [$block findInst $name]
    $inst setPlacementStatus [expr {[dict exists $movable $name] ? "PLACED" : "LOCKED"}]
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  set pairs [::eco_overlaps $block]
  puts "eco_route: legalization round $round, [llength $pairs] overlapping pairs"
  if {[llength $pairs] == 0} break
  foreach pair $pairs {
    foreach inst $pair {
      dict set movable [$inst getName] 1
    }
  }
}
check_placement -verbose

# Route again the changed nets and the nets of every cell that moved.
source $::env(DCF_FLOW_DIR)/scripts/reroute.tcl
set moved_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set now [list [$master getName] [$inst getLocation]]
  if {[dict exists $changed_cells $name] || [dict get $before $name] ne $now} {
    set box [$inst getBBox]
    lappend moved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    ::reroute_net $net
  }
}
puts "eco_route: [llength $moved_boxes] new, moved or resized cells and [dict size $changed_nets] of their nets to route again"

# Drop the stored global routes of every net without wires and route those nets globally. On a routed
# database the global router takes every net with wires as done and routes only the others, storing
# their new routes. An incremental global route here added no route: the nets that the repair had
# changed kept their old routes (net58645 followed one across the die to 47 shorts, run eco13) and the
# new nets had none.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  $net clearGuides
  incr unrouted
}
puts "eco_route: $unrouted nets without wires to route"
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route again the nets on pins within 2 um of a new, moved or resized cell, in the global routes that they
# were routed in. Their pins did not change. Routed globally afresh in run s9, one of them found the 15 um
# gap between two macros full and went round the macro field (2 mm, 463 fF on a 1x buffer).
set neighbour_nets [::reroute_beside $block $moved_boxes [expr {2 * $dbu}]]
puts "eco_route: $neighbour_nets nets on pins beside them to route again in their earlier global routes"

# Repair antennas after routing (eco_antenna.tcl), not here. A repair on the global routes leaves the
# wires that it builds from them on the nets to be routed, and the router then found no access point for
# their pins (DRT-1231, run eco13).

# Put every decap and filler back where it was, unless a new or moved cell now covers its sites, and fill
# the other gaps with plain fillers. Left open, gaps beside untouched cells stopped the router on their
# pins (DRT-1231 on 23 pins of run r3).
source $::env(DCF_FLOW_DIR)/scripts/decap_keep.tcl
lassign [::spacers_restore $block $spacers eco_spacer] restored dropped
puts "eco_route: $restored decap and filler cells put back, $dropped left out where new or moved cells stand"
check_placement -verbose

# Let the router take the few gcells that the incremental route left over capacity.
source $::env(DCF_FLOW_DIR)/scripts/guides.tcl
::accept_congested_guides

# Save the database as the router takes it, for a second attempt in a new session.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_preroute.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
if {[catch {detailed_route {*}$route_args} message]} {
  utl::error FLW 951 "eco_route: detailed routing stopped: $message"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 950 "eco_route: the design has unrouted nets"
}

# Fill any site left empty with plain fillers (the placer's own filler step overlapped the decaps and
# fillers put back), and hand the database to the antenna repair.
::gaps_fill $block eco_fill
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
