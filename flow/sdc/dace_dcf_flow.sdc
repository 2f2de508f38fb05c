# dace-dcf constraints for placement, tree and routing

source [file join $::env(DCF_SDC_DIR) dace_dcf_func.sdc]

# Leave the scan enable free, so that repair buffers it and mends the hold of the shift paths.
unset_case_analysis [get_ports test_scan_en]

# The scan enable changes only under the 40 ns test clock, so its paths are bounded to four core periods
# rather than one. The bound also replaces the one-period crossing bound on its paths into the APB flops,
# which the clock-to-clock constraint would otherwise give them. Hold is checked as usual.
set_max_delay 34.80 -from [get_ports test_scan_en]

# Repair holds every net to 0.75 ns of slew from placement on, well inside Liberty's 2.5 ns. Nets across a
# macro row stayed under the Liberty limit behind single gates and cost the inverter's first stage 2.2 ns
# (run r3), and buffering them only on the global routes took the repair there an hour.
set_max_transition 0.75 [current_design]
