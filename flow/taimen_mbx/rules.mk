TOP_PARTITIONS := mbx_bank mbx_switch

rtl_taimen_mbx := rtl/mbx_pkg.sv $(filter-out rtl/mbx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
views_taimen_mbx := $(foreach partition,$(TOP_PARTITIONS),$(addprefix build/$(partition)/views/$(partition),.lef _slow.lib _typical.lib _fast.lib))
settings_taimen_mbx := $(common) flow/taimen_mbx/setup.tcl flow/sdc/taimen_mbx.sdc
env_taimen_mbx := LEVEL=taimen_mbx QT_QPA_PLATFORM=offscreen

# Synthesis takes the partitions' ports from their committed slow views in views/, an input of
# the stage like the RTL, so that its netlist is the same in a clean checkout and in a build
# whose partitions are routed, and the top's netlist does not wait for the partitions' flows.
top_synth_views := $(foreach partition,$(TOP_PARTITIONS),views/$(partition)/$(partition)_slow.lib)
top_synth_inputs := $(rtl_taimen_mbx) $(top_synth_views) flow/platform.tcl flow/taimen_mbx/synth.tcl
top_floorplan_inputs := build/taimen_mbx/1_synth.v $(views_taimen_mbx) $(settings_taimen_mbx) flow/taimen_mbx/floorplan.tcl
top_pdn_inputs := build/taimen_mbx/2_floorplan.odb $(settings_taimen_mbx) flow/taimen_mbx/pdn.tcl
top_place_inputs := build/taimen_mbx/3_pdn.odb $(views_taimen_mbx) $(settings_taimen_mbx) flow/taimen_mbx/place.tcl \
  flow/taimen_mbx/obstacles.tcl flow/taimen_mbx/scan.tcl flow/scan.tcl flow/spares.tcl $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/4_place.odb)
top_cts_inputs := build/taimen_mbx/4_place.odb $(views_taimen_mbx) $(settings_taimen_mbx) flow/taimen_mbx/clock.tcl \
  flow/taimen_mbx/cts.tcl flow/taimen_mbx/cts_align.tcl flow/taimen_mbx/cts_balance.tcl flow/taimen_mbx/cts_repair.tcl \
  flow/taimen_mbx/cts_shift.tcl flow/taimen_mbx/obstacles.tcl
top_global_route_inputs := build/taimen_mbx/5_cts.odb $(views_taimen_mbx) $(settings_taimen_mbx) flow/taimen_mbx/global_route.tcl \
  flow/taimen_mbx/obstacles.tcl
top_route_inputs := build/taimen_mbx/6_global_route.odb $(views_taimen_mbx) $(settings_taimen_mbx) flow/taimen_mbx/route.tcl \
  flow/taimen_mbx/crossings.tcl
top_route_repair_inputs := build/taimen_mbx/6_route.odb $(views_taimen_mbx) $(settings_taimen_mbx) flow/taimen_mbx/route_repair.tcl
top_eco_inputs := build/taimen_mbx/6_route_repair.odb $(views_taimen_mbx) $(settings_taimen_mbx) flow/taimen_mbx/eco.tcl flow/taimen_mbx/clock.tcl flow/taimen_mbx/eco_access_pins.txt flow/clock_slew.tcl \
  flow/taimen_mbx/obstacles.tcl flow/taimen_mbx/pin_ends.tcl
# The final stage starts from the routed database with its threshold swaps. The ECO stage on an
# earlier routed database (top-eco-f) left 109 router markers against 53 and -736.3 ps of setup
# against -513.0 ps on its extraction (top-final-h), so it stays outside the hand-off:
# TOP_FINAL_DB = 6_eco runs the stage and takes its database.
TOP_FINAL_DB ?= 6_route_repair
top_final_inputs := build/taimen_mbx/$(TOP_FINAL_DB).odb $(views_taimen_mbx) $(settings_taimen_mbx) flow/taimen_mbx/final.tcl \
  $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/7_final.gds)

.PHONY: taimen_mbx taimen_mbx-synth taimen_mbx-floorplan taimen_mbx-pdn taimen_mbx-place \
  taimen_mbx-cts taimen_mbx-global-route taimen_mbx-route taimen_mbx-route-repair taimen_mbx-eco taimen_mbx-final \
  clean-taimen_mbx

taimen_mbx: taimen_mbx-place
taimen_mbx-synth: build/taimen_mbx/1_synth.v
taimen_mbx-floorplan: build/taimen_mbx/2_floorplan.odb
taimen_mbx-pdn: build/taimen_mbx/3_pdn.odb
taimen_mbx-place: build/taimen_mbx/4_place.odb
taimen_mbx-cts: build/taimen_mbx/5_cts.odb
taimen_mbx-global-route: build/taimen_mbx/6_global_route.odb
taimen_mbx-route: build/taimen_mbx/6_route.odb
taimen_mbx-route-repair: build/taimen_mbx/6_route_repair.odb
taimen_mbx-eco: build/taimen_mbx/6_eco.odb
taimen_mbx-final: build/taimen_mbx/7_final.gds

