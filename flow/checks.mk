# databases and netlists under check, placed ones until the final ones exist
CHECK_DIR ?= build/checks
CHECK_ODB_mbx_bank ?= build/mbx_bank/4_place.odb
CHECK_ODB_mbx_switch ?= build/mbx_switch/4_place.odb
CHECK_ODB_taimen_mbx ?= build/taimen_mbx/4_place.odb
CHECK_NETLIST_mbx_bank ?= $(CHECK_DIR)/mbx_bank/netlist.v
CHECK_NETLIST_mbx_switch ?= $(CHECK_DIR)/mbx_switch/netlist.v
CHECK_NETLIST_taimen_mbx ?= $(CHECK_DIR)/taimen_mbx/netlist.v
CHECK_SPEF_mbx_bank ?= $(CHECK_DIR)/mbx_bank/estimate.spef
CHECK_SPEF_mbx_switch ?= $(CHECK_DIR)/mbx_switch/estimate.spef
CHECK_SPEF_taimen_mbx ?= $(CHECK_DIR)/taimen_mbx/estimate.spef
CHECK_CLOCKS ?= ideal
CHECK_THREADS ?= 2

CHECK_LEVELS := mbx_bank mbx_switch taimen_mbx
checks_dir := $(CHECK_DIR)
scan_chains_mbx_bank := 2
scan_chains_mbx_switch := 2
scan_chains_taimen_mbx := 8
scan_netlists_mbx_bank := $(checks_dir)/mbx_bank/netlist.v
scan_netlists_mbx_switch := $(checks_dir)/mbx_switch/netlist.v
scan_netlists_taimen_mbx := $(checks_dir)/mbx_bank/netlist.v $(checks_dir)/mbx_switch/netlist.v $(checks_dir)/taimen_mbx/netlist.v
scan_defines_taimen_mbx := +define+SCAN_MODE
scan_models := $(checks_dir)/cells.v flow/scan_shift/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x128.sv
verilator_flags := --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb
four_state_rtl := rtl/mbx_pkg.sv $(filter-out rtl/mbx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
four_state_bench := $(checks_dir)/cells.v tb/fakeram_256x128.sv flow/scan_shift/ICGx1_ASAP7_75t_L.sv tb/four_state_tb.sv

.PHONY: checks check-faults check-scan check-scan-faults check-four-state check-four-state-fault check-targets-fault check-flat-timing-fault check-clocks-fault \
  check-targets check-flat-timing check-clocks $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

checks: check-scan check-four-state check-targets check-flat-timing check-clocks
check-faults: check-scan-faults check-four-state-fault check-targets-fault check-flat-timing-fault check-clocks-fault

# scan shift simulation
$(checks_dir)/cells.v: flow/scan_shift/cell_models.tcl flow/platform.tcl
	@mkdir -p $(@D)
	OUT=$@ yosys -q -l $(checks_dir)/cells.log -c flow/scan_shift/cell_models.tcl > /dev/null

define scan_rules
# The netlist and the placement wire estimate are written from the database on every run and
# replace the previous ones only when they differ, so that the checks never ask the flow to
# rebuild a database and the simulators rebuild only for a changed netlist.
$(checks_dir)/$(1)/netlist.v $(checks_dir)/$(1)/estimate.spef &: FORCE
	@mkdir -p $$(@D)
	@test -f $$(CHECK_ODB_$(1)) || { echo "no database $$(CHECK_ODB_$(1))"; exit 1; }
	ODB=$$(CHECK_ODB_$(1)) OUT=$(checks_dir)/$(1)/netlist.new SPEF=$(checks_dir)/$(1)/estimate.new \
	  openroad -no_init -exit flow/scan_shift/netlist.tcl > $(checks_dir)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(checks_dir)/$(1)/netlist.log; exit 1; }
	@cmp -s $(checks_dir)/$(1)/netlist.new $(checks_dir)/$(1)/netlist.v && rm $(checks_dir)/$(1)/netlist.new \
	  || mv $(checks_dir)/$(1)/netlist.new $(checks_dir)/$(1)/netlist.v
	@cmp -s $(checks_dir)/$(1)/estimate.new $(checks_dir)/$(1)/estimate.spef && rm $(checks_dir)/$(1)/estimate.new \
	  || mv $(checks_dir)/$(1)/estimate.new $(checks_dir)/$(1)/estimate.spef

