# Fabric routing unit: RTL to placed layout, benches and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

# Threads per tool run, pinned so that runs repeat exactly
THREADS ?= 8
export THREADS

BUILD := build
LEVELS := output_port routing_unit

.PHONY: all ci bench early model signoff clean

all: place

include flow/synth.mk
include flow/pnr.mk
-include model/model.mk

# Function checks of both levels on the RTL
bench:
	signoff run signoff/output_port.toml --only lock,design,bench
	signoff run signoff/routing_unit.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)/*
