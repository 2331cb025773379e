# Fabric routing unit: RTL to placed layout, benches and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

# Threads per tool run, pinned so that runs repeat exactly
THREADS ?= 8
export THREADS

BUILD := build
LEVELS := output_port routing_unit

.PHONY: all ci bench mutants early model signoff own-checks clean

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

# Every level from RTL to GDS, the whole sign-off of the partition and then the top, and our
# own checks of what sign-off does not measure. Every part runs, and any miss fails the target.
OWN_CHECKS := $(foreach level,$(LEVELS),scan-shift-$(level) xcheck-$(level) clock-slew-$(level) \
	clock-trunks-$(level) targets-$(level)) flat-timing

signoff: final-output_port views-output_port final-routing_unit
	status=0; \
	signoff run signoff/output_port.toml -j $(THREADS) || status=1; \
	signoff run signoff/routing_unit.toml -j $(THREADS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

clean:
	rm -rf $(BUILD)/*
