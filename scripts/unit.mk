UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UNIT_BUILD ?= $(UNIT_ROOT)/build/unit

# UNIT_RTL=path/to/rtl runs the unit benches on another copy of the RTL
UNIT_RTL ?= rtl

# An elaboration check must stop the build, so user errors stay fatal.
UNIT_VERILATOR = verilator --binary --timing -j 4 --build-jobs 4 --timescale 1ns/1ps \
  -Wno-fatal -Werror-USERERROR -Werror-USERFATAL -Wno-lint -Wno-style
UNIT_WINDOW_FILES = $(SIM_CELLS) $(UNIT_RTL)/lib/gbx_clock_gate.sv $(UNIT_RTL)/gbx_rx_window.sv tb/gbx_rx_window_tb.sv
UNIT_STS_FILES = $(SIM_CELLS) $(UNIT_RTL)/lib/gbx_clock_gate.sv $(UNIT_RTL)/lib/gbx_sync.sv $(UNIT_RTL)/gbx_sts.sv \
  tb/gbx_sts_tb.sv
UNIT_CFG_FILES = $(SIM_CELLS) $(UNIT_RTL)/lib/gbx_clock_gate.sv $(UNIT_RTL)/lib/gbx_sync.sv $(UNIT_RTL)/gbx_cfg.sv \
  tb/gbx_cfg_tb.sv
# power-up values of every register: all ones, then three seeded random sets
UNIT_CFG_RUNS = 1:ones 2:seed1 2:seed2 2:seed3
UNIT_WINDOW_SIZES ?= 7
UNIT_WINDOW_RUNS = odd_blocks short_packets error_blocks stress

.PHONY: unit unit-window unit-window-small unit-sts unit-cfg

unit: unit-window unit-sts unit-cfg

# every accepted window size on the four receive runs
unit-window: $(SIM_CELLS)
	failed=0; \
	for size in $(UNIT_WINDOW_SIZES); do \
	  dir=$(UNIT_BUILD)/window$$size; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  if ! (cd $(UNIT_ROOT) && $(UNIT_VERILATOR) --top-module gbx_rx_window_tb -GCOMPACT_BLOCKS=$$size \
	    --Mdir $$dir $(UNIT_WINDOW_FILES)) > $$dir/build.log 2>&1; then \
	    echo "COMPACT_BLOCKS = $$size: build failed ($$dir/build.log)"; \
	    failed=1; \
	    continue; \
	  fi; \
	  for run in $(UNIT_WINDOW_RUNS); do \
	    $$dir/Vgbx_rx_window_tb +test=$$run > $$dir/$$run.log 2>&1; \
	    grep -E '^FIGURE|^BENCH' $$dir/$$run.log | sed "s/^/COMPACT_BLOCKS = $$size $$run: /"; \
	    grep -q '^BENCH PASS' $$dir/$$run.log || failed=1; \
	  done; \
	done; \
	exit $$failed

# A window of four must either lose nothing on the receive runs or be
# refused at elaboration with a message that names COMPACT_BLOCKS.
unit-window-small: $(SIM_CELLS)
	dir=$(UNIT_BUILD)/window4; \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	(cd $(UNIT_ROOT) && $(UNIT_VERILATOR) --top-module gbx_rx_window_tb -GCOMPACT_BLOCKS=4 \
	  --Mdir $$dir $(UNIT_WINDOW_FILES)) > $$dir/build.log 2>&1; \
	status=$$?; \
	if grep -E '^%Error-USER(ERROR|FATAL):.*COMPACT_BLOCKS' $$dir/build.log; then \
	  echo "COMPACT_BLOCKS = 4: refused at elaboration"; \
	  exit 0; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  echo "COMPACT_BLOCKS = 4: build failed with no elaboration check ($$dir/build.log)"; \
	  exit 1; \
	fi; \
	failed=0; \
	for run in $(UNIT_WINDOW_RUNS); do \
	  $$dir/Vgbx_rx_window_tb +test=$$run > $$dir/$$run.log 2>&1; \
	  grep -E '^FIGURE|^BENCH' $$dir/$$run.log | sed "s/^/COMPACT_BLOCKS = 4 $$run: /"; \
	  grep -q '^BENCH PASS' $$dir/$$run.log || failed=1; \
	done; \
	exit $$failed

