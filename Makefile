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
ci: bench mutants early check-floorplan-output_port test-check-floorplan test-gates

# The top's views, each corner in a session of its own as for the partition
views-routing_unit: final-routing_unit
	$(foreach corner,SS TT FF,$(STAGE) $(BUILD)/routing_unit/views/$(corner).stamp \
	  $(BUILD)/routing_unit/6_final.odb $(BUILD)/routing_unit/6_final.spef $(PLATFORM_FILES) $(FLOW_LIB) $(BACK_END_LIB) \
	  $(call level_files,routing_unit) flow/views.tcl -- \
	  $(call run_openroad,routing_unit,7_views_$(corner),CORNER=$(corner)) flow/views.tcl &&) true

# Stand-alone SDC of each level, mode and corner, read from the project SDC on the final
# layout as sign-off reads it and written out with plain values, so that it needs neither
# the grade script nor the sign-off installation
.PHONY: $(foreach level,$(LEVELS),handoff-sdc-$(level))
handoff-sdc-output_port: final-output_port
handoff-sdc-routing_unit: final-routing_unit views-output_port

$(foreach level,$(LEVELS),handoff-sdc-$(level)): handoff-sdc-%:
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(STAGE) $(BUILD)/$*/views/sdc_$(mode)_$(corner).stamp \
	  $(BUILD)/$*/6_final.odb $(BUILD)/$*/6_final.spef $(PLATFORM_FILES) $(FLOW_LIB) flow/$*/setup.tcl flow/$*/$(mode).sdc \
	  /opt/signoff/sdc.tcl scripts/handoff_sdc.tcl $(if $(filter routing_unit,$*),$(partition_views)) -- \
	  $(call run_openroad,$*,8_handoff_sdc_$(mode)_$(corner),MODE=$(mode) CORNER=$(corner) PARTITION_VIEWS=$(BUILD)/output_port/views) \
	  scripts/handoff_sdc.tcl &&)) true

# What goes to the fabric array: the views of both levels with Liberty and SPEF per corner,
# the stand-alone SDC of each mode and corner, the trunk-layer reports and the register map,
# listed in a manifest. A trunk-layer miss is judged under own-checks and goes out in the
# report, so only a check that wrote no verdict stops the hand-off. RUN names the run behind
# the views of both levels (RUN=S12 or RUN=S12@COMMIT), and HANDOFF_RUNS names one for each
# level instead, as LEVEL=RUN or LEVEL=RUN@COMMIT.
HANDOFF := $(BUILD)/handoff
RUN ?=
HANDOFF_RUNS ?= $(if $(RUN),$(addsuffix =$(RUN),$(LEVELS)),$(LEVELS))
HANDOFF_FILES = registers.rst=doc/registers.rst \
	$(foreach level,$(LEVELS),$(foreach kind,gds lef v,$(level).$(kind)=$(BUILD)/$(level)/views/$(level).$(kind)) \
	  $(foreach corner,SS TT FF,$(foreach kind,lib spef,$(level)_$(corner).$(kind)=$(BUILD)/$(level)/views/$(level)_$(corner).$(kind))) \
	  $(foreach mode,func shift,$(foreach corner,SS TT FF,$(level)_$(mode)_$(corner).sdc=$(BUILD)/$(level)/views/$(level)_$(mode)_$(corner).sdc)) \
	  $(foreach kind,rpt log,$(level)_clock_trunks.$(kind)=$(BUILD)/$(level)/reports/clock_trunks.$(kind)))

handoff: views-output_port views-routing_unit handoff-sdc-output_port handoff-sdc-routing_unit
	rm -f $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/clock_trunks.rpt $(BUILD)/$(level)/reports/clock_trunks.log)
	-$(MAKE) -k $(foreach level,$(LEVELS),clock-trunks-$(level))
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF) $(addprefix --level ,$(HANDOFF_RUNS)) $(HANDOFF_FILES)

# An empty LEF, a missing Liberty view, a Liberty view of the wrong corner and an SDC that
# still calls the sign-off helper must each stop the hand-off and leave no folder behind,
# while the stand-alone SDC beside them passes
HANDOFF_TEST := $(BUILD)/test_handoff
.PHONY: test-handoff
test-handoff:
	rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_TEST)/out --level output_port \
	  output_port.lef=tests/cases/handoff_empty.lef output_port_TT.lib=$(HANDOFF_TEST)/missing.lib \
	  output_port_SS.lib=tests/cases/handoff_wrong_corner.lib \
	  output_port_func_SS.sdc=tests/cases/handoff_helper_call.sdc output_port_func_TT.sdc=tests/cases/handoff_standalone.sdc \
	  > $(HANDOFF_TEST)/handoff.log 2>&1; \
	  status=$$?; cat $(HANDOFF_TEST)/handoff.log; test $$status -eq 1 && test ! -e $(HANDOFF_TEST)/out && \
	  grep -q '^FAIL  output_port.lef: empty' $(HANDOFF_TEST)/handoff.log && \
	  grep -q '^FAIL  output_port_TT.lib: missing' $(HANDOFF_TEST)/handoff.log && \
	  grep -q '^FAIL  output_port_SS.lib: nominal voltage 0.77' $(HANDOFF_TEST)/handoff.log && \
	  grep -q '^FAIL  output_port_func_SS.sdc: not stand-alone' $(HANDOFF_TEST)/handoff.log && \
	  ! grep -q '^FAIL  output_port_func_TT.sdc' $(HANDOFF_TEST)/handoff.log

# Every level from RTL to GDS, the whole sign-off of the partition and then the top, and our
# own checks of what sign-off does not measure. Every part runs, and any miss fails the target.
OWN_CHECKS := $(foreach level,$(LEVELS),scan-shift-$(level) xcheck-$(level) clock-slew-$(level) \
	clock-trunks-$(level) targets-$(level) check-scan-$(level)) flat-timing

# The hand-off is written first, and a fault in it fails the target without keeping the
# sign-off from running.
signoff: views-output_port views-routing_unit
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/output_port.toml -j $(THREADS) || status=1; \
	signoff run signoff/routing_unit.toml -j $(THREADS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

clean:
	rm -rf $(BUILD)/*