# The chain lengths are those that the floorplan check traces in the same database.
$(checks_dir)/$(1)/chains.txt: $(checks_dir)/$(1)/netlist.v flow/check_floorplan.tcl $(if $(filter taimen_mbx,$(1)),$(checks_dir)/mbx_bank/chains.txt $(checks_dir)/mbx_switch/chains.txt)
	@mkdir -p $$(@D)
	touch $(checks_dir)/$(1)/chains.start
	-LEVEL=$(1) ODB=$$(CHECK_ODB_$(1)) openroad -no_init -exit flow/check_floorplan.tcl > $(checks_dir)/$(1)/check_floorplan.log 2>&1
	test build/$(1)/scan_chains.txt -nt $(checks_dir)/$(1)/chains.start \
	  || { echo "the floorplan check wrote no chain lengths for $(1)"; tail -5 $(checks_dir)/$(1)/check_floorplan.log; exit 1; }
	cp build/$(1)/scan_chains.txt $$@

$(checks_dir)/$(1)/obj_dir/scan_shift: $(scan_models) $(scan_netlists_$(1)) flow/scan_shift/scan_shift_tb.sv
	verilator $(verilator_flags) +define+DUT=$(1) +define+CHAINS=$(scan_chains_$(1)) $(scan_defines_$(1)) \
	  --Mdir $(checks_dir)/$(1)/obj_dir -o scan_shift $$^ > $(checks_dir)/$(1)/verilator.log 2>&1 \
	  || { tail -20 $(checks_dir)/$(1)/verilator.log; exit 1; }

check-scan-$(1): $(checks_dir)/$(1)/obj_dir/scan_shift $(checks_dir)/$(1)/chains.txt
	$$< $$$$(awk '{for (i = 1; i <= NF; i++) printf "+length%d=%s ", i - 1, $$$$i}' $(checks_dir)/$(1)/chains.txt) \
	  > $(checks_dir)/$(1)/scan_shift.log 2>&1; \
	  status=$$$$?; grep "^SCAN" $(checks_dir)/$(1)/scan_shift.log; \
	  grep -q "^SCAN SHIFT PASS" $(checks_dir)/$(1)/scan_shift.log && exit $$$$status; exit 1
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

check-scan: $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

# A link cut or swapped in the switch's netlist must fail the shift.
scan_fault = $(checks_dir)/faults/scan_$(1)
$(checks_dir)/faults/scan_%/netlist.v: $(checks_dir)/mbx_switch/netlist.v tests/faults/scan_link.py
	@mkdir -p $(@D)
	python3 tests/faults/scan_link.py $* $< $@

$(checks_dir)/faults/scan_%/obj_dir/scan_shift: $(scan_models) $(checks_dir)/faults/scan_%/netlist.v flow/scan_shift/scan_shift_tb.sv
	verilator $(verilator_flags) +define+DUT=mbx_switch +define+CHAINS=2 \
	  --Mdir $(checks_dir)/faults/scan_$*/obj_dir -o scan_shift $^ > $(checks_dir)/faults/scan_$*/verilator.log 2>&1 \
	  || { tail -20 $(checks_dir)/faults/scan_$*/verilator.log; exit 1; }

check-scan-fault-%: $(checks_dir)/faults/scan_%/obj_dir/scan_shift $(checks_dir)/mbx_switch/chains.txt
	$< $$(awk '{for (i = 1; i <= NF; i++) printf "+length%d=%s ", i - 1, $$i}' $(checks_dir)/mbx_switch/chains.txt) \
	  > $(checks_dir)/faults/scan_$*/scan_shift.log 2>&1; \
	  grep "^SCAN" $(checks_dir)/faults/scan_$*/scan_shift.log; \
	  grep -q "^SCAN SHIFT FAIL" $(checks_dir)/faults/scan_$*/scan_shift.log \
	  || { echo "the $* fault was not caught"; exit 1; }

check-scan-faults: check-scan-fault-cut check-scan-fault-swap

.PRECIOUS: $(checks_dir)/faults/scan_%/netlist.v $(checks_dir)/faults/scan_%/obj_dir/scan_shift

# four-state simulation of the top's RTL
check-four-state: $(four_state_rtl) $(four_state_bench)
	@mkdir -p $(checks_dir)/four_state
	iverilog -g2012 -o $(checks_dir)/four_state/four_state.vvp -s four_state_tb $^ 2> $(checks_dir)/four_state/iverilog.log \
	  || { cat $(checks_dir)/four_state/iverilog.log; exit 1; }
	vvp -n $(checks_dir)/four_state/four_state.vvp > $(checks_dir)/four_state/four_state.log 2>&1; \
	  status=$$?; grep -E "FOUR STATE| is |message" $(checks_dir)/four_state/four_state.log | head -25; \
	  grep -q "^FOUR STATE PASS" $(checks_dir)/four_state/four_state.log && exit $$status; exit 1

