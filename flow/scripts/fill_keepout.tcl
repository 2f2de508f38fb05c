# Fill keep-out around near-critical nets

set odb $::env(DCF_KEEPOUT_ODB)
set work $::env(DCF_KEEPOUT_WORK)
set boxes_file $::env(DCF_KEEPOUT_BOXES)
set slack_limit $::env(DCF_KEEPOUT_SLACK)
file mkdir $work

# Read the slow corner
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
puts "keepout: read $odb"

# Extract the routed design without fill, as sign-off does
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $work/no_fill.spef
write_spef $spef

# Scale the capacitance to the slow corner as sign-off does (C_UNIT 1.12 PF)
set scaled $work/no_fill_slow.spef
exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $spef > $scaled
if {[exec grep -m1 {^\*C_UNIT} $scaled] ne "*C_UNIT 1.12 PF"} {
  puts "FAIL keepout: $spef is not in OpenRCX's own unit of 1 PF"
  exit 1
}
read_spef $scaled
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../sdc/dace_dcf_func.sdc]
puts [format "keepout: setup %.4f ns at the slow corner without fill" [expr {[sta::worst_slack_cmd max] * 1e9}]]

# Select every net whose driver has less setup slack than the limit
# The driver's slack is the worst of all paths through the net, so every wire that a near-critical
# path uses is kept clear, and not only the worst path of each endpoint. Nets driven by an input port
# are left out, because each input goes to a register within 100 um of its pin.
set selected {}
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 0} {
    continue
  }
  set slack [get_property [lindex $drivers 0] slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $slack_limit} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  lappend selected $db_net
}

# Write the routed wire shapes of the selected nets in um, one line each: layer, left, bottom, right, top
set output [open $boxes_file w]
set shapes 0
set wire_length 0.0
foreach db_net $selected {
  set wire [$db_net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set left [expr {[$shape xMin] / double($units)}]
      set bottom [expr {[$shape yMin] / double($units)}]
      set right [expr {[$shape xMax] / double($units)}]
      set top [expr {[$shape yMax] / double($units)}]
      puts $output [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] $left $bottom $right $top]
      set wire_length [expr {$wire_length + max($right - $left, $top - $bottom)}]
      incr shapes
    }
  }
}
close $output
puts [format "keepout: %d nets with less than %s ns of setup slack, %d wire shapes, %.0f um of wire, written to %s" \
        [llength $selected] $slack_limit $shapes $wire_length $boxes_file]
