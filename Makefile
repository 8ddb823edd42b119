# quoich-gbx build: partition flow, top flow, bench, models and sign-off

SHELL := /bin/bash
.PHONY: all handoff model bench mutants early check-floorplan check-floorplan-fault scan-enable-proof scan-enable-proof-fault \
  port-input-proof port-input-proof-fault capture-paths capture-paths-fault flat-timing ir-maps ir-offsets cell-makeup cell-makeup-fault ci signoff clean \
  unit unit-window unit-sts

all: handoff

include flow/gbx_port/port.mk
include flow/gbx_top/top.mk
include scripts/sim.mk
include scripts/ir_spread.mk
include scripts/ir_offsets.mk
include scripts/handoff.mk
include scripts/refill_margin.mk
include scripts/bench_faults.mk
include scripts/unit.mk

# the top reads the partition's abstract
$(TOP_RESULTS)/1_synth.odb: | $(PORT_BUILD)/abstract/gbx_port.lef

$(PORT_BUILD)/abstract/gbx_port.lef:
	$(MAKE) port-abstract

# hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC,
# from the finished layouts, read back against sign-off (scripts/handoff.mk)
handoff: handoff-views handoff-readback

model:
	$(MAKE) -C model

bench:
	signoff run signoff/gbx_port.toml --only lock,design,bench,coverage --out build/signoff-bench/gbx_port
	signoff run signoff/gbx_top.toml --only lock,design,bench,coverage --out build/signoff-bench/gbx_top

mutants:
	signoff run signoff/gbx_port.toml --only mutants -j 4 --out build/signoff-mutants/gbx_port
	signoff run signoff/gbx_top.toml --only mutants -j 6 --out build/signoff-mutants/gbx_top

# The top's chains are stitched in its global placement (place_global.tcl),
# and the bounds on their ends match no path before that, so the top's early
# check reads that stage's database, built here if it is missing.
EARLY_PORT_ODB ?= $(PORT_RESULTS)/3_place.odb
EARLY_TOP_ODB ?= $(TOP_RESULTS)/3_3_place_gp.odb
EARLY_OUT ?= build/signoff-early

$(TOP_RESULTS)/3_3_place_gp.odb: | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

early: | $(EARLY_TOP_ODB)
	signoff run signoff/gbx_port.toml --early $(EARLY_PORT_ODB) --out $(EARLY_OUT)/gbx_port
	signoff run signoff/gbx_top.toml --early $(EARLY_TOP_ODB) --out $(EARLY_OUT)/gbx_top

check-floorplan:
	openroad -exit -no_splash scripts/check_floorplan.tcl

# each bad input must fail the floorplan check on its own item
FAULT_TOP_ODB ?= build/gbx_top/results/3_place.odb

check-floorplan-fault:
	mkdir -p build/tests
	TOP_ODB=$(FAULT_TOP_ODB) openroad -exit -no_splash tests/cases/floorplan_rotated_pool.tcl \
	  > build/tests/floorplan_rotated_pool.log 2>&1
	! TOP_ODB=build/tests/floorplan_rotated_pool.odb openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > build/tests/floorplan_rotated_pool_check.log 2>&1
	grep "^FAIL top macro orientation" build/tests/floorplan_rotated_pool_check.log
	! PORT_CONFIG=tests/cases/floorplan_partition_m7.mk openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > build/tests/floorplan_partition_m7_check.log 2>&1
	grep "^FAIL partition routing layers" build/tests/floorplan_partition_m7_check.log
	TOP_ODB=$(FAULT_TOP_ODB) openroad -exit -no_splash tests/cases/floorplan_sliver_cell.tcl \
	  > build/tests/floorplan_sliver_cell.log 2>&1
	! TOP_ODB=build/tests/floorplan_sliver_cell.odb openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > build/tests/floorplan_sliver_cell_check.log 2>&1
	grep "^FAIL top slivers" build/tests/floorplan_sliver_cell_check.log

