# Gate simulations of the netlists: scan shift through every chain and the four-state reset check

PYTHON ?= $(or $(PYTHON_EXE),python3)

# NETLIST defaults to the level's 6_final.v. The top is simulated with the partition's
# netlist in all four places (PARTITION_NETLIST, default the partition's 6_final.v).
PARTITION_NETLIST ?= $(BUILD)/output_port/6_final.v
sim_netlist = $(if $(NETLIST),$(NETLIST),$(BUILD)/$(1)/6_final.v)
sim_partition = $(if $(filter routing_unit,$(1)),--partition-netlist $(PARTITION_NETLIST))

.PHONY: $(foreach level,$(LEVELS),sim-netlist-$(level) scan-shift-$(level) xcheck-$(level)) \
	test-scan-shift test-xcheck

# Placed netlist, for runs before routing: NETLIST=build/LEVEL/sim/3_place.v
$(foreach level,$(LEVELS),sim-netlist-$(level)): sim-netlist-%:
	mkdir -p $(BUILD)/$*/sim
	env RESULTS=$(BUILD)/$* openroad -no_init -exit -threads 1 -log $(BUILD)/$*/sim/3_place_netlist.log \
	  scripts/sim/write_netlist.tcl

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	$(PYTHON) scripts/scan_shift/run.py --level $* --netlist $(call sim_netlist,$*) $(call sim_partition,$*) \
	  --chains $(BUILD)/$*/3_place.scan \
	  $(if $(filter routing_unit,$*),--partition-chains $(BUILD)/output_port/3_place.scan) \
	  --out $(BUILD)/$*/sim/scan_shift

$(foreach level,$(LEVELS),xcheck-$(level)): xcheck-%:
	$(PYTHON) scripts/xcheck/run.py --level $* --netlist $(call sim_netlist,$*) $(call sim_partition,$*) \
	  --out $(BUILD)/$*/sim/xcheck

# Bad inputs: each check must fail on its case, and the scan check on chain 5 alone
test-scan-shift:
	$(PYTHON) scripts/scan_shift/run.py --level output_port --netlist $(call sim_netlist,output_port) \
	  --chains $(BUILD)/output_port/3_place.scan --edit tests/cases/scan_cut_si.edit \
	  --out $(BUILD)/output_port/sim/test_scan_shift; \
	  status=$$?; test $$status -eq 1 && \
	  grep -q "failing chains: 5$$" $(BUILD)/output_port/sim/test_scan_shift/scan_shift.rpt && \
	  echo "test-scan-shift: the scan shift check fails on chain 5 alone, as it must"

test-xcheck:
	$(PYTHON) scripts/xcheck/run.py --level output_port --netlist $(call sim_netlist,output_port) \
	  --edit tests/cases/xcheck_cut_reset.edit --out $(BUILD)/output_port/sim/test_xcheck; \
	  status=$$?; test $$status -eq 1 && \
	  grep -q "unknown: .*link_valid" $(BUILD)/output_port/sim/test_xcheck/xcheck.rpt && \
	  echo "test-xcheck: the four-state check fails on the cut reset, as it must"