# The same simulation on a copy of the RTL in which a lane's credit counters have no reset.
check-four-state-fault: tests/faults/lane_credit_no_reset.patch $(four_state_rtl) $(four_state_bench)
	rm -rf $(checks_dir)/faults/four_state
	mkdir -p $(checks_dir)/faults/four_state
	cp -r rtl $(checks_dir)/faults/four_state/rtl
	patch -s -d $(checks_dir)/faults/four_state -p1 < $<
	iverilog -g2012 -o $(checks_dir)/faults/four_state/four_state.vvp -s four_state_tb \
	  $(addprefix $(checks_dir)/faults/four_state/,$(four_state_rtl)) $(four_state_bench) 2> $(checks_dir)/faults/four_state/iverilog.log
	vvp -n $(checks_dir)/faults/four_state/four_state.vvp > $(checks_dir)/faults/four_state/four_state.log 2>&1; \
	  grep -E "FOUR STATE" $(checks_dir)/faults/four_state/four_state.log; \
	  grep -q "^FOUR STATE FAIL" $(checks_dir)/faults/four_state/four_state.log \
	  || { echo "the missing reset was not caught"; exit 1; }

# targets that the sign-off command does not measure
CHECK_SYNTH_mbx_bank ?= build/mbx_bank/1_synth.v
CHECK_SYNTH_mbx_switch ?= build/mbx_switch/1_synth.v
CHECK_SYNTH_taimen_mbx ?= build/taimen_mbx/1_synth.v
CHECK_BENCH_LOGS ?= build/signoff/taimen_mbx.bench/bench

check-targets: flow/targets.tcl $(foreach level,$(CHECK_LEVELS),$(checks_dir)/$(level)/chains.txt)
	$(foreach level,$(CHECK_LEVELS),FLOORPLAN_LOG_$(level)=$(checks_dir)/$(level)/check_floorplan.log \
	  ODB_$(level)=$(CHECK_ODB_$(level)) SYNTH_$(level)=$(CHECK_SYNTH_$(level))) BENCH_LOGS=$(CHECK_BENCH_LOGS) \
	  openroad -no_init -exit flow/targets.tcl > $(checks_dir)/targets.log 2>&1; \
	  status=$$?; sed -n '/^target /,$$p' $(checks_dir)/targets.log; \
	  grep -q "^TARGETS PASS" $(checks_dir)/targets.log && exit $$status; exit 1

# A bench log with one store that reaches its consume port two cycles late must fail the store bound.
check-targets-fault: flow/targets.tcl tests/faults/bench_late_store.txt $(foreach level,$(CHECK_LEVELS),$(checks_dir)/$(level)/chains.txt)
	@mkdir -p $(checks_dir)/faults/bench
	cp tests/faults/bench_late_store.txt "$(checks_dir)/faults/bench/run.test=workload.log"
	$(foreach level,$(CHECK_LEVELS),FLOORPLAN_LOG_$(level)=$(checks_dir)/$(level)/check_floorplan.log \
	  ODB_$(level)=$(CHECK_ODB_$(level)) SYNTH_$(level)=$(CHECK_SYNTH_$(level))) BENCH_LOGS=$(checks_dir)/faults/bench \
	  openroad -no_init -exit flow/targets.tcl > $(checks_dir)/faults/targets.log 2>&1; \
	  grep -E "^(store to consume|TARGETS)" $(checks_dir)/faults/targets.log; \
	  grep -q "^store to consume.* FAIL " $(checks_dir)/faults/targets.log || { echo "the late store was not caught"; exit 1; }

# flat timing across the hierarchy, each corner and mode in a session of its own, beside each
# level's own timing in the same corner and mode
CHECK_VIEWS_mbx_bank ?= build/mbx_bank/views
CHECK_VIEWS_mbx_switch ?= build/mbx_switch/views
timing_dir := $(checks_dir)/timing
timing_corners := slow fast
timing_modes := func shift
timing_inputs := $(foreach level,$(CHECK_LEVELS),$(CHECK_NETLIST_$(level)) $(CHECK_SPEF_$(level)))
timing_env = $(foreach level,$(CHECK_LEVELS),NETLIST_$(level)=$(CHECK_NETLIST_$(level)) SPEF_$(level)=$(CHECK_SPEF_$(level))) \
  $(foreach level,mbx_bank mbx_switch,VIEWS_$(level)=$(CHECK_VIEWS_$(level))) CLOCKS=$(CHECK_CLOCKS)
