MARGIN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MARGIN_BUILD ?= $(MARGIN_ROOT)/build/refill_margin

# The bank margin is watched at the copies' own signals, which the design's
# bench may not reach, so its monitor bench runs here and not in sign-off.
MARGIN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(MARGIN_ROOT)/design.json'))['files']))")
MARGIN_BENCH = tb/gbx_ref.sv tb/gbx_tb_tx_agent.sv tb/gbx_tb_rx_agent.sv tb/gbx_tb.sv tb/gbx_margin_tb.sv
MARGIN_MODELS = $(SIM_CELLS) rtl/model/fakeregfile_128x64.v tb/fakeram7_models.v
MARGIN_VERILATOR = verilator --binary --timing -j 4 --build-jobs 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module gbx_margin_tb

.PHONY: refill-margin refill-margin-fault

# the refill run with the bank margin monitor; passes on BENCH PASS alone
refill-margin: $(SIM_CELLS)
	rm -rf $(MARGIN_BUILD)/good
	mkdir -p $(MARGIN_BUILD)/good
	cd $(MARGIN_ROOT) && $(MARGIN_VERILATOR) --Mdir $(MARGIN_BUILD)/good $(MARGIN_MODELS) $(MARGIN_RTL) $(MARGIN_BENCH) \
	  > $(MARGIN_BUILD)/good/build.log 2>&1
	$(MARGIN_BUILD)/good/Vgbx_margin_tb +test=refill | tee $(MARGIN_BUILD)/good/run.log | grep -E '^FIGURE|^BENCH'
	grep -q '^BENCH PASS' $(MARGIN_BUILD)/good/run.log

# each delayed refill in tests/cases, on a copy of the RTL, must fail it
MARGIN_FAULTS = refill_input_late refill_on_demand

refill-margin-fault: $(SIM_CELLS)
	for fault in $(MARGIN_FAULTS); do \
	  rm -rf $(MARGIN_BUILD)/$$fault; \
	  mkdir -p $(MARGIN_BUILD)/$$fault; \
	  cp -r $(MARGIN_ROOT)/rtl $(MARGIN_ROOT)/tb $(MARGIN_ROOT)/design.json $(MARGIN_BUILD)/$$fault/; \
	  (cd $(MARGIN_BUILD)/$$fault && patch -s -p1 < $(MARGIN_ROOT)/tests/cases/$$fault.patch) || exit 1; \
	  (cd $(MARGIN_BUILD)/$$fault && $(MARGIN_VERILATOR) --Mdir obj $(MARGIN_MODELS) $(MARGIN_RTL) $(MARGIN_BENCH) \
	    > build.log 2>&1) || exit 1; \
	  $(MARGIN_BUILD)/$$fault/obj/Vgbx_margin_tb +test=refill > $(MARGIN_BUILD)/$$fault/run.log 2>&1; \
	  grep -E '^BENCH' $(MARGIN_BUILD)/$$fault/run.log; \
	  grep -q '^BENCH FAIL' $(MARGIN_BUILD)/$$fault/run.log || exit 1; \
	done
