TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(TOP_ROOT)/flow/common/orfs.mk

TOP_BUILD ?= $(TOP_ROOT)/build/gbx_top
TOP_RESULTS = $(TOP_BUILD)/results
TOP_FLOW = $(call orfs_make,$(TOP_ROOT)/flow/gbx_top/config.mk,$(TOP_BUILD))

# Each target restarts from the database of the stage before and builds that
# stage only if its database is missing.
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-finish top-place-congestion

top-synth:
	mkdir -p $(TOP_BUILD)
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) do-yosys-canonicalize do-yosys
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/gbx_top/synth_scan.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	$(TOP_FLOW) do-1_synth

$(TOP_RESULTS)/1_synth.odb:
	$(MAKE) -f $(TOP_ROOT)/flow/gbx_top/top.mk top-synth

# the floorplan ends with the proof of the pool macros' pin access and grid
top-floorplan: | $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW) do-floorplan
	RESULTS_DIR=$(TOP_RESULTS) openroad -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(TOP_BUILD)/logs/2_5_macro_access.log $(TOP_ROOT)/flow/gbx_top/macro_access.tcl

$(TOP_RESULTS)/2_floorplan.odb:
	$(MAKE) -f $(TOP_ROOT)/flow/gbx_top/top.mk top-floorplan

# the repaired placement stands as the stage's result
top-place: | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	openroad -python -exit $(TOP_ROOT)/flow/common/layout_png.py \
	  $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/reports/placed.png 2

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) -f $(TOP_ROOT)/flow/gbx_top/top.mk top-place

# the tree and its functional repair (cts_post.tcl), then scan-shift hold
# in the shift mode's constraints (shift_hold.tcl)
top-cts: | $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_shift \
	  SHIFT_INPUT=4_1_cts.odb SHIFT_OUTPUT=4_2_cts_shift.odb SHIFT_HOLD_MARGIN=10 \
	  SHIFT_SDC=$(TOP_ROOT)/constraints/gbx_top/shift.sdc
	cp $(TOP_RESULTS)/4_2_cts_shift.odb $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) -f $(TOP_ROOT)/flow/gbx_top/top.mk top-cts

# global route by the level's own script: the copies' clock pins balanced
# again on its parasitics (grt.tcl); with TOP_GRT_REPAIR=1 (the default
# since run top-10), a second global route and a repair of slew, load, the
# worst quarter of the setup endpoints and hold on its parasitics, in a
# session of its own (grt_repair.tcl); TOP_GRT_REPAIR=0 leaves it out
TOP_GRT_REPAIR ?= 1

top-grt: | $(TOP_RESULTS)/4_cts.odb
	[ -f $(TOP_RESULTS)/5_1_grt_balance.odb ] || \
	  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/gbx_top/grt.tcl RUN_LOG_NAME_STEM=5_1_grt
	if [ "$(TOP_GRT_REPAIR)" = 1 ]; then \
	  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/gbx_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair; \
	else \
	  cp $(TOP_RESULTS)/5_1_grt_balance.odb $(TOP_RESULTS)/5_1_grt.odb; \
	  cp $(TOP_RESULTS)/5_1_grt_balance.sdc $(TOP_RESULTS)/5_1_grt.sdc; \
	fi

$(TOP_RESULTS)/5_1_grt.odb:
	$(MAKE) -f $(TOP_ROOT)/flow/gbx_top/top.mk top-grt

# the flow's detailed route and filler
top-route: | $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) -f $(TOP_ROOT)/flow/gbx_top/top.mk top-route

# ECO on the routed top by the partition's own steps (flow/gbx_port/eco.tcl
# with the top's constraints): the routed wires' parasitics, one repair
# session a mode and corner, a route of the nets that the repairs touched in
# attempts, every other wire kept, and after the rounds a hold round and a
# hold trim. The first route stays as 5_route_first.odb and the ECO's result
# becomes 5_route.odb. On run top-11's routed database a round's extraction
# and seven repair sessions took 53 minutes at 4 threads, about 8 minutes
# and 5.4 GB a session. Its route of 5,276 touched nets around 49,159 kept
# ones held 21 to 25 GB at 8 threads, and its first pass took 20 minutes and
# left 93,865 markers (the first route's own first pass: 14,654).
TOP_ECO_ROUNDS ?= 1 2
# the routed database the first of TOP_ECO_ROUNDS starts from (a later round's
# result, with TOP_ECO_ROUNDS naming the rounds after it, continues a stopped ECO)
TOP_ECO_START ?= 5_route_first.odb
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_SLEW_MARGIN ?= 10
TOP_ECO_TRIM_SETUP_LIMIT ?= 50
TOP_ECO_ROUTE_PASSES ?= 20
TOP_ECO_ROUTE_ATTEMPTS ?= 4
TOP_ECO_ROUTE_THREADS ?= $(FLOW_THREADS)

