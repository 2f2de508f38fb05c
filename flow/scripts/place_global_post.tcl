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

# Release the macro read registers to the legalizer
set released 0
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        [$load getInst] setPlacementStatus PLACED
        incr released
      }
    }
  }
}
puts "place_global_post: $released macro read registers released"

source $::env(DCF_FLOW_DIR)/scripts/scan_stitch.tcl