timing_logs := $(foreach corner,$(timing_corners),$(foreach mode,$(timing_modes),$(foreach run,$(CHECK_LEVELS) flat,$(timing_dir)/$(run)-$(corner)-$(mode).log)))

# A session that ends with its verdict keeps its log, whatever the verdict.
define timing_rules
$(timing_dir)/$(1)-$(2)-$(3).log: flow/flat_timing.tcl $(timing_inputs)
	@mkdir -p $$(@D)
	-$(timing_env) LEVEL=$(1) CORNER=$(2) MODE=$(3) sta -threads 1 -no_init -exit flow/flat_timing.tcl > $$@.run 2>&1
	grep -q "^FLAT TIMING" $$@.run || { tail -20 $$@.run; exit 1; }
	mv $$@.run $$@
endef
$(foreach run,$(CHECK_LEVELS) flat,$(foreach corner,$(timing_corners),$(foreach mode,$(timing_modes),$(eval $(call timing_rules,$(run),$(corner),$(mode))))))

check-flat-timing: $(timing_logs)
	@grep -h "^FLAT" $^ | grep -v "^FLAT TIMING"
	@! grep -h "^FLAT TIMING FAIL" $^ || { echo "FLAT TIMING FAIL"; exit 1; }
	@echo "FLAT TIMING PASS"

# clock arrival at the registers on either side of each partition boundary, one corner a session
clock_logs := $(foreach corner,$(timing_corners),$(checks_dir)/clocks/$(corner).log)

$(checks_dir)/clocks/%.log: flow/clock_report.tcl flow/flat_timing.tcl $(timing_inputs)
	@mkdir -p $(@D)
	-$(timing_env) CORNER=$* sta -threads 1 -no_init -exit flow/clock_report.tcl > $@.run 2>&1
	grep -q "^CLOCK REPORT" $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

check-clocks: $(clock_logs)
	@grep -h "^CLOCK" $^ | grep -v "^CLOCK REPORT"
	@! grep -h "^CLOCK REPORT FAIL" $^ || { echo "CLOCK REPORT FAIL"; exit 1; }
	@echo "CLOCK REPORT PASS"

# An empty switch must fail the flat run, and a switch clocked 40 ps late the clock report.
check-flat-timing-fault: flow/flat_timing.tcl tests/faults/mbx_switch_shell.v $(timing_inputs)
	@mkdir -p $(checks_dir)/faults
	-$(timing_env) NETLIST_mbx_switch=tests/faults/mbx_switch_shell.v SPEF_mbx_switch= LEVEL=flat CORNER=slow MODE=func \
	  sta -threads 1 -no_init -exit flow/flat_timing.tcl > $(checks_dir)/faults/flat_timing.log 2>&1
	@grep -E "^FLAT (u_|TIMING)" $(checks_dir)/faults/flat_timing.log
	@grep -q "^FLAT u_switch: not linked" $(checks_dir)/faults/flat_timing.log \
	  && grep -q "^FLAT TIMING FAIL" $(checks_dir)/faults/flat_timing.log || { echo "the empty switch was not caught"; exit 1; }
	-$(timing_env) SPEF_taimen_mbx= LEVEL=flat CORNER=slow MODE=func \
	  sta -threads 1 -no_init -exit flow/flat_timing.tcl > $(checks_dir)/faults/flat_timing_no_top_spef.log 2>&1
	@grep -E "^FLAT (u_|TIMING)" $(checks_dir)/faults/flat_timing_no_top_spef.log
	@grep -q "^FLAT u_bank0: parasitics while the top has none" $(checks_dir)/faults/flat_timing_no_top_spef.log \
	  && grep -q "^FLAT TIMING FAIL" $(checks_dir)/faults/flat_timing_no_top_spef.log || { echo "the top without parasitics was not caught"; exit 1; }

check-clocks-fault: flow/clock_report.tcl tests/faults/switch_clock_late.tcl $(timing_inputs)
	@mkdir -p $(checks_dir)/faults
	-$(timing_env) EXTRA_CONSTRAINTS=tests/faults/switch_clock_late.tcl CORNER=slow \
	  sta -threads 1 -no_init -exit flow/clock_report.tcl > $(checks_dir)/faults/clocks.log 2>&1
	@grep -E "^CLOCK" $(checks_dir)/faults/clocks.log
	@grep -q "^CLOCK u_switch .* FAIL" $(checks_dir)/faults/clocks.log \
	  && grep -q "^CLOCK REPORT FAIL" $(checks_dir)/faults/clocks.log || { echo "the late switch clock was not caught"; exit 1; }