# the counter copy through AHB and port resets at the real clock periods
unit-sts: $(SIM_CELLS)
	dir=$(UNIT_BUILD)/sts; \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	(cd $(UNIT_ROOT) && $(UNIT_VERILATOR) --top-module gbx_sts_tb --Mdir $$dir $(UNIT_STS_FILES)) \
	  > $$dir/build.log 2>&1 || { echo "gbx_sts: build failed ($$dir/build.log)"; exit 1; }; \
	$$dir/Vgbx_sts_tb > $$dir/run.log 2>&1; \
	grep -E '^FIGURE|^BENCH' $$dir/run.log | sed "s/^/gbx_sts: /"; \
	grep -q '^BENCH PASS' $$dir/run.log

# the configuration copy from power-up, every register at the run's value
unit-cfg: $(SIM_CELLS)
	dir=$(UNIT_BUILD)/cfg; \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	(cd $(UNIT_ROOT) && $(UNIT_VERILATOR) --x-initial unique --top-module gbx_cfg_tb --Mdir $$dir $(UNIT_CFG_FILES)) \
	  > $$dir/build.log 2>&1 || { echo "gbx_cfg: build failed ($$dir/build.log)"; exit 1; }; \
	failed=0; \
	for run in $(UNIT_CFG_RUNS); do \
	  mode=$${run%%:*}; name=$${run#*:}; seed=$${name#seed}; \
	  $$dir/Vgbx_cfg_tb +verilator+rand+reset+$$mode +verilator+seed+$${seed/ones/1} > $$dir/$$name.log 2>&1; \
	  grep -E '^FIGURE|^BENCH' $$dir/$$name.log | sed "s/^/gbx_cfg $$name: /"; \
	  grep -q '^BENCH PASS' $$dir/$$name.log || failed=1; \
	done; \
	exit $$failed

# Each patch puts a mended fault back into a copy of the RTL, and the unit
# bench beside it must then fail. An entry is patch:target, optionally
# followed by the window size to build (7 when left out) and a run that must
# be among the failures.
UNIT_FAULTS = rx_window_lone_first:unit-window:7 window_six_blocks:unit-window:6:error_blocks copy_ack_reset:unit-sts cfg_ack_power_up:unit-cfg:7:ones

.PHONY: unit-faults

unit-faults: $(SIM_CELLS)
	for fault in $(UNIT_FAULTS); do \
	  set -- $$(echo $$fault | tr : ' '); \
	  patch=$$1; target=$$2; size=$${3:-7}; run=$$4; \
	  dir=$(UNIT_BUILD)/fault_$$patch; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r $(UNIT_ROOT)/rtl $$dir/; \
	  (cd $$dir && patch -s -p1 < $(UNIT_ROOT)/tests/cases/$$patch.patch) || exit 1; \
	  if $(MAKE) --no-print-directory $$target UNIT_RTL=$$dir/rtl UNIT_BUILD=$$dir UNIT_WINDOW_SIZES=$$size \
	    > $$dir/make.log 2>&1; then \
	    echo "$$patch: $$target passed, but must fail"; \
	    exit 1; \
	  fi; \
	  grep -E 'BENCH (PASS|FAIL)$$' $$dir/make.log | sed "s/^/$$patch: /"; \
	  if ! grep -q "$$run: BENCH FAIL$$" $$dir/make.log; then \
	    echo "$$patch: no failure$${run:+ of $$run} in $$target"; \
	    exit 1; \
	  fi; \
	done
