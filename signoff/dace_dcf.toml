# dace-dcf sign-off configuration
include = "signoff/dace_dcf.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder; another build is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/dace_dcf/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/dace_dcf/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/dace_dcf/base/6_final_fill.gds"

# Power and IR drop over the workload's traffic alone, all lanes valid every cycle, leaving out the clear
# and register writes before it
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/dace_dcf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dace_dcf_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/dace_dcf_mbist.sdc"]

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no register has a writable bit above bit 23"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "request and acknowledge of the four-phase handshake between the APB and core domains, each through a dcf_sync"

# In test mode each reset follows its pin past dcf_reset_sync to every register of its domain.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the resets bypass their synchronizers; the tester holds them static through shift and capture"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset is synchronized in both directions by dcf_reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage"]
reason = "the APB reset asserts asynchronously and is released through dcf_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]"]
reason = "the core-in-reset flag reaches the APB logic through a two-flop apb_clk dcf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "read data and response, held without reset while the acknowledge is high and taken by the APB side after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "address, write data and direction, held without reset while the request is high and taken by the core after its synchronized request"

# The kit's extra rules are left out, as at a release of over 10,000 cells: on run s3 they ran over an
# hour beside the main rules and had not ended.
[decks]
extra_rules = false
