IR_OFFSETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# offsets of the bump array from its nominal place, DX_DY in um
IR_OFFSETS ?= 0_0 25_0 0_25 25_25
IR_OFFSETS_BUILD ?= $(IR_OFFSETS_ROOT)/build/ir_offsets
IR_OFFSETS_CORES ?= 2
IR_OFFSETS_TOML ?= $(IR_OFFSETS_ROOT)/signoff/gbx_top.toml
IR_OFFSETS_LEF ?= $(IR_OFFSETS_ROOT)/build/gbx_port/abstract/gbx_port.lef
IR_OFFSETS_LIMIT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' $(IR_OFFSETS_ROOT)/signoff/gbx_top.limits.toml)

# The rows over the pool pair, from its top edge to the die's, are fed only
# along their rails and are left out of the judged figure, so that the offsets
# compare on the grid itself. Sign-off's own figure still counts them.
IR_OFFSETS_EXCEPT ?= 254.784,236.496,324.672,241.38
IR_OFFSETS_APART ?= u_port?

IR_OFFSETS_RUNS = $(foreach offset,$(IR_OFFSETS),$(IR_OFFSETS_BUILD)/$(offset)/report.json)

.PHONY: ir-offsets
.PRECIOUS: $(IR_OFFSETS_BUILD)/config/%.toml

# sign-off configuration with the shifted sources, under the design's own name
# so that its pending rows apply
$(IR_OFFSETS_BUILD)/config/%.toml: $(IR_OFFSETS_TOML) $(IR_OFFSETS_ROOT)/flow/gbx_top/bumps.tcl
	mkdir -p $(@D)
	{ echo 'name = "gbx_top"'; \
	  awk '/^\[/ { skip = ($$0 == "[power]") } !skip' $(IR_OFFSETS_TOML); \
	  tclsh $(IR_OFFSETS_ROOT)/flow/gbx_top/bumps.tcl -offset $(subst _, ,$*) $(IR_OFFSETS_LEF); \
	} > $@.part && mv $@.part $@

# A run counts once its report holds both rails' drops. The pending list keeps
# an over-limit drop from failing sign-off, so the limit is judged below.
$(IR_OFFSETS_BUILD)/%/report.json: $(IR_OFFSETS_BUILD)/config/%.toml
	cd $(IR_OFFSETS_ROOT) && signoff run $< --only ir -v -j $(IR_OFFSETS_CORES) --out $(@D) > $(@D).log 2>&1; \
	grep -q '"drop/VSS"' $@ || { tail -n 5 $(@D).log; rm -f $@; exit 1; }

ir-offsets: $(IR_OFFSETS_RUNS)
	failed=0; \
	for offset in $(IR_OFFSETS); do \
	  echo "ir_offsets: offset $${offset/_/, } um"; \
	  grep -o '\(pass\|fail\) drop/V[DS]*: [^[]*' $(IR_OFFSETS_BUILD)/$$offset.log; \
	  for net in VDD VSS; do \
	    python3 $(IR_OFFSETS_ROOT)/scripts/ir_map.py $(IR_OFFSETS_BUILD)/$$offset/ir/$$net.voltage.csv $$net 0.7 \
	      $(IR_OFFSETS_BUILD)/$${offset}_$$net.png --outside $(IR_OFFSETS_EXCEPT) --apart '$(IR_OFFSETS_APART)' --limit $(IR_OFFSETS_LIMIT) || failed=1; \
	  done; \
	done; \
	exit $$failed
