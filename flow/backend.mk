cts_inputs = build/$(1)/4_place.odb $(common) flow/cts.tcl flow/sdc/$(1).sdc
route_inputs = build/$(1)/5_cts.odb $(common) flow/route.tcl flow/sdc/$(1).sdc
eco_inputs = build/$(1)/6_route.odb $(common) flow/eco.tcl flow/clock_slew.tcl flow/sdc/$(1).sdc
# The final stage starts from the ECO stage's database at the levels named here, and from the
# routed one elsewhere.
ECO_LEVELS ?= mbx_switch
final_db = $(if $(filter $(1),$(ECO_LEVELS)),6_eco,6_route)
final_inputs = build/$(1)/$(call final_db,$(1)).odb $(common) flow/final.tcl flow/sdc/$(1).sdc
final_views_inputs = build/$(1)/7_final.odb build/$(1)/7_final.spef flow/platform.tcl flow/views.tcl flow/sdc/$(1).sdc
final_views = $(addprefix build/$(1)/views/$(1),.lef _slow.lib _typical.lib _fast.lib)

.PHONY: cts route eco final views $(foreach level,$(LEVELS),$(level)-cts $(level)-route $(level)-eco $(level)-final $(level)-views)

cts: $(foreach level,$(LEVELS),$(level)-cts)
route: $(foreach level,$(LEVELS),$(level)-route)
eco: $(foreach level,$(LEVELS),$(level)-eco)
final: $(foreach level,$(LEVELS),$(level)-final)
views: $(foreach level,$(LEVELS),$(level)-views)

define backend_rules
$(1)-cts: build/$(1)/5_cts.odb
$(1)-route: build/$(1)/6_route.odb
$(1)-eco: build/$(1)/6_eco.odb
$(1)-final: build/$(1)/7_final.odb
$(1)-views: $(call final_views,$(1))

build/$(1)/5_cts.inputs: $(call cts_inputs,$(1)) FORCE
	@$$(call record,$$@,$(call cts_inputs,$(1)))

build/$(1)/5_cts.odb: build/$(1)/5_cts.inputs
	LEVEL=$(1) $$(call run,$(1),cts) openroad -no_init -exit flow/cts.tcl > build/$(1)/5_cts.log 2>&1 \
	  || { tail -20 build/$(1)/5_cts.log; exit 1; }
	@$$(call unmatched,build/$(1)/5_cts.log)

build/$(1)/6_route.inputs: $(call route_inputs,$(1)) FORCE
	@$$(call record,$$@,$(call route_inputs,$(1)))

build/$(1)/6_route.odb: build/$(1)/6_route.inputs
	LEVEL=$(1) $$(call run,$(1),route) openroad -no_init -exit flow/route.tcl > build/$(1)/6_route.log 2>&1 \
	  || { tail -20 build/$(1)/6_route.log; exit 1; }
	@$$(call unmatched,build/$(1)/6_route.log)

# Each round's input is extracted in a session of its own, since extraction drops the router's
# patches from the database in memory.
build/$(1)/6_eco.inputs: $(call eco_inputs,$(1)) FORCE
	@$$(call record,$$@,$(call eco_inputs,$(1)))

build/$(1)/6_eco.odb: build/$(1)/6_eco.inputs
	for round in 1 2; do \
	  LEVEL=$(1) ROUND=$$$$round EXTRACT=1 $$(call run,$(1),eco $$$$round extraction) openroad -no_init -exit flow/eco.tcl \
	    > build/$(1)/6_eco_$$$${round}_extract.log 2>&1 || { tail -20 build/$(1)/6_eco_$$$${round}_extract.log; exit 1; }; \
	  LEVEL=$(1) ROUND=$$$$round $$(call run,$(1),eco $$$$round) openroad -no_init -exit flow/eco.tcl \
	    > build/$(1)/6_eco_$$$$round.log 2>&1 || { tail -20 build/$(1)/6_eco_$$$$round.log; exit 1; }; \
	  $$(call unmatched,build/$(1)/6_eco_$$$$round.log); \
	done

build/$(1)/7_final.inputs: $(call final_inputs,$(1)) FORCE
	@$$(call record,$$@,$(call final_inputs,$(1)))

build/$(1)/7_final.odb build/$(1)/7_final.def build/$(1)/7_final.v build/$(1)/7_final.spef build/$(1)/7_final.gds build/$(1)/7_final.png &: build/$(1)/7_final.inputs
	LEVEL=$(1) FINAL_DB=$(call final_db,$(1)) QT_QPA_PLATFORM=offscreen $$(call run,$(1),final) openroad -no_init -exit flow/final.tcl > build/$(1)/7_final.log 2>&1 \
	  || { tail -20 build/$(1)/7_final.log; exit 1; }
	@$$(call unmatched,build/$(1)/7_final.log)

# views for the top, one session per corner
build/$(1)/views/final_views.inputs: $(call final_views_inputs,$(1)) FORCE
	@mkdir -p $$(@D)
	@$$(call record,$$@,$(call final_views_inputs,$(1)))

build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1).lef &: build/$(1)/views/final_views.inputs
	LEVEL=$(1) CORNER=slow $$(call run,$(1),views slow) openroad -no_init -exit flow/views.tcl > build/$(1)/views/slow.log 2>&1 \
	  || { tail -20 build/$(1)/views/slow.log; exit 1; }
	@$$(call unmatched,build/$(1)/views/slow.log)

build/$(1)/views/$(1)_typical.lib: build/$(1)/views/final_views.inputs
	LEVEL=$(1) CORNER=typical $$(call run,$(1),views typical) openroad -no_init -exit flow/views.tcl > build/$(1)/views/typical.log 2>&1 \
	  || { tail -20 build/$(1)/views/typical.log; exit 1; }
	@$$(call unmatched,build/$(1)/views/typical.log)

build/$(1)/views/$(1)_fast.lib: build/$(1)/views/final_views.inputs
	LEVEL=$(1) CORNER=fast $$(call run,$(1),views fast) openroad -no_init -exit flow/views.tcl > build/$(1)/views/fast.log 2>&1 \
	  || { tail -20 build/$(1)/views/fast.log; exit 1; }
	@$$(call unmatched,build/$(1)/views/fast.log)
endef
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# views of the clock tree databases
# Until a partition is routed, the top and its sign-off read views written from its clock tree
# database with the tree's latency. They are kept in views/LEVEL, one session per corner.
define tree_view_rules
$(1)-tree-views: build/$(1)/5_cts.odb
	@mkdir -p views/$(1)
	for corner in slow typical fast; do \
	  LEVEL=$(1) CORNER=$$$$corner VIEWS=views/$(1) ODB=build/$(1)/5_cts.odb SDC=flow/sdc/$(1).sdc CLOCK_TREE=1 \
	    openroad -no_init -exit flow/taimen_mbx/partition_views.tcl > build/$(1)/tree_views_$$$$corner.log 2>&1 \
	    || { tail -20 build/$(1)/tree_views_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call tree_view_rules,$(level))))