# Capture is left out of the repair sessions and the hold lists. Its hold
# misses at the top (run top-11: -562.4 ps at SS and -369.2 ps at FF on about
# 4,360 endpoints, the lane inputs into the copies) come from the port
# budgets' reference in capture, and hold buffers for them would sit on the
# same lane paths that func times at clk_port.
TOP_ECO_SESSIONS ?= trim:slow+fast func:slow shift:slow mbist:slow func:fast shift:fast mbist:fast
# the last round repairs at FF first and ends with the SS sessions, as the
# partition's does
TOP_ECO_LAST_SESSIONS ?= trim:slow+fast func:fast shift:fast mbist:fast mbist:slow shift:slow func:slow

# A copy has 3,270 pins, so the route step does not route every net of a
# copy that one touched net reaches (ECO_MACRO_NETS=0); a pin without access
# point still brings its net into the next attempt. The level's TT corner
# would read the copies' SS view (ADDITIONAL_LIBS), so the hold lists at TT
# get the typical view here.
TOP_ECO_RUN = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/gbx_port/eco.tcl \
  PORT_CONSTRAINTS=$(TOP_ROOT)/constraints/gbx_top ECO_MACRO_NETS=0 \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(POOL_LIBS) $$(PORT_ABSTRACT)/gbx_port_typical.lib' \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_TRIM_SETUP_LIMIT=$(TOP_ECO_TRIM_SETUP_LIMIT)

# The copies' clock balance stays: the tree's buffers are dont_touch through
# the ECO, and after each repair session and at the end the tree's cells and
# the wires between them are compared with the first route (eco_clock.tcl).
TOP_ECO_CLOCK = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/gbx_top/eco_clock.tcl

# the route of one round's touched nets, in attempts (shell variables round
# and session_input)
TOP_ECO_ROUTE = for attempt in $$(seq 1 $(TOP_ECO_ROUTE_ATTEMPTS)); do \
	    $(TOP_ECO_RUN) NUM_CORES=$(TOP_ECO_ROUTE_THREADS) RUN_LOG_NAME_STEM=5_4_eco_$${round}_route ECO_STEP=route \
	      DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_PASSES) \
	      ECO_INPUT=$$session_input ECO_OUTPUT=5_4_eco_$$round.odb && break; \
	    cp $(TOP_BUILD)/logs/5_4_eco_$${round}_route.log $(TOP_BUILD)/logs/5_4_eco_$${round}_route_$$attempt.log; \
	    grep -o 'DRT-1231\] Pin [^ ]* does not' $(TOP_BUILD)/logs/5_4_eco_$${round}_route.log | cut -d' ' -f3 \
	      >> $(TOP_RESULTS)/eco_access_pins.txt; \
	    grep -q 'DRT-1231\|FLW-0842' $(TOP_BUILD)/logs/5_4_eco_$${round}_route.log || exit 1; \
	    [ $$attempt -lt $(TOP_ECO_ROUTE_ATTEMPTS) ] || exit 1; \
	  done; \
	  $(TOP_ECO_CLOCK) RUN_LOG_NAME_STEM=5_4_eco_$${round}_clock ECO_CLOCK_STEP=check ECO_INPUT=5_4_eco_$$round.odb || exit 1

# the hold round (TOP_ECO_HOLD_FIX=1): the hold lists of TOP_ECO_HOLD_MODES at SS,
# TT and FF, one corner's modes side by side on one thread each, then the
# buffers at SS where func setup keeps TOP_ECO_HOLDFIX_SETUP_MARGIN, their
# route, and the trim of those that then miss SS setup
TOP_ECO_HOLD_FIX ?= 1
TOP_ECO_HOLD_MODES ?= func mbist shift
TOP_ECO_HOLDFIX_SETUP_MARGIN ?= 5

.PHONY: top-eco top-eco-report

