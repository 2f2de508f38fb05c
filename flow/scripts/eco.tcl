# Timing ECO on the routed database: repair

# The repair and the legalization with routing run in sessions of their own. In the repair's session the
# legalizer counted every cell as placed and left 168 resized cells over their neighbours (DPL-0033, run
# s3); eco_route.tcl legalizes and routes in a fresh session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_shift.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Read the constraints with the tree built, as after the clock tree.
set ::clock_tree_built 1
read_sdc $::env(DCF_SDC_DIR)/dace_dcf_flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc ::eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

# Worst setup and hold after each step of the repair, on one line
proc ::eco_slack {label} {
  puts "eco: after $label, worst slack max [sta::format_time [sta::worst_slack_cmd max] 3]\
    min [sta::format_time [sta::worst_slack_cmd min] 3] ns"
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

# Take out the fillers and decap cells, so that new and resized cells find room; the routing session puts
# them back. The routed wires of unchanged nets stay as they are. Fillers removed after a placement
# estimate stopped the resizer (EST-0104), so they go first.
#
# Repair reads the extracted wires. The placement estimate saw -0.16 ns of setup on run r3's routed
# database, where the extracted wires gave -2.28 ns, so it left the real misses alone. The wires are
# extracted in a session of their own (eco_extract.tcl), because extraction in this one left
# non-orthogonal segments at pins that stopped the router (DRT-1010).
#
# Nets that the repair changes lose their extracted values. On run s4 they were timed without wire, so the
# repair put 1x repeaters on nets of 1 to 1.5 mm and the routed result read -2.32 ns. The placement
# estimate is therefore made first, with the corner's capacitance scale, and the extraction read over it:
# unchanged nets keep the extracted values and the resizer estimates each net that it changes.
source $::env(DCF_FLOW_DIR)/scripts/decap_keep.tcl
set spacers [::spacers_record $block]
remove_fillers
if {$::env(DCF_ECO_PARASITICS) eq "extracted"} {
  source $::env(DCF_FLOW_DIR)/scripts/eco_spef.tcl
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set platform_rc [read $stream]
  close $stream
  foreach kind {signal clock} {
    if {![regexp "set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $platform_rc -> ohms farads]} {
      utl::error FLW 954 "eco: no $kind wire values in the platform's setRC.tcl"
    }
    foreach corner $::env(CORNERS) {
      set farads_corner [expr {$farads * [dict get $::eco_cap_scale $corner]}]
      set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance $farads_corner
      puts "eco: $kind wires at $corner, $ohms kohm/um and $farads_corner pF/um for changed nets"
    }
  }
  estimate_parasitics -placement
  ::eco_spef_read eco_before
  ::eco_report "extracted wires of the routed database"
} else {
  estimate_parasitics -placement
  ::eco_report "placement estimate of the routed database"
}

# Buffer and size, then repair setup and hold. Liberty's fanout limit of 8 binds the scan enable's
# buffers too, which the functional constraints hold constant. Slew is held to the same bound as at
# global routing.
set_max_fanout 8 [current_design]
set repair_slew_ns 0.75
set_max_transition $repair_slew_ns [current_design]
repair_design_helper
::eco_slack "repair_design"

# Repair setup by sizing and pin swaps only. The buffering moves put chains of up to 19 1x buffers on one
# spot, which the repair timed as near free and which cost 1.85 ns once legalized and routed (run s7).
set setup_moves unbuffer,sizeup,swap
repair_timing_helper -setup -max_passes $::env(DCF_ECO_SETUP_PASSES) -sequence $setup_moves
::eco_slack "the setup repair"

# Place of a pin, in database units.
proc ::eco_pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    utl::error FLW 955 "eco: pin [get_full_name $pin] has no shape"
  }
  return [list $x $y]
}

# Nearest row position to a point, at least four sites inside the row's end, in database units.
proc ::eco_nearest_row {block x y} {
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * [$row getSpacing]}]
    set near_x [expr {min(max($x, $row_x), $row_end - 4 * [$row getSpacing])}]
    set distance [expr {abs($row_y - $y) + abs($near_x - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $near_x $row_y]
    }
  }
  return [lrange $best 1 2]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Antenna diodes go with the gate that they protect. A diode's owner is the load pin of its net, other than
# a diode, nearest to it; when the repair moves a load to a new net, the diodes that it owns move with it,
# so that every macro input pin keeps the diode beside it (flow/scripts/macro_diodes.tcl).
proc ::eco_is_diode {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"}]
}
proc ::eco_with_diodes {net moved} {
  set gates {}
  set diodes {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[::eco_is_diode $load]} {
      lappend diodes $load
    } else {
      lappend gates [list [get_full_name $load] {*}[::eco_pin_xy $load]]
    }
  }
  set result $moved
  foreach diode $diodes {
    lassign [::eco_pin_xy $diode] x y
    set owner ""
    set best ""
    foreach gate $gates {
      lassign $gate name gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set owner $name
      }
    }
    set name [get_full_name $diode]
    if {[lsearch -exact $moved $owner] >= 0 && [lsearch -exact $result $name] < 0} {
      lappend result $name
    } elseif {[lsearch -exact $moved $owner] < 0 && [lsearch -exact $moved $name] >= 0} {
      set result [lsearch -all -inline -not -exact $result $name]
    }
  }
  return $result
}

