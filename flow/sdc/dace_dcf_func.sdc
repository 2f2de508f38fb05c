# dace-dcf function constraints

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 8.70 [get_ports core_clk]

# APB clock, asynchronous to core_clk
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan is off in function, so the reset synchronizers are in use and every scan mux selects its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]

# The macros take every access on their functional port outside memory BIST.
set_case_analysis 0 [get_pins */A_BIST_EN]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# samples on the west edge
set core [at_mean_arrival core_clk]
set sample_inputs [get_ports in_*]
set_input_delay {*}$core -max 3.5 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs

# results on the east edge
set result_outputs [get_ports out_*]
set_output_delay {*}$core -max 4.35 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# test pins, a quarter of the core period
set test_inputs [get_ports {test_mode test_scan_en test_scan_in*}]
set_input_delay {*}$core -max [expr {0.25 * 8.70}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max [expr {0.25 * 8.70}] [get_ports test_scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports test_scan_out*]

# APB on the north edge
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# The resets are asynchronous and meet only dcf_reset_sync here. Each is bounded to one core period and has no hold check.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_max_delay 8.70 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Every core and APB crossing passes a dcf_sync or is held stable under a synchronized handshake.
# It is bounded to one core period, well inside the two synchronizer stages, and has no hold check.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# held APB request
source [file join [file dirname [info script]] dace_dcf_held_request.sdc]