top-eco: | $(TOP_RESULTS)/5_route.odb
	if [ ! -f $(TOP_RESULTS)/5_route_first.odb ] || \
	   { [ -f $(TOP_RESULTS)/5_4_eco.odb ] && ! cmp -s $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco.odb; }; then \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_first.odb; \
	fi
	input=$(TOP_ECO_START); \
	if [ $$input = 5_route_first.odb ]; then \
	  $(TOP_ECO_CLOCK) RUN_LOG_NAME_STEM=5_4_eco_clock ECO_CLOCK_STEP=protect \
	    ECO_INPUT=$$input ECO_OUTPUT=5_4_eco_0.odb || exit 1; \
	  input=5_4_eco_0.odb; \
	fi; \
	for round in $(TOP_ECO_ROUNDS); do \
	  $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_$${round}_extract ECO_STEP=extract \
	    ECO_INPUT=$$input ECO_OUTPUT=none || exit 1; \
	  sessions="$(TOP_ECO_SESSIONS)"; \
	  [ $$round = $(lastword $(TOP_ECO_ROUNDS)) ] && sessions="$(TOP_ECO_LAST_SESSIONS)"; \
	  session_input=$$input; step=0; \
	  for session in $$sessions; do \
	    mode=$${session%:*}; corner=$${session#*:}; step=$$((step + 1)); \
	    $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_$${round}_$${mode}_$${corner/+/_} ECO_STEP=repair ECO_MODE=$$mode \
	      CORNERS="$${corner/+/ }" ECO_INPUT=$$session_input ECO_OUTPUT=5_4_eco_$${round}_$$step.odb || exit 1; \
	    $(TOP_ECO_CLOCK) RUN_LOG_NAME_STEM=5_4_eco_$${round}_$${step}_clock ECO_CLOCK_STEP=check \
	      ECO_INPUT=5_4_eco_$${round}_$$step.odb || exit 1; \
	    session_input=5_4_eco_$${round}_$$step.odb; \
	  done; \
	  rm -f $(TOP_RESULTS)/eco_access_pins.txt $(TOP_RESULTS)/eco_marker_nets.txt; \
	  $(TOP_ECO_ROUTE); \
	  input=5_4_eco_$$round.odb; \
	done; \
	if [ "$(TOP_ECO_HOLD_FIX)" = 1 ]; then \
	  round=h; \
	  $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_h_extract ECO_STEP=extract ECO_INPUT=$$input ECO_OUTPUT=none || exit 1; \
	  rm -f $(TOP_RESULTS)/eco_hold_*.txt; \
	  for corner in slow typical fast; do \
	    for mode in $(TOP_ECO_HOLD_MODES); do \
	      $(TOP_ECO_RUN) NUM_CORES=1 RUN_LOG_NAME_STEM=5_4_eco_h_list_$${mode}_$$corner ECO_STEP=holdlist ECO_MODE=$$mode \
	        CORNERS=$$corner ECO_INPUT=$$input ECO_OUTPUT=none & \
	    done; \
	    for mode in $(TOP_ECO_HOLD_MODES); do wait -n || exit 1; done; \
	  done; \
	  $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_h_fix ECO_STEP=repair ECO_MODE=holdfix CORNERS=slow \
	    ECO_HOLDFIX_SETUP_MARGIN=$(TOP_ECO_HOLDFIX_SETUP_MARGIN) ECO_INPUT=$$input ECO_OUTPUT=5_4_eco_h_1.odb || exit 1; \
	  rm -f $(TOP_RESULTS)/eco_access_pins.txt $(TOP_RESULTS)/eco_marker_nets.txt; \
	  session_input=5_4_eco_h_1.odb; \
	  $(TOP_ECO_ROUTE); \
	  input=5_4_eco_h.odb; \
	  $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_t_extract ECO_STEP=extract ECO_INPUT=$$input ECO_OUTPUT=none || exit 1; \
	  $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_t_trim ECO_STEP=repair ECO_MODE=holdtrim CORNERS=slow \
	    ECO_INPUT=$$input ECO_OUTPUT=5_4_eco_t_1.odb || exit 1; \
	  if grep -q 'ECO holdtrim: .* [1-9][0-9]* taken out' $(TOP_BUILD)/logs/5_4_eco_t_trim.log; then \
	    rm -f $(TOP_RESULTS)/eco_access_pins.txt $(TOP_RESULTS)/eco_marker_nets.txt; \
	    round=t; session_input=5_4_eco_t_1.odb; \
	    $(TOP_ECO_ROUTE); \
	    input=5_4_eco_t.odb; \
	  fi; \
	fi; \
	$(TOP_ECO_CLOCK) RUN_LOG_NAME_STEM=5_4_eco_release ECO_CLOCK_STEP=release \
	  ECO_INPUT=$$input ECO_OUTPUT=5_4_eco.odb || exit 1
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb

# the ECO's result timed one mode and corner a session
top-eco-report: | $(TOP_RESULTS)/5_4_eco.odb
	$(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_report_extract ECO_STEP=extract ECO_INPUT=5_4_eco.odb ECO_OUTPUT=none
	for mode in func shift mbist capture; do \
	  for corner in slow fast; do \
	    $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_report_$${mode}_$$corner ECO_STEP=report ECO_MODE=$$mode \
	      CORNERS=$$corner ECO_INPUT=5_4_eco.odb ECO_OUTPUT=none || exit 1; \
	  done; \
	done

$(TOP_RESULTS)/5_4_eco.odb:
	$(MAKE) -f $(TOP_ROOT)/flow/gbx_top/top.mk top-eco

# the finish starts from the ECO's result; TOP_ECO=0 finishes the first
# route as it is
TOP_ECO ?= 1

top-finish: | $(TOP_RESULTS)/$(if $(filter 1,$(TOP_ECO)),5_4_eco.odb,5_route.odb)
	$(TOP_FLOW) do-finish do-gds
	openroad -python -exit $(TOP_ROOT)/flow/common/layout_png.py \
	  $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/reports/final.png 2

# the placed top's global route, judged before the tree step
# (place_congestion.tcl); it writes only its report and log
top-place-congestion: | $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/gbx_top/place_congestion.tcl RUN_LOG_NAME_STEM=3_7_place_congestion
