# Fabric routing unit: RTL to placed layout, benches and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

# Threads per tool run, pinned so that runs repeat exactly
THREADS ?= 8
export THREADS

BUILD := build
LEVELS := output_port routing_unit

.PHONY: all ci bench mutants early model signoff own-checks views-routing_unit handoff clean

all: place

include flow/synth.mk
include flow/pnr.mk
-include model/model.mk
-include scripts/sim.mk
-include scripts/checks.mk

# Function checks of both levels on the RTL
bench:
	signoff run signoff/output_port.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_output_port
	signoff run signoff/routing_unit.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_routing_unit

mutants:
	signoff run signoff/output_port.toml --only mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/mutants_output_port
	signoff run signoff/routing_unit.toml --only mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/mutants_routing_unit

# Constraints and taps of each level before routing
# (the top against the partition's placed views, so that no routing is needed)
early: place-output_port placed-views-output_port synth-routing_unit
	signoff run signoff/output_port.toml --early $(BUILD)/output_port/3_place.odb -j $(THREADS)
	signoff run signoff/routing_unit.toml --early $(BUILD)/routing_unit/1_synth.v -j $(THREADS) \
	  -D partition_views=$(BUILD)/output_port/views_placed

# The test command of the README, as run by continuous integration
ci: bench mutants early check-floorplan-output_port test-check-floorplan

# The top's views, each corner in a session of its own as for the partition
views-routing_unit: final-routing_unit
	$(foreach corner,SS TT FF,$(STAGE) $(BUILD)/routing_unit/views/$(corner).stamp \
	  $(BUILD)/routing_unit/6_final.odb $(BUILD)/routing_unit/6_final.spef $(PLATFORM_FILES) $(FLOW_LIB) $(BACK_END_LIB) \
	  $(call level_files,routing_unit) flow/views.tcl -- \
	  $(call run_openroad,routing_unit,7_views_$(corner),CORNER=$(corner)) flow/views.tcl &&) true

# What goes to the fabric array: the top's views, both netlists and parasitics, the SDC of
# each mode, the trunk-layer reports and the register map
HANDOFF := $(BUILD)/handoff
handoff: views-output_port views-routing_unit clock-trunks-output_port clock-trunks-routing_unit
	mkdir -p $(HANDOFF)
	cp $(BUILD)/routing_unit/views/routing_unit.{gds,lef,v,spef} $(BUILD)/routing_unit/views/routing_unit_*.lib $(HANDOFF)/
	cp $(BUILD)/output_port/views/output_port.{v,spef,lef} $(BUILD)/output_port/views/output_port_*.lib $(HANDOFF)/
	for mode in func shift; do cp flow/routing_unit/$$mode.sdc $(HANDOFF)/routing_unit_$$mode.sdc; done
	cp flow/grade/grade.tcl $(HANDOFF)/
	for level in $(LEVELS); do cp $(BUILD)/$$level/reports/clock_trunks.rpt $(HANDOFF)/$${level}_clock_trunks.rpt; done
	cp doc/registers.rst $(HANDOFF)/

# Every level from RTL to GDS, the whole sign-off of the partition and then the top, and our
# own checks of what sign-off does not measure. Every part runs, and any miss fails the target.
OWN_CHECKS := $(foreach level,$(LEVELS),scan-shift-$(level) xcheck-$(level) clock-slew-$(level) \
	clock-trunks-$(level) targets-$(level)) flat-timing

signoff: handoff
	status=0; \
	signoff run signoff/output_port.toml -j $(THREADS) || status=1; \
	signoff run signoff/routing_unit.toml -j $(THREADS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

clean:
	rm -rf $(BUILD)/*