# SE of every scan flop, and test_scan_en of every copy, from the level's
# test_scan_en through buffers and an even number of inverters; the fault
# run must fail on its rewired flop
PROOF_PORT_ODB ?= build/gbx_port/results/6_final.odb
PROOF_TOP_ODB ?= build/gbx_top/results/6_final.odb
PROOF = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_splash -threads 1 scripts/scan_enable_proof.tcl

scan-enable-proof:
	failed=0; \
	ODB=$(PROOF_PORT_ODB) LEVEL=gbx_port $(PROOF) || failed=1; \
	ODB=$(PROOF_TOP_ODB) LEVEL=gbx_top $(PROOF) || failed=1; \
	exit $$failed

scan-enable-proof-fault:
	for run in gbx_port:$(PROOF_PORT_ODB) gbx_top:$(PROOF_TOP_ODB); do \
	  output=$$(LEVEL=$${run%%:*} ODB=$${run#*:} EDIT=tests/cases/scan_enable_tied.tcl $(PROOF) 2>&1); \
	  status=$$?; \
	  echo "$$output" | grep '^scan_enable'; \
	  [ $$status -ne 0 ] && echo "$$output" | grep -q ' 1 failed.*reaches port test_mode' || exit 1; \
	done

# every functional input of the partition reaches only scan data inputs and
# clock gate enables, on which the top's shift constraints cut the copies'
# functional inputs; the fault run must fail on a scan input fed from one
PORT_INPUT_PROOF = openroad -exit -no_splash -threads 1 scripts/port_input_proof.tcl

port-input-proof:
	ODB=$(PROOF_PORT_ODB) $(PORT_INPUT_PROOF)

port-input-proof-fault:
	output=$$(ODB=$(PROOF_PORT_ODB) EDIT=tests/cases/port_input_to_scan_in.tcl $(PORT_INPUT_PROOF) 2>&1); \
	status=$$?; \
	echo "$$output" | grep '^port_input'; \
	[ $$status -ne 0 ] && echo "$$output" | grep -q ' 1 failed: {fab_tx_data\[0\] -> '

# the cells of each level by kind, at synthesis and in the final layout; the
# fault run must fail on a missing database and on a buffer that no step of
# the flow named
MAKEUP_STAGES ?= 1_synth 6_final
CELL_MAKEUP = openroad -exit -no_splash -threads 1 scripts/cell_makeup.tcl

cell-makeup:
	failed=0; \
	for level in gbx_port gbx_top; do \
	  for stage in $(MAKEUP_STAGES); do \
	    ODB=build/$$level/results/$$stage.odb $(CELL_MAKEUP) || failed=1; \
	  done; \
	done; \
	exit $$failed

cell-makeup-fault:
	mkdir -p build/tests
	echo 'odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] stray_buffer' \
	  > build/tests/cell_makeup_stray_buffer.tcl
	output=$$(ODB=build/tests/missing.odb $(CELL_MAKEUP) 2>&1); \
	status=$$?; \
	echo "$$output"; \
	[ $$status -ne 0 ] && echo "$$output" | grep -q '^cell_makeup: cannot read build/tests/missing.odb'
	output=$$(ODB=build/gbx_top/results/6_final.odb EDIT=build/tests/cell_makeup_stray_buffer.tcl $(CELL_MAKEUP) 2>&1); \
	status=$$?; \
	echo "$$output"; \
	[ $$status -ne 0 ] && echo "$$output" | grep -q '^cell_makeup: stray_buffer: BUFx2_ASAP7_75t_R was named by no step'

# flat timing of both levels from the sign-off runs' netlists and parasitics,
# every mode at both corners; each session fails on a negative slack
FLAT_TOP ?= build/signoff/gbx_top
FLAT_PORT ?= build/signoff/gbx_port
FLAT_MODES ?= func shift mbist capture

flat-timing:
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    tag=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=build/flat-timing \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$$tag.spef \
	    FLAT_PORT_NETLIST=$(FLAT_PORT)/layout/final.v FLAT_PORT_SPEF=$(FLAT_PORT)/parasitics/$$tag.spef \
	    sta -exit -no_splash -threads 4 scripts/flat_timing.tcl > build/flat-timing-$$mode-$$corner.log 2>&1 || failed=1; \
	    tail -n 1 build/flat-timing-$$mode-$$corner.log; \
	  done; \
	done; \
	exit $$failed

# the capture constraints time the paths between the clk_fab and clk_port
# domains; the fault run declares the two test clocks exclusive and must fail
CAPTURE_TOP_ODB ?= $(TOP_RESULTS)/1_synth.odb
CAPTURE_PORT_LIB ?= $(PORT_BUILD)/abstract/gbx_port_slow.lib
CAPTURE_PATHS = CAPTURE_TOP_ODB=$(CAPTURE_TOP_ODB) CAPTURE_PORT_LIB=$(CAPTURE_PORT_LIB) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_splash -threads 1 scripts/capture_paths.tcl

capture-paths: | $(CAPTURE_TOP_ODB)
	$(CAPTURE_PATHS) 2>&1 | grep '^capture_paths'; exit $${PIPESTATUS[0]}

capture-paths-fault: | $(CAPTURE_TOP_ODB)
	output=$$(CAPTURE_SDC=tests/cases/capture_exclusive_clocks.sdc $(CAPTURE_PATHS) 2>&1); \
	status=$$?; \
	echo "$$output" | grep '^capture_paths'; \
	[ $$status -ne 0 ] && echo "$$output" | grep -q '^capture_paths: FAIL configuration copy: no hold path'

# peak-load IR maps from the sign-off runs' node voltages, one picture a
# level and supply net, in build/ir
IR_LEVELS ?= gbx_port gbx_top

ir-maps:
	mkdir -p build/ir
	failed=0; \
	for level in $(IR_LEVELS); do \
	  for net in VDD VSS; do \
	    python3 scripts/ir_map.py build/signoff/$$level/ir/$$net.voltage.csv $$net 0.7 \
	      build/ir/$${level}_$$net.png || failed=1; \
	  done; \
	done; \
	exit $$failed

ci:
	bash scripts/ci.sh

# The whole sign-off from a clean checkout: both levels to GDS, the command
# at both levels, then the project's own checks. Every step runs, and the
# target fails if any did.
signoff:
	$(MAKE) handoff-layouts
	failed=0; \
	signoff run signoff/gbx_port.toml --out build/signoff/gbx_port || failed=1; \
	signoff run signoff/gbx_top.toml --out build/signoff/gbx_top || failed=1; \
	$(MAKE) flat-timing || failed=1; \
	$(MAKE) scan-enable-proof || failed=1; \
	$(MAKE) scan-enable-proof-fault || failed=1; \
	$(MAKE) port-input-proof || failed=1; \
	$(MAKE) port-input-proof-fault || failed=1; \
	$(MAKE) capture-paths || failed=1; \
	$(MAKE) capture-paths-fault || failed=1; \
	$(MAKE) ir-maps || failed=1; \
	$(MAKE) ir-spread || failed=1; \
	$(MAKE) ir-spread-fault || failed=1; \
	$(MAKE) sim || failed=1; \
	TOP_ODB=build/gbx_top/results/6_final.odb PORT_ODB=build/gbx_port/results/6_final.odb $(MAKE) check-floorplan || failed=1; \
	$(MAKE) check-floorplan-fault || failed=1; \
	$(MAKE) ir-offsets || failed=1; \
	$(MAKE) cell-makeup || failed=1; \
	$(MAKE) cell-makeup-fault || failed=1; \
	$(MAKE) refill-margin || failed=1; \
	$(MAKE) refill-margin-fault || failed=1; \
	$(MAKE) bench-faults || failed=1; \
	$(MAKE) unit || failed=1; \
	$(MAKE) unit-window-small || failed=1; \
	$(MAKE) unit-faults || failed=1; \
	$(MAKE) handoff || failed=1; \
	$(MAKE) handoff-readback-fault || failed=1; \
	exit $$failed

clean:
	rm -rf build/gbx_port build/gbx_top build/signoff*