build/taimen_mbx/1_synth.inputs: $(top_synth_inputs) FORCE
	@mkdir -p $(@D)
	@$(call record,$@,$(top_synth_inputs))

build/taimen_mbx/1_synth.v: build/taimen_mbx/1_synth.inputs
	BUILD=build/taimen_mbx PERIOD=$(PERIOD) RTL="$(rtl_taimen_mbx)" \
	  PARTITION_LIBS="$(top_synth_views)" \
	  $(call run,taimen_mbx,synth) yosys -q -l build/taimen_mbx/1_synth.log -c flow/taimen_mbx/synth.tcl > /dev/null
	@grep -m1 " taimen_mbx$$" build/taimen_mbx/1_synth.stat

build/taimen_mbx/2_floorplan.inputs: $(top_floorplan_inputs) FORCE
	@$(call record,$@,$(top_floorplan_inputs))

build/taimen_mbx/2_floorplan.odb: build/taimen_mbx/2_floorplan.inputs
	$(env_taimen_mbx) $(call run,taimen_mbx,floorplan) openroad -no_init -exit flow/taimen_mbx/floorplan.tcl \
	  > build/taimen_mbx/2_floorplan.log 2>&1 || { tail -20 build/taimen_mbx/2_floorplan.log; exit 1; }

build/taimen_mbx/3_pdn.inputs: $(top_pdn_inputs) FORCE
	@$(call record,$@,$(top_pdn_inputs))

build/taimen_mbx/3_pdn.odb: build/taimen_mbx/3_pdn.inputs
	$(env_taimen_mbx) $(call run,taimen_mbx,pdn) openroad -no_init -exit flow/taimen_mbx/pdn.tcl \
	  > build/taimen_mbx/3_pdn.log 2>&1 || { tail -20 build/taimen_mbx/3_pdn.log; exit 1; }

build/taimen_mbx/4_place.inputs: $(top_place_inputs) FORCE
	@$(call record,$@,$(top_place_inputs))

build/taimen_mbx/4_place.odb: build/taimen_mbx/4_place.inputs
	$(env_taimen_mbx) $(call run,taimen_mbx,place) openroad -no_init -exit flow/taimen_mbx/place.tcl \
	  > build/taimen_mbx/4_place.log 2>&1 || { tail -20 build/taimen_mbx/4_place.log; exit 1; }

build/taimen_mbx/5_cts.inputs: $(top_cts_inputs) FORCE
	@$(call record,$@,$(top_cts_inputs))

# The tree, the entry gates' alignment, its balance, the repair and the shift mode's hold repair run in five sessions,
# since OpenSTA times clock buffers that a session adds with stale delays.
build/taimen_mbx/5_cts.odb: build/taimen_mbx/5_cts.inputs
	$(env_taimen_mbx) $(call run,taimen_mbx,cts) openroad -no_init -exit flow/taimen_mbx/cts.tcl \
	  > build/taimen_mbx/5_cts.log 2>&1 || { tail -20 build/taimen_mbx/5_cts.log; exit 1; }
	@$(call unmatched,build/taimen_mbx/5_cts.log)
	$(env_taimen_mbx) $(call run,taimen_mbx,cts align) openroad -no_init -exit flow/taimen_mbx/cts_align.tcl \
	  > build/taimen_mbx/5_cts_align.log 2>&1 || { tail -20 build/taimen_mbx/5_cts_align.log; exit 1; }
	@$(call unmatched,build/taimen_mbx/5_cts_align.log)
	$(env_taimen_mbx) $(call run,taimen_mbx,cts balance) openroad -no_init -exit flow/taimen_mbx/cts_balance.tcl \
	  > build/taimen_mbx/5_cts_balance.log 2>&1 || { tail -20 build/taimen_mbx/5_cts_balance.log; exit 1; }
	@$(call unmatched,build/taimen_mbx/5_cts_balance.log)
	$(env_taimen_mbx) $(call run,taimen_mbx,cts repair) openroad -no_init -exit flow/taimen_mbx/cts_repair.tcl \
	  > build/taimen_mbx/5_cts_repair.log 2>&1 || { tail -20 build/taimen_mbx/5_cts_repair.log; exit 1; }
	@$(call unmatched,build/taimen_mbx/5_cts_repair.log)
	$(env_taimen_mbx) MODE=shift $(call run,taimen_mbx,cts shift) openroad -no_init -exit flow/taimen_mbx/cts_shift.tcl \
	  > build/taimen_mbx/5_cts_shift.log 2>&1 || { tail -20 build/taimen_mbx/5_cts_shift.log; exit 1; }
	@$(call unmatched,build/taimen_mbx/5_cts_shift.log)

build/taimen_mbx/6_global_route.inputs: $(top_global_route_inputs) FORCE
	@$(call record,$@,$(top_global_route_inputs))

build/taimen_mbx/6_global_route.odb: build/taimen_mbx/6_global_route.inputs
	$(env_taimen_mbx) $(call run,taimen_mbx,global_route) openroad -no_init -exit flow/taimen_mbx/global_route.tcl \
	  > build/taimen_mbx/6_global_route.log 2>&1 || { tail -20 build/taimen_mbx/6_global_route.log; exit 1; }
	@$(call unmatched,build/taimen_mbx/6_global_route.log)

