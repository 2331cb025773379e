# Floorplan to final layout and the partition's views, one target a stage and level

PLATFORM_DIR ?= $(BUILD)/platform
STAGE := flow/lib/stage
BACK_END_LIB := flow/lib/clock.tcl flow/lib/route.tcl flow/lib/clock_nets.tcl
FLOW_LIB := $(filter-out $(BACK_END_LIB),$(wildcard flow/lib/*.tcl))
PLATFORM_FILES := $(PLATFORM_DIR)/platform.tcl flow/grade/grade.tcl

# openroad with the level's environment, logged beside the database
run_openroad = env LEVEL=$(1) RESULTS=$(BUILD)/$(1) PLATFORM=$(PLATFORM_DIR) THREADS=$(THREADS) $(3) \
	openroad -no_init -exit -log $(BUILD)/$(1)/logs/$(2).log

level_files = flow/$(1)/setup.tcl flow/$(1)/func.sdc
partition_views := $(foreach corner,SS TT FF,$(BUILD)/output_port/views/output_port_$(corner).lib) \
	$(BUILD)/output_port/views/output_port.lef

.PHONY: place views-output_port placed-views-output_port test-check-floorplan \
	$(foreach level,$(LEVELS),floorplan-$(level) place-$(level) cts-$(level) repair-$(level) route-$(level) eco-$(level) final-$(level))

place: place-output_port place-routing_unit

floorplan-output_port: synth-output_port platform
floorplan-routing_unit: synth-routing_unit platform views-output_port

$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%:
	mkdir -p $(BUILD)/$*/logs
	$(STAGE) $(BUILD)/$*/2_floorplan.stamp $(BUILD)/$*/1_synth.v $(PLATFORM_FILES) $(FLOW_LIB) \
	  $(call level_files,$*) flow/$*/floorplan.tcl flow/$*/power.tcl flow/floorplan.tcl \
	  $(if $(filter routing_unit,$*),$(partition_views)) -- \
	  $(call run_openroad,$*,2_floorplan) flow/floorplan.tcl

$(foreach level,$(LEVELS),place-$(level)): place-%: floorplan-%
	$(STAGE) $(BUILD)/$*/3_place.stamp $(BUILD)/$*/2_floorplan.odb $(PLATFORM_FILES) $(FLOW_LIB) \
	  $(call level_files,$*) flow/place.tcl $(wildcard flow/$*/place.tcl) \
	  $(if $(filter routing_unit,$*),$(partition_views)) -- \
	  $(call run_openroad,$*,3_place) flow/place.tcl

$(foreach level,$(LEVELS),cts-$(level)): cts-%: place-%
	$(STAGE) $(BUILD)/$*/4_cts.stamp $(BUILD)/$*/3_place.odb $(PLATFORM_FILES) $(FLOW_LIB) $(BACK_END_LIB) \
	  $(call level_files,$*) flow/$*/clock.tcl flow/cts.tcl \
	  $(if $(filter routing_unit,$*),$(partition_views)) -- \
	  $(call run_openroad,$*,4_cts) flow/cts.tcl

# Repair on global-route parasitics, then global and detailed routing, each a session
$(foreach level,$(LEVELS),repair-$(level)): repair-%: cts-%
	$(STAGE) $(BUILD)/$*/5_1_repair.stamp $(BUILD)/$*/4_cts.odb $(PLATFORM_FILES) $(FLOW_LIB) $(BACK_END_LIB) \
	  $(call level_files,$*) flow/route.tcl \
	  $(if $(filter routing_unit,$*),$(partition_views)) -- \
	  $(call run_openroad,$*,5_1_repair,ROUTE_STEP=repair) flow/route.tcl

$(foreach level,$(LEVELS),route-$(level)): route-%: repair-%
	$(STAGE) $(BUILD)/$*/5_route.stamp $(BUILD)/$*/5_1_repair.odb $(PLATFORM_FILES) $(FLOW_LIB) $(BACK_END_LIB) \
	  $(call level_files,$*) flow/route.tcl \
	  $(if $(filter routing_unit,$*),$(partition_views)) -- \
	  $(call run_openroad,$*,5_route,ROUTE_STEP=route) flow/route.tcl

$(foreach level,$(LEVELS),eco-$(level)): eco-%: route-%
	$(STAGE) $(BUILD)/$*/5_eco.stamp $(BUILD)/$*/5_route.odb $(PLATFORM_FILES) $(FLOW_LIB) $(BACK_END_LIB) \
	  $(call level_files,$*) flow/eco.tcl $(wildcard flow/$*/eco_settings.tcl) \
	  $(if $(filter routing_unit,$*),$(partition_views)) -- \
	  $(call run_openroad,$*,5_eco) flow/eco.tcl

# The GDS is streamed by klayout inside the stage, from the DEF written before extraction
$(foreach level,$(LEVELS),final-$(level)): final-%: eco-%
	$(STAGE) $(BUILD)/$*/6_final.stamp $(BUILD)/$*/5_eco.odb $(BUILD)/$*/5_eco.swaps $(PLATFORM_FILES) $(FLOW_LIB) $(BACK_END_LIB) \
	  $(call level_files,$*) flow/finish.tcl scripts/layout_picture.py \
	  $(if $(filter routing_unit,$*),$(partition_views) $(BUILD)/output_port/views/output_port.gds) -- \
	  $(call run_openroad,$*,6_final,PYTHON_EXE=$(PYTHON_EXE)) flow/finish.tcl

# Each corner in a session of its own, so that no view takes another corner's delays
views-output_port: final-output_port
	$(foreach corner,SS TT FF,$(STAGE) $(BUILD)/output_port/views/$(corner).stamp \
	  $(BUILD)/output_port/6_final.odb $(BUILD)/output_port/6_final.spef $(PLATFORM_FILES) $(FLOW_LIB) $(BACK_END_LIB) \
	  $(call level_files,output_port) flow/views.tcl -- \
	  $(call run_openroad,output_port,7_views_$(corner),CORNER=$(corner)) flow/views.tcl &&) true

# Placed views for the top's constraint checks in continuous integration, before routing
placed-views-output_port: place-output_port
	$(foreach corner,SS TT FF,$(STAGE) $(BUILD)/output_port/views_placed/$(corner).stamp \
	  $(BUILD)/output_port/3_place.odb $(PLATFORM_FILES) $(FLOW_LIB) $(call level_files,output_port) flow/views.tcl -- \
	  $(call run_openroad,output_port,4_placed_views_$(corner),CORNER=$(corner) PLACED=1) flow/views.tcl &&) true

# Floorplan and scan targets of a placed level, and the check seen to fail on bad settings
check-floorplan-%:
	env LEVEL=$* RESULTS=$(BUILD)/$* openroad -no_init -exit scripts/check_floorplan.tcl

test-check-floorplan:
	env LEVEL=output_port RESULTS=$(BUILD)/output_port SETUP=tests/cases/floorplan_bad_settings.tcl \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/output_port/check_floorplan_bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/output_port/check_floorplan_bad.log; \
	  test $$status -ne 0 && grep -q "FAIL  settings: bank channel" $(BUILD)/output_port/check_floorplan_bad.log && \
	  grep -q "FAIL  settings: routing layers" $(BUILD)/output_port/check_floorplan_bad.log
