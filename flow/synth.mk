# Grade platform and synthesis of both levels

PLATFORM_DIR ?= $(BUILD)/platform
SYNTH_THREADS := 4
SYNTH_INPUTS := $(wildcard rtl/*.sv) flow/synth/synth.tcl flow/synth/abc.script flow/grade/grade.tcl \
	$(PLATFORM_DIR)/platform.stamp
TIMING_INPUTS := flow/synth/timing.tcl flow/grade/grade.tcl $(PLATFORM_DIR)/platform.stamp

# OpenSTA on one level's netlist in one mode, report beside the netlist
synth_timing = bash -c "LEVEL=$(1) RESULTS=$(BUILD)/$(1) PLATFORM=$(PLATFORM_DIR) MODE=$(2) BLOCK_VIEWS='$(3)' \
	sta -no_splash -threads $(SYNTH_THREADS) -exit flow/synth/timing.tcl > $(BUILD)/$(1)/1_synth_timing_$(2).txt"

.PHONY: platform synth synth-output_port synth-routing_unit

synth: synth-output_port synth-routing_unit

# Run-time copy of the kit under the grade
platform:
	flow/lib/stage $(PLATFORM_DIR)/platform.stamp flow/grade/grade.tcl flow/grade/build_platform.tcl \
	  flow/grade/liberty_limits.awk -- tclsh flow/grade/build_platform.tcl $(PLATFORM_DIR)

# Partition, with its timing view for the top's reports
synth-output_port: platform
	flow/lib/stage $(BUILD)/output_port/1_synth.stamp $(SYNTH_INPUTS) -- \
	  env LEVEL=output_port RESULTS=$(BUILD)/output_port PLATFORM=$(PLATFORM_DIR) THREADS=$(SYNTH_THREADS) \
	  SYNTH_BLACKBOXES= SYNTH_PARAMETERS= \
	  yosys -q -l $(BUILD)/output_port/1_synth.log -c flow/synth/synth.tcl
	$(foreach mode,func shift,flow/lib/stage $(BUILD)/output_port/1_synth_$(mode).stamp $(BUILD)/output_port/1_synth.v \
	  flow/output_port/$(mode).sdc $(TIMING_INPUTS) -- $(call synth_timing,output_port,$(mode)) &&) true
	flow/lib/stage $(BUILD)/output_port/1_synth_view.stamp $(BUILD)/output_port/1_synth.v flow/output_port/func.sdc \
	  flow/synth/view.tcl flow/grade/grade.tcl $(PLATFORM_DIR)/platform.stamp -- \
	  env LEVEL=output_port RESULTS=$(BUILD)/output_port PLATFORM=$(PLATFORM_DIR) \
	  sta -no_splash -threads $(SYNTH_THREADS) -exit flow/synth/view.tcl

# Top, with the partition as a black box
synth-routing_unit: platform synth-output_port
	flow/lib/stage $(BUILD)/routing_unit/1_synth.stamp $(SYNTH_INPUTS) -- \
	  env LEVEL=routing_unit RESULTS=$(BUILD)/routing_unit PLATFORM=$(PLATFORM_DIR) THREADS=$(SYNTH_THREADS) \
	  SYNTH_BLACKBOXES=output_port SYNTH_PARAMETERS= \
	  yosys -q -l $(BUILD)/routing_unit/1_synth.log -c flow/synth/synth.tcl
	$(foreach mode,func shift,flow/lib/stage $(BUILD)/routing_unit/1_synth_$(mode).stamp $(BUILD)/routing_unit/1_synth.v \
	  $(BUILD)/output_port/1_synth_SS.lib flow/routing_unit/$(mode).sdc $(TIMING_INPUTS) -- \
	  $(call synth_timing,routing_unit,$(mode),$(BUILD)/output_port/1_synth_SS.lib) &&) true
