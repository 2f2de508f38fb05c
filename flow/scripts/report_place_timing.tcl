# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DCF_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(DCF_CHECK_SDC)
estimate_parasitics -placement

# Clocks stay ideal before the tree, so each path sees the uncertainty and the derates but no skew.
set mode [file rootname [file tail $::env(DCF_CHECK_SDC)]]
set report [file join $::env(REPORTS_DIR) "place_timing_$mode.txt"]
puts "timing: $mode at the slow corner, report in $report"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 1 -format end

# Write the worst paths of each group with their cells, for the RTL owners.
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew capacitance input_pin fanout} -digits 3 > $report
report_checks -path_delay max -scenes slow -group_path_count 300 -endpoint_path_count 1 -format end \
  >> $report
