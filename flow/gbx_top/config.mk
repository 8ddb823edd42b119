export FLOW_LEVEL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON := $(abspath $(FLOW_LEVEL)/../common)
PROJECT_ROOT := $(abspath $(FLOW_LEVEL)/../..)

include $(FLOW_COMMON)/asap7.mk
export LAYER_PARASITICS_FILE = $(FLOW_LEVEL)/parasitics.tcl

export DESIGN_NAME = gbx_top
export DESIGN_NICKNAME = gbx_top

# the partition comes as its abstract: a LEF and one Liberty view a corner
PORT_ABSTRACT ?= $(PROJECT_ROOT)/build/gbx_port/abstract
export PORT_LEF = $(PORT_ABSTRACT)/gbx_port.lef
# the copies' layout, merged into the top's GDS
PORT_GDS ?= $(PROJECT_ROOT)/build/gbx_port/results/6_final.gds
export ADDITIONAL_GDS = $(PORT_GDS)
PORT_LIB_SLOW = $(PORT_ABSTRACT)/gbx_port_slow.lib
PORT_LIB_FAST = $(PORT_ABSTRACT)/gbx_port_fast.lib
export PORT_LIB_SLOW_FILE = $(PORT_LIB_SLOW)
POOL_MACROS = fakeram7_256x256 fakeram7_256x32
POOL_LIBS = $(foreach m,$(POOL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# synthesis: the partition is a black box from its Liberty view
RTL = $(PROJECT_ROOT)/rtl
export VERILOG_FILES ?= $(wildcard $(RTL)/lib/*.sv) $(RTL)/gbx_top.sv \
  $(filter-out $(RTL)/gbx_port%.sv $(RTL)/gbx_tx%.sv $(RTL)/gbx_rx%.sv $(RTL)/gbx_wrapper.sv, \
    $(wildcard $(RTL)/gbx_*.sv))
export CONSTRAINTS_SDC ?= $(PROJECT_ROOT)/constraints/gbx_top/func.sdc
export SDC_FILE = $(CONSTRAINTS_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 941.2
export ADDITIONAL_LEFS = $(foreach m,$(POOL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PORT_LEF)
export ADDITIONAL_LIBS = $(POOL_LIBS) $(PORT_LIB_SLOW)

# corners: each corner gets the partition's view of that corner
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(POOL_LIBS) $(PORT_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(POOL_LIBS) $(PORT_LIB_FAST)

# floorplan: outline, partitions, pool, pins, rows and grid follow from the
# partition's LEF (outline.tcl)
export DIE_AREA = $(shell tclsh $(FLOW_LEVEL)/outline.tcl die $(PORT_LEF))
export CORE_AREA = $(shell tclsh $(FLOW_LEVEL)/outline.tcl core $(PORT_LEF))
export PRE_FLOORPLAN_TCL = $(FLOW_LEVEL)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LEVEL)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_LEVEL)/pins.tcl
export TAPCELL_TCL = $(FLOW_LEVEL)/tapcell.tcl
# regions for the interface units and the clk_port side of the configuration
# and status, from the cut rows until detailed placement (regions.tcl)
export POST_TAPCELL_TCL = $(FLOW_LEVEL)/regions.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_LEVEL)/regions.tcl
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LEVEL)/pins_clear.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08

# scan: the top's registers close the eight chains that run through the copies
export SCAN_CHAINS = 8
export SCAN_ENABLE_PORT = test_scan_en
export TEST_MODE_PORT = test_mode
export SCAN_TEST_CLOCK = tck
export SCAN_TOP_ANCHORS = *chain_top_end*
export SCAN_SYNC_FIRST = sync.*stage.*\[0\]

# placement: the strip's cells are few and spread, and the copies' macro
# obstructions make the placer's congestion estimate meaningless over them
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/place_global.tcl
# The placement's resize can put a repeater of a net that crosses the pool
# pair over the macros, beyond the legalizer's default reach of 500 sites:
# run top-21's first detailed placement stopped on four BUFx16f wire buffers
# at x = 278.6 um over pool macro 0 (DPL-0036), 26 um and more from the rows.
# The reach is that of legalize_near_nets' second try (static_nets.tcl).
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 600}
# a cell density cap in percent beside the band under the pool pair
# (tapcell.tcl); 0 leaves the columns uncapped
export TOP_POOL_EDGE_DENSITY ?= 0
# um of rows above the copies in which units 1 and 2 span their copy's whole
# width, the pool pair's column included (regions.tcl); 0 keeps them out of
# the column (run top-17: 15 against 0, 699 against 1,475 tracks of
# overflow in the placed top's global route)
export TOP_UNIT_POOL_ROWS ?= 15
# 1 moves the registers that feed several copies to the centre of their
# loads after global placement (place_global.tcl); off since run top-11's
# trial, where it crowded the corridor under the pool macros
export TOP_CENTRE_SHARED ?= 0
# registers moved to the median of their loads after global placement
# (place_global.tcl): the core reset, which crosses the strip
export TOP_CENTRE_REGISTERS ?= rst_core_n*
# the fabric inputs' port buffer, on the row nearest the pin (place_global.tcl)
export TOP_FABRIC_INPUT_BUFFER ?= BUFx12f_ASAP7_75t_L
# rows of the fabric band under the pool pair (tapcell.tcl, fabric_band.tcl)
# and its port buffers: an input's drives its copy pin beside it, an
# output's the net up to the north edge and the pin's load there. Run
# top-21 had 274 inputs and 255 outputs over a band of 12 rows, some 40
# pins in every 5 um, whose buffers filled about a third of it. The band is
# off (0 rows): in run top-21's global route the pins in the pair's middle
# ran straight down on M5 or M7, but those near the pair's pin edges
# detoured 50 to 110 um on M6, and with the fabric's BUFx2 driving the
# whole net the worst missed setup by 279.3 ps before the repair (run
# top-20, port buffers at the pair's corner: 53.9 ps).
export TOP_FABRIC_BAND_ROWS ?= 0
export TOP_FABRIC_BAND_INPUT ?= BUFx4f_ASAP7_75t_L
export TOP_FABRIC_BAND_OUTPUT ?= BUFx8_ASAP7_75t_L
# static control nets, each with a tree of its own before any other repair
# (static_nets.tcl); the registers are named by pattern
export TOP_STATIC_PORTS = test_mode test_scan_en rst_port_n rst_fab_n \
  test_wrstn test_selectwir test_shiftwr test_capturewr test_updatewr
export TOP_STATIC_REGISTERS = rst_core_n* u_interface*.rst_port_n* u_interface*.rst_unit_n* port_reset* u_reset_sync.* \
  u_sync_port_reset.* u_cfg.u_sync_fab_reset.*
export TOP_STATIC_WIRE_LENGTH ?= 100
# slew and load margin of the placement's repairs, in percent
export TOP_PLACE_SLEW_MARGIN ?= 20
export SLEW_MARGIN = $(TOP_PLACE_SLEW_MARGIN)
export CAP_MARGIN = $(TOP_PLACE_SLEW_MARGIN)
# a cell further than this (um) from every pin it shares a net with after
# legalization is sent back towards them
export TOP_STRAY_DISTANCE ?= 50
export PRE_RESIZE_TCL = $(FLOW_LEVEL)/place_resize_pre.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LEVEL)/place_repair_pre.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LEVEL)/place_repair.tcl

# routing: signals up to M7, M8 and M9 carry the grid only
export MAX_ROUTING_LAYER = M7
# First full pass: the top reaches a GDS however dirty, and what is left
# shows at sign-off. Global routing may end with overflow (run top-3: about
# 10,000 gcells over copies 1 and 2 with no vertical capacity, crossed by
# hold-buffer and pool clock-branch nets, barely falling over 10 extra
# iterations; run top-4, with a third of the hold buffers: 311), and
# detailed routing stops after nine passes (two in run top-3).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The global routes after the tree give the worst 5% of nets by slack the
# first claim on resources and put them on the layers of least resistance.
# On run top-19's repaired database a route with them read -35.9 ps (TNS
# -0.6 ns) against -91.3 ps (TNS -3.5 ns) without, and four fabric inputs
# over the pool pair +19.7 to +50.3 ps against -28.3 to +27.6 ps, for 619
# against 630 tracks of overflow.
export TOP_GRT_TIMING_ARGS ?= -critical_nets_percentage 5 -resistance_aware
# the repair on the global route's parasitics (grt_repair.tcl, off with
# make top-grt TOP_GRT_REPAIR=0), margins in ps
export TOP_GRT_SLEW_MARGIN ?= 10
export TOP_GRT_SETUP_MARGIN ?= 10
export TOP_GRT_SETUP_MOVES ?= 300
export TOP_GRT_SETUP_TNS ?= 25
export TOP_GRT_SETUP_PASSES ?= 20
export TOP_GRT_HOLD_MARGIN ?= 10
export DETAILED_ROUTE_ARGS = -droute_end_iter 8 -drc_report_iter_step 1 -verbose 1

# clock tree: the SDC is read again after the tree, under a name of its own
# because the flow unsets SDC_FILE by then
export PRE_CTS_TCL = $(FLOW_LEVEL)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_LEVEL)/cts_post.tcl
export TOP_FLOW_SDC = $(CONSTRAINTS_SDC)
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The builder leaves the copies' insertion delay out: given it, it delayed
# the pool's gated bus registers by about 500 ps behind their gates (run
# top-3). The hooks bring the top's registers to the copies' registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -no_insertion_delay
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_CTS_REPAIR_TIMING = 1
# rounds of one buffer at each early copy's clock pin, after the tree step's
# and the global route's balance, until the copies' registers come within
# 14 ps of the top registers' mean (clock_balance.tcl)
export TOP_FOLLOW_ROUNDS ?= 4
# Clock gates balanced ahead of the copies' registers, in ps
# (clock_tree.tcl). On run top-18's balanced tree (placement parasitics)
# the units' spill registers held the copies' data by -60 to +40 ps at FF
# with 660 ps of setup slack at SS, and the merge registers they feed held
# by +20 ps or more but for 14 bits, so a 40 ps lead leaves about 180
# endpoints to the hold repair instead of 1,194.
export GATE_CLOCK_LEADS ?= *u_interface*u_spill_gate* 40
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 0

# the fabric band's blockages go before the filler (fill_pre.tcl)
export PRE_FILLCELL_TCL = $(FLOW_LEVEL)/fill_pre.tcl

# finishing
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_LEVEL)/final_report_pre.tcl
