HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

HANDOFF ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/gbx_top
# slack read back against sign-off's, in ps
HANDOFF_TOLERANCE ?= 3

HANDOFF_PORT_ABSTRACT = $(PORT_BUILD)/abstract
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift mbist capture

HANDOFF_FILES = \
  $(foreach level,gbx_port gbx_top,$(foreach kind,odb gds v lef,$(HANDOFF)/$(level).$(kind))) \
  $(foreach level,gbx_port gbx_top,$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef)) \
  $(foreach level,gbx_port gbx_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))

# the view sessions run the top's ORFS configuration, logs in the work folder
HANDOFF_FLOW = $(call orfs_make,$(HANDOFF_ROOT)/flow/gbx_top/config.mk,$(HANDOFF_WORK)) \
  RUN_SCRIPT=$(HANDOFF_ROOT)/flow/gbx_top/views.tcl VIEWS_OUTPUT=$(HANDOFF) VIEWS_WORK=$(HANDOFF_WORK) \
  VIEWS_PORT_ABSTRACT=$(HANDOFF_PORT_ABSTRACT) VIEWS_SDC=$(HANDOFF_ROOT)/constraints/gbx_top/func.sdc

.PHONY: handoff-layouts handoff-views handoff-readback handoff-readback-fault

# layouts and the partition's abstract, each built only if it is missing
$(TOP_RESULTS)/6_final.odb:
	$(MAKE) top-finish

$(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v: | $(TOP_RESULTS)/6_final.odb
$(PORT_RESULTS)/6_final.gds $(PORT_RESULTS)/6_final.v: | $(PORT_RESULTS)/6_final.odb
$(HANDOFF_PORT_ABSTRACT)/gbx_port_%.lib: | $(HANDOFF_PORT_ABSTRACT)/gbx_port.lef

handoff-layouts: | $(PORT_RESULTS)/6_final.odb $(HANDOFF_PORT_ABSTRACT)/gbx_port.lef $(TOP_RESULTS)/6_final.odb

# databases, GDS and netlists as the flows wrote them
$(HANDOFF)/gbx_port.%: $(PORT_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gbx_top.odb $(HANDOFF)/gbx_top.gds $(HANDOFF)/gbx_top.v: $(HANDOFF)/gbx_top.%: $(TOP_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# the partition's abstract
$(HANDOFF)/gbx_port.lef: $(HANDOFF_PORT_ABSTRACT)/gbx_port.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gbx_port_%.lib: $(HANDOFF_PORT_ABSTRACT)/gbx_port_%.lib
	mkdir -p $(@D)
	cp $< $@

# constraints of each mode
$(HANDOFF)/gbx_port_%.sdc: $(HANDOFF_ROOT)/constraints/gbx_port/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gbx_top_%.sdc: $(HANDOFF_ROOT)/constraints/gbx_top/%.sdc
	mkdir -p $(@D)
	cp $< $@

# One session a corner and level, so that each view has its own corner's
# delays. The slow session of the top also writes its LEF.
$(HANDOFF)/gbx_port_%.spef: $(PORT_RESULTS)/6_final.odb $(HANDOFF_ROOT)/flow/gbx_top/views.tcl
	$(HANDOFF_FLOW) run RUN_LOG_NAME_STEM=views_gbx_port_$* VIEWS_LEVEL=gbx_port VIEWS_CORNER=$* \
	  VIEWS_SOURCE=$(PORT_RESULTS)

$(HANDOFF)/gbx_top_%.spef $(HANDOFF)/gbx_top_%.lib: $(TOP_RESULTS)/6_final.odb $(HANDOFF_ROOT)/flow/gbx_top/views.tcl \
    $(HANDOFF_PORT_ABSTRACT)/gbx_port_%.lib $(HANDOFF_ROOT)/constraints/gbx_top/func.sdc
	$(HANDOFF_FLOW) run RUN_LOG_NAME_STEM=views_gbx_top_$* VIEWS_LEVEL=gbx_top VIEWS_CORNER=$* \
	  VIEWS_SOURCE=$(TOP_RESULTS)

$(HANDOFF)/gbx_top.lef: $(HANDOFF)/gbx_top_slow.lib

handoff-views: $(HANDOFF_FILES)
	missing=0; \
	for file in $(HANDOFF_FILES); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	exit $$missing

# The top's views read back, one mode and corner a fresh session as in
# sign-off, against sign-off's worst slack of the same layout and
# constraints; the modes of a corner run side by side, one thread each.
HANDOFF_READBACK = HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_splash -threads 1 $(HANDOFF_ROOT)/scripts/handoff_readback.tcl

handoff-readback: handoff-views
	mkdir -p $(HANDOFF_WORK)
	failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_READBACK) \
	      > $(HANDOFF_WORK)/readback_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  for mode in $(HANDOFF_MODES); do wait -n || failed=1; done; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  verdict=PASS; \
	  for corner in $(HANDOFF_CORNERS); do \
	    grep -h '^handoff_readback.*: [PF]A[SI][SL]' $(HANDOFF_WORK)/readback_$${mode}_$$corner.log \
	      || { echo "handoff_readback $$mode $$corner: no verdict"; tail -3 $(HANDOFF_WORK)/readback_$${mode}_$$corner.log; }; \
	    grep -q '^handoff_readback.*: PASS' $(HANDOFF_WORK)/readback_$${mode}_$$corner.log || verdict=FAIL; \
	  done; \
	  echo "handoff_readback $$mode: $$verdict"; \
	  [ $$verdict = PASS ] || failed=1; \
	done; \
	exit $$failed

# A hand-off whose slow SPEF of the top is the partition's must fail the
# read-back of func at the slow corner. The kit's corners share one
# extraction, and the partition's views do not reach the top's worst paths,
# so neither the SPEF nor the partition view of another corner would show.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-readback-fault: handoff-views
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	for file in $(HANDOFF_FILES); do ln -s $$(realpath $$file) $(HANDOFF_FAULT)/; done
	ln -sf $$(realpath $(HANDOFF)/gbx_port_slow.spef) $(HANDOFF_FAULT)/gbx_top_slow.spef
	output=$$(HANDOFF=$(HANDOFF_FAULT) HANDOFF_MODE=func HANDOFF_CORNER=slow $(HANDOFF_READBACK) 2>&1); \
	status=$$?; \
	echo "$$output" | grep '^handoff_readback'; \
	[ $$status -ne 0 ] && echo "$$output" | grep -q '^handoff_readback func slow: setup .*: FAIL$$'