build/taimen_mbx/6_route.inputs: $(top_route_inputs) FORCE
	@$(call record,$@,$(top_route_inputs))

build/taimen_mbx/6_route.odb: build/taimen_mbx/6_route.inputs
	$(env_taimen_mbx) $(call run,taimen_mbx,route) openroad -no_init -exit flow/taimen_mbx/route.tcl \
	  > build/taimen_mbx/6_route.log 2>&1 || { tail -20 build/taimen_mbx/6_route.log; exit 1; }
	@$(call unmatched,build/taimen_mbx/6_route.log)

# threshold swaps on the routed database: its extraction, the swaps' choice and the swaps, one
# session each
build/taimen_mbx/6_route_repair.inputs: $(top_route_repair_inputs) FORCE
	@$(call record,$@,$(top_route_repair_inputs))

build/taimen_mbx/6_route_repair.odb: build/taimen_mbx/6_route_repair.inputs
	$(env_taimen_mbx) EXTRACT=1 $(call run,taimen_mbx,route repair extraction) openroad -no_init -exit flow/taimen_mbx/route_repair.tcl \
	  > build/taimen_mbx/6_route_repair_extract.log 2>&1 || { tail -20 build/taimen_mbx/6_route_repair_extract.log; exit 1; }
	$(env_taimen_mbx) $(call run,taimen_mbx,route repair) openroad -no_init -exit flow/taimen_mbx/route_repair.tcl \
	  > build/taimen_mbx/6_route_repair.log 2>&1 || { tail -20 build/taimen_mbx/6_route_repair.log; exit 1; }
	@$(call unmatched,build/taimen_mbx/6_route_repair.log)
	$(env_taimen_mbx) APPLY=1 $(call run,taimen_mbx,route repair swaps) openroad -no_init -exit flow/taimen_mbx/route_repair.tcl \
	  > build/taimen_mbx/6_route_repair_apply.log 2>&1 || { tail -20 build/taimen_mbx/6_route_repair_apply.log; exit 1; }

# ECO stage
# The routed database is extracted in a session of its own, then repaired and routed again. A
# detailed route that stops on a pin without an access point (DRT-1231) names the pin in its log:
# the pin is listed in 6_eco_access_pins.txt, whose nets the stage routes again, and the stage
# runs again, up to four times in all.
build/taimen_mbx/6_eco.inputs: $(top_eco_inputs) FORCE
	@$(call record,$@,$(top_eco_inputs))

build/taimen_mbx/6_eco.odb: build/taimen_mbx/6_eco.inputs
	rm -f build/taimen_mbx/6_eco_access_pins.txt
	$(env_taimen_mbx) EXTRACT=1 $(call run,taimen_mbx,eco extraction) openroad -no_init -exit flow/taimen_mbx/eco.tcl \
	  > build/taimen_mbx/6_eco_extract.log 2>&1 || { tail -20 build/taimen_mbx/6_eco_extract.log; exit 1; }
	for attempt in 1 2 3 4; do \
	  $(env_taimen_mbx) $(call run,taimen_mbx,eco $$attempt) openroad -no_init -exit flow/taimen_mbx/eco.tcl \
	    > build/taimen_mbx/6_eco.log 2>&1 && break; \
	  cp build/taimen_mbx/6_eco.log build/taimen_mbx/6_eco_$$attempt.log; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' build/taimen_mbx/6_eco.log); \
	  if [ -z "$$pins" ] || [ $$attempt -eq 4 ]; then tail -20 build/taimen_mbx/6_eco.log; exit 1; fi; \
	  echo "$$pins" >> build/taimen_mbx/6_eco_access_pins.txt; \
	  echo "eco attempt $$attempt stopped on a pin without access point: $$pins"; \
	done
	@$(call unmatched,build/taimen_mbx/6_eco.log)

build/taimen_mbx/7_final.inputs: $(top_final_inputs) FORCE
	@$(call record,$@,$(top_final_inputs))

build/taimen_mbx/7_final.odb build/taimen_mbx/7_final.def build/taimen_mbx/7_final.v build/taimen_mbx/7_final.spef \
  build/taimen_mbx/7_final.gds build/taimen_mbx/7_final.png &: build/taimen_mbx/7_final.inputs
	$(env_taimen_mbx) FINAL_DB=$(TOP_FINAL_DB) $(call run,taimen_mbx,final) openroad -no_init -exit flow/taimen_mbx/final.tcl \
	  > build/taimen_mbx/7_final.log 2>&1 || { tail -20 build/taimen_mbx/7_final.log; exit 1; }
	@$(call unmatched,build/taimen_mbx/7_final.log)

clean-taimen_mbx:
	rm -rf build/taimen_mbx

# picture of the routed database, before the ECO and final stages
.PHONY: taimen_mbx-route-picture
taimen_mbx-route-picture: build/taimen_mbx/6_route.odb
	DB=build/taimen_mbx/6_route.odb OUT=runs/taimen_mbx_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/taimen_mbx/picture.tcl > build/taimen_mbx/route_picture.log 2>&1
