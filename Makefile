SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

LEVELS := mbx_bank mbx_switch
PERIOD := 1176

rtl_mbx_bank := rtl/mbx_pkg.sv $(sort $(wildcard rtl/mbx_bank*.sv)) rtl/mbx_sram.sv rtl/mbx_clock_gate.sv
rtl_mbx_switch := rtl/mbx_pkg.sv $(sort $(wildcard rtl/mbx_switch*.sv)) rtl/mbx_clock_gate.sv

common := flow/platform.tcl flow/common.tcl
synth_inputs = $(rtl_$(1)) flow/platform.tcl flow/synth.tcl
floorplan_inputs = build/$(1)/1_synth.v $(common) flow/floorplan.tcl flow/$(1)/floorplan.tcl flow/sdc/$(1).sdc
pdn_inputs = build/$(1)/2_floorplan.odb $(common) flow/pdn.tcl flow/sdc/$(1).sdc
place_inputs = build/$(1)/3_pdn.odb $(common) flow/place.tcl flow/spares.tcl flow/scan.tcl flow/sdc/$(1).sdc

# A stage reruns only when the content of its inputs changes: the list of their sums is rewritten
# only then, and the stage's output depends on that list alone.
record = sha256sum $(2) > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }
run = /usr/bin/time -f "$(2): %e s elapsed, %M kB peak" -a -o build/$(1)/times.log

# OpenSTA only warns about a constraint whose object is missing, so the stage fails on it here.
unmatched = ! grep -E "STA-0(349|351|354|361|363|366)" $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }

.PHONY: all place synth clean FORCE $(LEVELS) $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-pdn $(level)-place clean-$(level))

all: place
place: $(foreach level,$(LEVELS),$(level)-place)
synth: $(foreach level,$(LEVELS),$(level)-synth)

define level_rules
$(1): $(1)-place
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-place: build/$(1)/4_place.odb

build/$(1)/1_synth.inputs: $(call synth_inputs,$(1)) FORCE
	@mkdir -p $$(@D)
	@$$(call record,$$@,$(call synth_inputs,$(1)))

build/$(1)/1_synth.v: build/$(1)/1_synth.inputs
	LEVEL=$(1) BUILD=build/$(1) PERIOD=$(PERIOD) RTL="$(rtl_$(1))" \
	  $$(call run,$(1),synth) yosys -q -l build/$(1)/1_synth.log -c flow/synth.tcl > /dev/null
	@grep -m1 "cells$$$$" build/$(1)/1_synth.stat

build/$(1)/2_floorplan.inputs: $(call floorplan_inputs,$(1)) FORCE
	@$$(call record,$$@,$(call floorplan_inputs,$(1)))

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.inputs
	LEVEL=$(1) $$(call run,$(1),floorplan) openroad -no_init -exit flow/floorplan.tcl > build/$(1)/2_floorplan.log 2>&1 \
	  || { tail -20 build/$(1)/2_floorplan.log; exit 1; }
	@$$(call unmatched,build/$(1)/2_floorplan.log)

build/$(1)/3_pdn.inputs: $(call pdn_inputs,$(1)) FORCE
	@$$(call record,$$@,$(call pdn_inputs,$(1)))

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.inputs
	LEVEL=$(1) $$(call run,$(1),pdn) openroad -no_init -exit flow/pdn.tcl > build/$(1)/3_pdn.log 2>&1 \
	  || { tail -20 build/$(1)/3_pdn.log; exit 1; }
	@$$(call unmatched,build/$(1)/3_pdn.log)

build/$(1)/4_place.inputs: $(call place_inputs,$(1)) FORCE
	@$$(call record,$$@,$(call place_inputs,$(1)))

build/$(1)/4_place.odb: build/$(1)/4_place.inputs
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen $$(call run,$(1),place) openroad -no_init -exit flow/place.tcl > build/$(1)/4_place.log 2>&1 \
	  || { tail -20 build/$(1)/4_place.log; exit 1; }
	@$$(call unmatched,build/$(1)/4_place.log)

clean-$(1):
	rm -rf build/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

clean: $(foreach level,$(LEVELS),clean-$(level))

-include flow/taimen_mbx/rules.mk
-include flow/backend.mk
-include flow/checks.mk

# checks
SIGNOFF_JOBS ?= 4
ALL_LEVELS := mbx_bank mbx_switch taimen_mbx

.PHONY: model bench mutants early ci signoff $(foreach level,$(ALL_LEVELS),check-floorplan-$(level) early-$(level) bench-$(level) signoff-$(level))

model:
	bash model/run.sh

bench: $(foreach level,$(ALL_LEVELS),bench-$(level))

define check_rules
check-floorplan-$(1): build/$(1)/4_place.odb
	LEVEL=$(1) ODB=build/$(1)/4_place.odb openroad -no_init -exit flow/check_floorplan.tcl > build/$(1)/check_floorplan.log 2>&1; \
	  status=$$$$?; grep -E "^(ok|FAIL|MISS|     |FLOORPLAN)" build/$(1)/check_floorplan.log; exit $$$$status

bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$(1).bench

signoff-$(1): $(1)-final
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call check_rules,$(level))))

# constraints and taps before routing: the partitions on their placed databases, whose scan
# chains are stitched, and the top on its netlist
early-mbx_bank: build/mbx_bank/4_place.odb
	signoff run signoff/mbx_bank.toml --early build/mbx_bank/4_place.odb -j $(SIGNOFF_JOBS)

early-mbx_switch: build/mbx_switch/4_place.odb
	signoff run signoff/mbx_switch.toml --early build/mbx_switch/4_place.odb -j $(SIGNOFF_JOBS)

early-taimen_mbx: build/taimen_mbx/1_synth.v
	signoff run signoff/taimen_mbx.toml --early build/taimen_mbx/1_synth.v -j $(SIGNOFF_JOBS)

early: $(foreach level,$(ALL_LEVELS),early-$(level))

# The final views of a routed partition replace those in views/, which the top's sign-off and CI
# read. The rule copies an existing set and never starts a partition's flow.
publish-views-%:
	@test -f build/$*/views/$*.lef -a -f build/$*/views/$*_slow.lib -a -f build/$*/views/$*_typical.lib \
	  -a -f build/$*/views/$*_fast.lib || { echo "no final views of $*"; exit 1; }
	mkdir -p views/$*
	cp build/$*/views/$*.lef build/$*/views/$*_slow.lib build/$*/views/$*_typical.lib build/$*/views/$*_fast.lib views/$*/

# The top's supply entry points, written by its final stage, go to sign-off as its power sources.
publish-sources:
	@test -f build/taimen_mbx/7_final.sources.toml || { echo "no supply points of the top"; exit 1; }
	cp build/taimen_mbx/7_final.sources.toml signoff/taimen_mbx.sources.toml

# CI: the three levels' function checks beside the partitions' flow through placement and the
# top's synthesis, then the early constraint runs of every level, the partitions' floorplan and
# scan checks and the four-state reset run. The top's early run reads the partitions' committed
# views in views/.
ci:
	$(MAKE) -j 6 bench-mbx_bank bench-mbx_switch bench-taimen_mbx mbx_bank-place mbx_switch-place taimen_mbx-synth
	$(MAKE) -j 4 early-mbx_bank early-mbx_switch early-taimen_mbx check-floorplan-mbx_bank check-floorplan-mbx_switch check-four-state

signoff: $(foreach level,$(ALL_LEVELS),signoff-$(level))
