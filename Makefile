# Fabric routing unit: RTL to placed layout, benches and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

# Threads per tool run, pinned so that runs repeat exactly
THREADS ?= 8
export THREADS

BUILD := build
LEVELS := output_port routing_unit

.PHONY: all ci bench mutants early model signoff clean

all: place

include flow/synth.mk
include flow/pnr.mk
-include model/model.mk

# Function checks of both levels on the RTL
bench:
	signoff run signoff/output_port.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_output_port
	signoff run signoff/routing_unit.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_routing_unit

mutants:
	signoff run signoff/output_port.toml --only mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/mutants_output_port
	signoff run signoff/routing_unit.toml --only mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/mutants_routing_unit

# Constraints and taps of each level before routing
early: place-output_port views-output_port synth-routing_unit
	signoff run signoff/output_port.toml --early $(BUILD)/output_port/3_place.odb -j $(THREADS)
	signoff run signoff/routing_unit.toml --early $(BUILD)/routing_unit/1_synth.v -j $(THREADS)

# The test command of the README, as run by continuous integration
ci: bench mutants early check-floorplan-output_port test-check-floorplan

clean:
	rm -rf $(BUILD)/*
