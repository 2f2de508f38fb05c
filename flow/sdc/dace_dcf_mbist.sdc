# dace-dcf memory BIST constraints

source [file join [file dirname [info script]] dace_dcf_func.sdc]

# BIST runs at speed on core_clk through the macros' own BIST port.
set_case_analysis 1 [get_pins */A_BIST_EN]
