# dace-dcf constraints for placement, tree and routing

source [file join $::env(DCF_SDC_DIR) dace_dcf_func.sdc]

# Leave the scan enable free, so that repair buffers it and mends the hold of the shift paths.
unset_case_analysis [get_ports test_scan_en]

# The scan enable changes only under the 40 ns test clock, so its setup is checked over four core periods
# rather than one. Its hold check stays on the launching edge.
set_multicycle_path -setup 4 -from [get_ports test_scan_en]
set_multicycle_path -hold 3 -from [get_ports test_scan_en]
