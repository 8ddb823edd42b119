export FLOW_LEVEL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON := $(abspath $(FLOW_LEVEL)/../common)
PROJECT_ROOT := $(abspath $(FLOW_LEVEL)/../..)

include $(FLOW_COMMON)/asap7.mk

export DESIGN_NAME = gbx_port
export DESIGN_NICKNAME = gbx_port

RTL = $(PROJECT_ROOT)/rtl
export VERILOG_FILES ?= $(filter-out $(RTL)/lib/gbx_pool_ram.sv,$(wildcard $(RTL)/lib/*.sv)) \
  $(RTL)/gbx_port.sv $(wildcard $(RTL)/gbx_tx*.sv $(RTL)/gbx_rx*.sv \
  $(RTL)/gbx_wrapper*.sv $(RTL)/gbx_port_mbist*.sv)
export CONSTRAINTS_SDC ?= $(PROJECT_ROOT)/constraints/gbx_port/func.sdc
export SDC_FILE = $(CONSTRAINTS_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 941.2

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
export POST_SYNTH_TCL = $(FLOW_LEVEL)/synth.tcl

# floorplan: the core holds the synthesized cells (5,690 um2) and the nine
# macros (2,528 um2) at 52%, in the aspect of the plan (125 x 108)
export DIE_AREA = 0 0 137.106 118.8
export CORE_AREA = 1.08 1.08 136.026 117.72
export PRE_FLOORPLAN_TCL = $(FLOW_LEVEL)/floorplan_pre.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LEVEL)/pdn_post.tcl

# scan
export SCAN_CHAINS = 8
export SCAN_ENABLE_PORT = test_scan_en
export SCAN_TEST_CLOCK = tck
export SCAN_OTHER_PORTS = ^(clk_port|tck|rst_port_n|test_.*)$$
export SCAN_WRAP_ANCHORS = *chain_wrap_end*
export SCAN_CORE_ANCHORS = *chain_core_end*
export SCAN_SYNC_FIRST = sync.*stage.*\[0\]

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/place_global.tcl
export PRE_RESIZE_TCL = $(FLOW_LEVEL)/place_resize_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LEVEL)/place_detail.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LEVEL)/place_repair.tcl
# Run port-6 missed setup by 21.6 ps at sign-off with no margin here.
export SETUP_SLACK_MARGIN = 10
# Run port-6 ended eight pins over the slew limit at SS (343 ps against 320)
# with the platform's margin: repair_design keeps 15% below the limits.
export SLEW_MARGIN = 15

# clock tree
export PRE_CTS_TCL = $(FLOW_LEVEL)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_LEVEL)/cts_post.tcl
export PORT_FLOW_SDC = $(CONSTRAINTS_SDC)
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_CTS_REPAIR_TIMING = 1
# Run port-6 missed hold by 8.7 ps at FF at sign-off with no margin here, and
# flat timing reads hold inside a block some 5 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 15

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/grt_pre.tcl
# Timing is repaired after the tree (with the margins above), not after
# global routing: in run port-7 the repair there (205 hold buffers, 286
# cells resized) was legalized with 9% more wire and the incremental route
# that followed had not ended after 30 minutes on one thread.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1
