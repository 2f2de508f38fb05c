# Repair after the clock tree

# Read the constraints again with the tree built, so that the port delays count from the registers' mean clock
# arrival, and repair setup and hold against them.
set ::clock_tree_built 1
read_sdc $::env(DCF_SDC_DIR)/dace_dcf_flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
