# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_shift.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Read the constraints with the tree built, as after the clock tree.
set ::clock_tree_built 1
read_sdc $::env(DCF_SDC_DIR)/dace_dcf_flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires, for repair and for the report at the end.
define_process_corner -ext_model_index 0 X
proc ::eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc ::eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

# Record each net's pins and their places, and each cell's master and place.
proc ::eco_net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set nets_before [::eco_net_shapes $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Count the shift-mode hold buffers and their nets as changes of this ECO.
set stream [open $::env(RESULTS_DIR)/5_4_eco_shift_changes.txt]
foreach line [split [read $stream] "\n"] {
  lassign $line kind name
  if {$kind eq "cell"} {
    dict unset cells_before $name
  } elseif {$kind eq "net"} {
    dict unset nets_before $name
  }
}
close $stream

# Take out the fillers and decap cells, so that new and resized cells find room. The routed wires stay
# as they are, and the global router, which counts them as used, only routes the nets that change. A fresh
# global route in this session saw every routed net as done and estimated nothing, and the fillers
# removed after an estimate stopped the resizer (EST-0104).
#
# Repair reads the extracted wires. The placement estimate saw -0.16 ns of setup on run r3's routed
# database, where the extracted wires gave -2.28 ns, so it left the real misses alone. Nets that the repair
# changes lose their extracted values and are timed without wire (RSZ-0075 on long ones). The wires are
# extracted in a session of their own (eco_extract.tcl), because extraction in this one left
# non-orthogonal segments at pins that stopped the router (DRT-1010).
source $::env(DCF_FLOW_DIR)/scripts/decap_keep.tcl
set spacers [::spacers_record $block]
remove_fillers
if {$::env(DCF_ECO_PARASITICS) eq "extracted"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
  }
  ::eco_report "extracted wires of the routed database"
} else {
  estimate_parasitics -placement
  ::eco_report "placement estimate of the routed database"
}
global_route -start_incremental -allow_congestion

# Buffer and size, then repair setup and hold. Liberty's fanout limit of 8 binds the scan enable's
# buffers too, which the functional constraints hold constant. Slew is held to the same bound as at
# global routing.
set_max_fanout 8 [current_design]
set repair_slew_ns 0.75
set_max_transition $repair_slew_ns [current_design]
repair_design_helper
repair_timing_helper -setup -max_passes $::env(DCF_ECO_SETUP_PASSES)
repair_timing_helper -hold -hold_margin $::env(DCF_ECO_HOLD_MARGIN_NS)

# Upsize the clock drivers whose registers see slow clock edges.
set slow_drivers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max_rise] <= $::env(DCF_ECO_CLOCK_SLEW_NS)} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    dict set slow_drivers [get_full_name $cell] $cell
  }
}
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dict for {name cell} $slow_drivers {
  set size [lsearch $buffer_sizes [get_property $cell ref_name]]
  if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
    puts "eco: clock driver $name ([get_property $cell ref_name]) left as it is"
    continue
  }
  set larger [lindex $buffer_sizes [expr {$size + 1}]]
  replace_cell $cell $larger
  puts "eco: clock driver $name upsized to $larger"
}

# Legalize only the new and resized cells. Every other cell stays where it was routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst isFixed]} continue
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved, and route them again. The incremental
# global route may end with a few gcells over capacity, which the router then clears (GRT-0116 otherwise).
set nets_after [::eco_net_shapes $block]
set changed 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets changed, [llength $locked] cells kept in place"

# Route again the nets on pins within 2 um of a new, moved or resized cell.
source $::env(DCF_FLOW_DIR)/scripts/reroute.tcl
set new_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [$master getName] [$inst getLocation]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set neighbour_nets [::reroute_beside $block $new_boxes [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]]
puts "eco: [llength $new_boxes] new, moved or resized cells; $neighbour_nets nets on pins beside them to route again"

# Route again any net whose wire the repair left with a non-orthogonal segment (DRT-1010).
proc ::eco_diagonal {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne "" && [lindex $point 0] != [lindex $previous 0] && [lindex $point 1] != [lindex $previous 1]} {
        return 1
      }
      set previous $point
    } elseif {$opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA &&
              $opcode != $odb::dbWireDecoder_RECT && $opcode != $odb::dbWireDecoder_ITERM &&
              $opcode != $odb::dbWireDecoder_BTERM && $opcode != $odb::dbWireDecoder_RULE} {
      set previous ""
    }
  }
}
set diagonal 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[::eco_diagonal $net]} {
    ::reroute_net $net
    incr diagonal
  }
}
puts "eco: $diagonal nets with non-orthogonal wires to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Repair antennas with a margin, as at global routing. The repair reads the routed wires where they
# remain. Jumpers are not used: on the routed database they left non-orthogonal wires on four port nets,
# which stopped the router (DRT-1010).
repair_antennas -iterations 1 -ratio_margin $::env(DCF_ANTENNA_MARGIN_PCT) -diode_only
check_placement -verbose

# Put every decap and filler back where it was, unless a new or moved cell now covers its sites, and fill
# the other gaps with plain fillers. Left open, gaps beside untouched cells stopped the router on their
# pins (DRT-1231 on 23 pins of run r3), and new decaps beside them did so earlier.
lassign [::spacers_restore $block $spacers eco_spacer] restored dropped
puts "eco: $restored decap and filler cells put back, $dropped left out where new or moved cells stand"
check_placement -verbose

# Let the router take the few gcells that the incremental route left over capacity.
source $::env(DCF_FLOW_DIR)/scripts/guides.tcl
::accept_congested_guides

# Route the changed nets.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

if {[catch {detailed_route {*}$route_args} message]} {
  utl::error FLW 951 "eco: detailed routing stopped: $message"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 950 "eco: the design has unrouted nets"
}

# Hand the database to the final stage, and report on extracted parasitics.
# Fill the sites left empty, after routing, as the flow's filler step does.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
::eco_extract eco_after
::eco_report "routed database after the ECO"
