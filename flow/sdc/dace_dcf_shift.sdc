# dace-dcf scan constraints

source /opt/signoff/sdc.tcl

# One test clock drives both clock ports in scan test, so core and APB flops are timed together.
create_clock -name test_clk -period 40.0 [get_ports {core_clk apb_clk}]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan test bypasses the reset synchronizers. test_scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port against the test clock
set test [at_mean_arrival test_clk]
set data_inputs [get_ports -filter "direction == input" {in_* apb_p* test_* core_rst_n apb_rst_n}]
set_input_delay {*}$test -max 10.0 $data_inputs
set_input_delay {*}$test -min 0.0 $data_inputs
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
