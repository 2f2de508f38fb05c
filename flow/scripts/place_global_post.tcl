# After global placement

# Release the inverter entry registers to the legalizer and later repair
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(DCF_INVERTER_ENTRY) [string map {\\ ""} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place_global_post: $released inverter entry cells released"

source $::env(DCF_FLOW_DIR)/scripts/scan_stitch.tcl
