IR_SPREAD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

IR_SPREAD_BUILD ?= $(IR_SPREAD_ROOT)/build/ir_spread
IR_SPREAD_ODB ?= $(IR_SPREAD_ROOT)/build/gbx_top/results/6_final.odb
IR_SPREAD_TOML ?= $(IR_SPREAD_ROOT)/signoff/gbx_top.toml
IR_SPREAD_THREADS ?= 4
IR_SPREAD_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -exit -no_splash -threads $(IR_SPREAD_THREADS) $(IR_SPREAD_ROOT)/scripts/ir_spread.tcl

# The fault run keeps the abstract's three-point model (a tap step of 0),
# which puts each copy's whole current into three columns of its straps and
# must read over the limit.
IR_SPREAD_FAULT_ODB ?= $(IR_SPREAD_ODB)

.PHONY: ir-spread ir-spread-fault

ir-spread:
	mkdir -p $(IR_SPREAD_BUILD)/check
	IR_SPREAD_ODB=$(IR_SPREAD_ODB) IR_SPREAD_TOML=$(IR_SPREAD_TOML) IR_SPREAD_OUT=$(IR_SPREAD_BUILD)/check \
	  $(IR_SPREAD_RUN) > $(IR_SPREAD_BUILD)/check.log 2>&1; \
	status=$$?; \
	grep '^ir_spread: \(VDD\|VSS\) [0-9]\|ERROR' $(IR_SPREAD_BUILD)/check.log; \
	exit $$status

ir-spread-fault:
	mkdir -p $(IR_SPREAD_BUILD)/fault
	IR_SPREAD_ODB=$(IR_SPREAD_FAULT_ODB) IR_SPREAD_TOML=$(IR_SPREAD_TOML) IR_SPREAD_TAP_STEP=0 \
	  IR_SPREAD_OUT=$(IR_SPREAD_BUILD)/fault $(IR_SPREAD_RUN) > $(IR_SPREAD_BUILD)/fault.log 2>&1; \
	status=$$?; \
	grep '^ir_spread: \(VDD\|VSS\) [0-9]\|ERROR' $(IR_SPREAD_BUILD)/fault.log; \
	[ $$status -eq 1 ] && grep -q '^ir_spread: \(VDD\|VSS\) .* over the limit' $(IR_SPREAD_BUILD)/fault.log
