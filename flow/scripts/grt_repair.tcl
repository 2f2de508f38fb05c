# Repair on global routes

# Nets that cross a macro row reach the other side through the gaps between macros, so their routes run
# far longer than the placement estimate. Buffer and size against the global routes, then repair setup in
# a bounded number of passes, since a full repair at this stage took an hour.
estimate_parasitics -global_routing
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

# Hold every net to 0.75 ns of slew while repairing, well inside Liberty's 2.5 ns. Nets across a macro row
# stayed under the Liberty limit behind single gates (0.28 pF at 1.7 ns, 0.24 pF at 3.1 ns) and cost the
# inverter's first stage 2.2 ns, and repair_timing alone did not buffer them.
set repair_slew_ns 0.75
set_max_transition $repair_slew_ns [current_design]
global_route -start_incremental -allow_congestion
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing_helper -setup -max_passes $::env(DCF_GRT_SETUP_PASSES)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Mend hold here, so that the router lays the hold buffers with everything else. On this design it took
# 49 minutes for 2,754 endpoints, most of them scan paths between gated branches.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental -allow_congestion
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

# Repair antennas with a margin, because the detailed routes come out longer than the global ones. The
# first build repaired to zero on the global routes and had 76 nets over the limit once routed.
repair_antennas -iterations 5 -ratio_margin $::env(DCF_ANTENNA_MARGIN_PCT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Let the router take the few gcells that the incremental routes left over capacity.
source $::env(DCF_FLOW_DIR)/scripts/guides.tcl
::accept_congested_guides
