# dace-dcf flow settings

export DESIGN_NAME = dace_dcf
export DESIGN_NICKNAME = dace_dcf
export PLATFORM = ihp-sg13g2

export DCF_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DCF_PROJECT_DIR := $(abspath $(DCF_FLOW_DIR)/..)
export WORK_HOME ?= $(DCF_PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base
export NUM_CORES ?= 8

# sources and constraints
DESIGN_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DCF_PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(DCF_PROJECT_DIR)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export DCF_SDC_DIR = $(DCF_FLOW_DIR)/sdc

# The flow constraints are the function ones with the scan enable free. Repair then buffers the enable
# and, after the tree, mends the hold of the shift paths between flops.
export SDC_FILE = $(DCF_SDC_DIR)/dace_dcf_flow.sdc

# SRAM views from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# Timing repair works on both corners, so hold is mended where it binds.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Synthesis maps at the slow corner, where the period has to close.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 8700

# ABC's area script has no delay target, so the period above only sets the buffering. It keeps the
# netlist small, and the long paths are shortened in the RTL instead.
export ABC_AREA = 1

# ABC leaves about one buffer per gate here (77,600 of 154,500 cells). The floorplan step removes them,
# and repair_design buffers again after placement, against real wires.
export REMOVE_ABC_BUFFERS = 1

# floorplan size and bands
export DCF_FLOORPLAN = $(DCF_FLOW_DIR)/floorplan.py
export DCF_UTILIZATION = 0.53

# The outline is fixed: a core 3,931.20 um wide (8,190 sites) and as high as the three bands, 1,818.18 um,
# in a die of 3,952 by 1,840 um, inside the locked outline of 4,085 by 1,840 um. With shared tie cells and
# the planned clock tree, the 4,064.16 um core of pass4a measured 51.36% at global route (run r3), so the
# core is narrowed to bring the final database to 53% (run r5: 52.49% after the tree). The growth below
# only gives the floorplan step's printed estimate.
export DCF_CORE_WIDTH_UM = 3931.20
export DCF_PLACEMENT_GROWTH = 1.19

# The 170 um channels overflowed in global routing near the macros' pins, and their logic spread east.
export DCF_CHANNEL_UM = 210
export DCF_BAND_GAP_UM = 20
export DCF_WEST_COLUMN_UM = 500
export DCF_MACRO_GAP_UM = 15
export DCF_MACRO_KEEPOUT_UM = 10
export DCF_DIE_MARGIN_UM = 10
export DCF_PIN_PITCH_UM = 3.36
export PRE_FLOORPLAN_TCL = $(DCF_FLOW_DIR)/scripts/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(DCF_FLOW_DIR)/scripts/floorplan_place.tcl
export TAPCELL_TCL = $(DCF_FLOW_DIR)/scripts/rows.tcl

# routing layers and tracks
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(DCF_FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(DCF_FLOW_DIR)/scripts/fastroute.tcl

# power grid
export PDN_TCL = $(DCF_FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(DCF_FLOW_DIR)/scripts/pdn_taps.tcl
export DCF_M5_WIDTH_UM = 2.0
export DCF_M5_PITCH_UM = 30
export DCF_M5_OFFSET_UM = 8
export DCF_TM1_WIDTH_UM = 8.0
export DCF_TM1_PITCH_UM = 100
export DCF_TM2_WIDTH_UM = 8.0
export DCF_TM2_PITCH_UM = 100
export DCF_TM2_OFFSET_UM = 40

# scan
export DCF_SCAN_CELLS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                        sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export DCF_SCAN_CHAINS = 8
export DCF_SCAN_LOCKUP = sg13g2_dllrq_1
export DCF_SCAN_TIE = sg13g2_tiehi L_HI

# Inputs that may feed a synchronizer without a clock of their own: the asynchronous resets, and test_mode,
# which is static.
export DCF_UNCLOCKED_INPUTS = core_rst_n apb_rst_n test_mode

# placement
# The inverter's request registers are held east of the macro field at the middle band during global
# placement (run r3 placed lane 0's 1.4 mm west of the inverter's first stage).
export PRE_GLOBAL_PLACE_TCL = $(DCF_FLOW_DIR)/scripts/place_pre.tcl
export DCF_INVERTER_ENTRY = u_inverter.g_pending*
export DCF_INVERTER_ENTRY_OFFSET_UM = 40
export DCF_INVERTER_ENTRY_PITCH_UM = 24
export DCF_INVERTER_ENTRY_ROWS = 32

# Chains are stitched on the global placement, so that their ends lie where the cells end up.
export POST_GLOBAL_PLACE_TCL = $(DCF_FLOW_DIR)/scripts/place_global_post.tcl
export POST_DETAIL_PLACE_TCL = $(DCF_FLOW_DIR)/scripts/place_post.tcl

# One tie cell serves up to eight tied pins within 40 um of each other. On pass5's placement this took
# 13,353 tie-high cells to 2,482 and freed 78,900 um2, 1.07 points of utilization.
export DCF_TIE_SHARE ?= 1
export DCF_TIE_REACH_UM = 40
export DCF_TIE_FANOUT = 8
export DCF_TIE_CELLS = sg13g2_tiehi L_HI sg13g2_tielo L_LO

# Spare clusters on a grid, so that every cell lies within 150 um of one.
export DCF_SPARE_REACH_UM = 150
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# clock tree
# The Liberty fanout limit of 8 binds the tree too, so leaves take eight sinks at most. The tree builder
# takes the clock gates for macros and by default clusters them over 1.5 mm, which gave gated leaves
# 0.6 ns of slew, so gates and macros are clustered within 100 um.
# 16x buffers throughout took 0.23 mm2, so the tree is built of 8x buffers below a 16x root. Repeaters every
# 100 um put 30 buffers between the root and a gate (5.3 ns of insertion at placement). Every 500 um gave
# 3.8 ns, but left branch points driving up to 32 buffers, over the fanout limit, so branch points get
# buffers of their own within 100 um (4.6 ns, no clock net over eight loads).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 500 \
                  -branching_point_buffers_distance 100 \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 100 \
                  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16
export DCF_CLOCK_LEAVES_ALL ?= 0

# Before the tree, each clock port drives a 16x buffer at its pin, and clock gates whose registers spread
# wider than the reach below are split into one gate per group of nearby registers.
export PRE_CTS_TCL = $(DCF_FLOW_DIR)/scripts/cts_pre.tcl
# With a load limit as well, each gate copy drives at most that many registers, and one with more than
# DCF_CLOCK_GATE_DIRECT gets a buffer of its own (runs/clock_tree_split.rst).
export DCF_CLOCK_GATE_REACH_UM ?= 60
export DCF_CLOCK_GATE_LOADS ?= 8
export DCF_CLOCK_GATE_DIRECT ?= 4
export DCF_CLOCK_GATE_BUFFER = sg13g2_buf_4

# The copies of one gate take their enable through a 4x buffer per group of up to eight within 300 um.
export DCF_CLOCK_ENABLE_REACH_UM = 300
export DCF_CLOCK_ENABLE_BUFFER = sg13g2_buf_4

# A planned trunk from the port along lane 1's channel, through the gap beside lane 1's threshold macro to
# the other channels, and in halves along each channel to 24 taps, under which the tree builder works
# alone. With gates of at most eight registers and leaf balance it gave 0.47 ns of register spread at the
# slow corner against 1.04 for the split gates alone, and 107 hold endpoints at global route against 1,216
# (runs/clock_tree_split.rst, runs/route_pass5.rst).
export DCF_CLOCK_TRUNK ?= 1
export DCF_CLOCK_TRUNK_CELL = sg13g2_buf_16
export DCF_CLOCK_TRUNK_REPEAT_UM = 800

# Leaves whose registers arrive more than the tolerance before the median get a chain of 1x buffers.
export DCF_CLOCK_BALANCE ?= 1
export DCF_CLOCK_BALANCE_CELL = sg13g2_buf_1
export DCF_CLOCK_BALANCE_LAST_CELL = sg13g2_buf_2
export DCF_CLOCK_BALANCE_TOLERANCE_NS = 0.1
export DCF_CLOCK_BALANCE_STAGE_NS = 0.12
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DCF_FLOW_DIR)/scripts/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.05

# The APB tree is delayed to the core tree's mean arrival for scan test.
export DCF_APB_DELAY_CELL = sg13g2_dlygate4sd3_1
export DCF_APB_DELAY_TOLERANCE_NS = 0.15


# global route
# With 170 um channels a few hundred gcells stayed over capacity after the router's extra iterations, which
# took longer than detailed routing needs to resolve them, so global routing may end with them left.
export PRE_GLOBAL_ROUTE_TCL = $(DCF_FLOW_DIR)/scripts/grt_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# The flow's own repair at global route took an hour on this design and then stopped the router in its
# incremental pass (GRT-0183, heap underflow during 3D maze routing). It is replaced by a hook that buffers
# against the global routes and repairs setup in a few passes, with the clock tree's non-default rules
# taken off before routing. Antennas are repaired in the hook too, with a margin.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DCF_FLOW_DIR)/scripts/grt_repair.tcl
export DCF_GRT_SETUP_PASSES = 3
export DCF_ANTENNA_MARGIN_PCT = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Fillers only: decap cells are placed before detailed routing, and as fillers after it they break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Decap cells of 4.5% of the standard-cell area beside the clock buffers and in the lanes' arithmetic and
# the inverter, before detailed routing, and via cuts of different nets kept 0.23 um apart.
export DCF_DECAP_SHARE = 0.045
export DCF_DECAP_INSTANCES = g_lane*.u_lane.u_accum* g_lane*.u_lane.u_stat* g_lane*.u_lane.u_class* u_inverter*
export PRE_DETAIL_ROUTE_TCL = $(DCF_FLOW_DIR)/scripts/route_pre.tcl

# detailed route
# The router's last iterations each take minutes on this die and clear a handful of markers, so it stops
# at 30; what remains is reported by the sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 30

# The flow's own antenna repair after detailed routing needs free sites for its diodes, and the decap and
# filler cells placed before routing leave none (DPL-0036 on 152 diodes), so it is off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Instead, the hook after detailed routing takes out the decap and filler cells next to each gate pin over
# the ratio less the margin, places diodes there, destroys those nets' wires and routes them again, in up to
# two rounds of about 50 minutes each. On pass4a's routes one round took 63 nets to 4 (runs/antenna_post_route.rst).
export POST_DETAIL_ROUTE_TCL = $(DCF_FLOW_DIR)/scripts/route_post.tcl
export DCF_ANTENNA_ROUNDS = 2

# ECO on the routed database
# Repair against the extracted wires, legalize only new and resized cells, and route the nets they touch.
export DCF_ECO_PARASITICS ?= extracted
export DCF_ECO_SETUP_PASSES = 10
export DCF_ECO_HOLD_MARGIN_NS = 0.05

# Sign-off limits clock edges at the registers to 150 ps at the typical corner, about 185 ps at the slow.
export DCF_ECO_CLOCK_SLEW_NS = 0.16

# Macro input pins allow 0.595 ns. The ECO's own buffers are routed after its repair, and their detours took
# 8 address pins 0.07 to 0.12 ns over (run s5), so drivers of pins over 0.45 ns are upsized.
export DCF_ECO_MACRO_SLEW_NS = 0.45