# Split the far loads off slow drivers of failing paths, then size again. In run s9 a register drove its
# neighbour on the path and a buffer 823 um away, at 0.79 ns of slew, which neither sizing nor the slew
# bound repairs. An 8x buffer beside the driver takes every load over 150 um away that is not the next pin
# of the path.
set split_slew_ns 0.4
set split_reach [expr {150 * $dbu}]
set split_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set points [get_property $path_end points]
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output"} continue
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) < $split_slew_ns} continue
    set net [get_nets -of_objects $pin]
    if {[dict exists $split_nets [get_full_name $net]]} continue
    set next [get_full_name [get_property [lindex $points [expr {$index + 1}]] pin]]
    lassign [::eco_pin_xy $pin] x y
    set far {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_full_name $load] eq $next} continue
      lassign [::eco_pin_xy $load] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $split_reach} {
        lappend far [get_full_name $load]
      }
    }
    set far [::eco_with_diodes $net $far]
    if {$far eq {}} continue
    dict set split_nets [get_full_name $net] 1
    lassign [::eco_nearest_row $block $x $y] buffer_x buffer_y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far \
      -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
      -buffer_name far_load_buffer
    puts "eco: [llength $far] far loads of [get_full_name $pin] ([format %.3f [get_property $path_end slack]] ns) moved to an 8x buffer: $far"
  }
}
puts "eco: far loads split off [dict size $split_nets] nets"
if {[dict size $split_nets] > 0} {
  repair_timing_helper -setup -max_passes $::env(DCF_ECO_SETUP_PASSES) -sequence $setup_moves
}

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
::eco_slack "the clock drivers"

# Macro input pins with slow edges. In the first pass, before the hold repair, a buffer of 1x to 4x that
# drives such a pin is upsized to 8x; where the driver is not such a buffer (a flop, a gate or a delay
# cell), a 4x buffer goes beside the pin to drive it alone, and the pin's diodes go with it. The clock
# drivers' and the macro pins' changes come before the hold repair, so that it sees every edge that they
# make faster. The second pass, after the hold repair, only puts a 4x buffer after a cell that the hold
# repair added, which adds delay and removes none.
proc ::eco_slow_macro_pins {} {
  set pins {}
  foreach macro [get_cells -filter "ref_name=~RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
      if {[get_property $pin is_clock]} continue
      if {[get_property $pin slew_max_rise] <= $::env(DCF_ECO_MACRO_SLEW_NS) &&
          [get_property $pin slew_max_fall] <= $::env(DCF_ECO_MACRO_SLEW_NS)} continue
      lappend pins $pin
    }
  }
  return $pins
}

# Start each new buffer in the row nearest its pin, outside the macro's halo; the legalization in
# eco_route.tcl takes it from there.
proc ::eco_macro_pin_buffer {block dbu pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set loads [::eco_with_diodes $net [list [get_full_name $pin]]]
  lassign [::eco_pin_xy $pin] x y
  lassign [::eco_nearest_row $block $x $y] buffer_x buffer_y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
    -buffer_name macro_pin_buffer
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  puts "eco: macro pin [get_full_name $pin] gets [get_full_name $buffer] (sg13g2_buf_4) after [get_full_name $driver],\
    with [expr {[llength $loads] - 1}] diodes"
}

set macro_drivers [dict create]
set macro_pins {}
foreach pin [::eco_slow_macro_pins] {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {[lsearch $buffer_sizes [get_property $cell ref_name]] in {0 1 2}} {
      dict set macro_drivers [get_full_name $cell] $cell
    } else {
      lappend macro_pins $pin
    }
  }
}
dict for {name cell} $macro_drivers {
  set from [get_property $cell ref_name]
  replace_cell $cell sg13g2_buf_8
  puts "eco: macro pin driver $name upsized from $from to sg13g2_buf_8"
}
foreach pin $macro_pins {
  ::eco_macro_pin_buffer $block $dbu $pin
}
puts "eco: before the hold repair, [dict size $macro_drivers] macro pin drivers upsized, [llength $macro_pins] macro pins buffered"
::eco_slack "the macro pins' first pass"

set cells_before_hold [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_hold [$inst getName] 1
}
repair_timing_helper -hold -hold_margin $::env(DCF_ECO_HOLD_MARGIN_NS)
::eco_slack "the hold repair"

set hold_pins 0
foreach pin [::eco_slow_macro_pins] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1 || [dict exists $cells_before_hold [get_full_name [get_cells -of_objects $driver]]]} continue
  ::eco_macro_pin_buffer $block $dbu $pin
  incr hold_pins
}
puts "eco: after the hold repair, $hold_pins macro pins driven by its cells buffered"
::eco_slack "the macro pins' second pass"

# Record what the repair changed for the routing session (eco_route.tcl): the new and resized cells, the
# nets whose pins changed, and the decaps and fillers to put back. The wires of changed nets no longer
# match their pins and are destroyed here.
set changes [open $::env(RESULTS_DIR)/5_4_eco_changes.txt w]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    puts $changes [list cell $name]
    incr changed_cells
  }
}
set nets_after [::eco_net_shapes $block]
set changed_nets 0
set rerouted [dict create]
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changes [list net $name]
  dict set rerouted $name 1
  incr changed_nets
}

# Route again the nets whose extracted network leaves a pin unconnected, which sign-off's parasitics check
# reports as open although their metal is connected.
set opens [exec python3 $::env(DCF_FLOW_DIR)/spef_opens.py $::env(RESULTS_DIR)/eco_before.spef]
foreach line [split [string trim $opens] "\n"] {
  if {![regexp {^open (\S+)$} $line -> name]} {
    puts "eco: $line"
    continue
  }
  if {[dict exists $rerouted $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 956 "eco: net $name of the extraction is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changes [list net $name]
  puts "eco: $name is routed again, its extracted network leaves a pin unconnected"
  incr changed_nets
}
foreach spacer $spacers {
  puts $changes [list spacer {*}$spacer]
}
close $changes
puts "eco: $changed_cells new or resized cells, $changed_nets changed nets, [llength $spacers] decaps and fillers to put back"
::eco_report "repair on the extracted wires, before legalization"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
