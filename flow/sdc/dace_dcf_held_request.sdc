# dace-dcf held APB request bound

# The held request leaves on the apb_clk edge that raises req, and the core takes it only at the second core
# edge after the first dcf_sync stage has seen req high. It has two core periods less the clock skew within
# each domain, so it is bounded to one and a half core periods. Scan insertion replaces these registers and
# applies this file again.
set_max_delay 13.05 -ignore_clock_latency -to [get_clocks core_clk] \
  -from [get_pins {u_apb.req_addr*/CLK u_apb.req_wdata*/CLK u_apb.req_write*/CLK}]
