# Timing ECO on the routed database: antenna repair and hand-off to the final stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# Repair antennas on the routed wires as the routing stage does, in a session of its own so that the
# placer sees every cell of the database. Its reports go beside the routing stage's. A third round is
# allowed here, since two left one macro input net over its ratio (run s7); a round runs only while a net
# is over.
if {$::env(DCF_ANTENNA_ROUNDS) > 0} {
  set ::env(DCF_ANTENNA_ROUNDS) 3
}
set route_reports $::env(REPORTS_DIR)
set ::env(REPORTS_DIR) $route_reports/eco_antenna
file mkdir $::env(REPORTS_DIR)
source $::env(DCF_FLOW_DIR)/scripts/route_post.tcl
set ::env(REPORTS_DIR) $route_reports
if {![design_is_routed]} {
  utl::error FLW 953 "eco_antenna: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Report on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(DCF_SDC_DIR)/dace_dcf_flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(DCF_FLOW_DIR)/scripts/eco_spef.tcl
::eco_spef_write eco_after
set opens [exec python3 $::env(DCF_FLOW_DIR)/spef_opens.py $::env(RESULTS_DIR)/eco_after.spef]
foreach line [split [string trim $opens] "\n"] {
  if {[regexp {^open (\S+)$} $line -> name]} {
    puts "eco_antenna: the extracted network of $name leaves a pin unconnected"
  } else {
    puts "eco_antenna: $line"
  }
}
::eco_spef_read eco_after
puts "eco_antenna: routed database after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
