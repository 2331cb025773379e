# Gate simulations of the netlists: scan shift through every chain and the four-state reset check

PYTHON ?= $(or $(PYTHON_EXE),python3)

# NETLIST defaults to the level's 6_final.v. The top is simulated with the partition's
# netlist in all four places (PARTITION_NETLIST, default the partition's 6_final.v).
PARTITION_NETLIST ?= $(BUILD)/output_port/6_final.v
sim_netlist = $(if $(NETLIST),$(NETLIST),$(BUILD)/$(1)/6_final.v)
sim_partition = $(if $(filter routing_unit,$(1)),--partition-netlist $(PARTITION_NETLIST))

.PHONY: $(foreach level,$(LEVELS),sim-netlist-$(level) scan-shift-$(level) xcheck-$(level)) \
	test-scan-shift test-scan-shift-routing_unit test-xcheck

# Tree-stage netlist, for runs before routing: NETLIST=build/LEVEL/sim/4_cts.v. The chain lists
# below are those of the tree stage, so no earlier netlist can pass the scan shift.
SIM_STAGE ?= 4_cts
$(foreach level,$(LEVELS),sim-netlist-$(level)): sim-netlist-%:
	mkdir -p $(BUILD)/$*/sim
	env RESULTS=$(BUILD)/$* STAGE=$(SIM_STAGE) openroad -no_init -exit -threads 1 \
	  -log $(BUILD)/$*/sim/$(SIM_STAGE)_netlist.log scripts/sim/write_netlist.tcl

# The chain lists are those of the leaf re-stitch after the tree, which the final netlist keeps.
# The top's own chains are on scan_in_top and scan_out_top, and the partitions' pass straight
# through on scan_in and scan_out.
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	$(PYTHON) scripts/scan_shift/run.py --level $* --netlist $(call sim_netlist,$*) $(call sim_partition,$*) \
	  --chains $(BUILD)/$*/4_cts.scan \
	  $(if $(filter routing_unit,$*),--ports scan_in_top scan_out_top \
	    --partition-chains $(BUILD)/output_port/4_cts.scan) \
	  --out $(BUILD)/$*/sim/scan_shift

$(foreach level,$(LEVELS),xcheck-$(level)): xcheck-%:
	$(PYTHON) scripts/xcheck/run.py --level $* --netlist $(call sim_netlist,$*) $(call sim_partition,$*) \
	  --out $(BUILD)/$*/sim/xcheck

# Bad inputs: each check must fail on its case, and the scan check on the one chain cut
test-scan-shift:
	$(PYTHON) scripts/scan_shift/run.py --level output_port --netlist $(call sim_netlist,output_port) \
	  --chains $(BUILD)/output_port/4_cts.scan --edit tests/cases/scan_cut_si.edit \
	  --out $(BUILD)/output_port/sim/test_scan_shift; \
	  status=$$?; test $$status -eq 1 && \
	  grep -q "failing chains: scan_in\[5\]$$" $(BUILD)/output_port/sim/test_scan_shift/scan_shift.rpt && \
	  echo "test-scan-shift: the scan shift check fails on chain 5 alone, as it must"

# The top with one of its own chains and one pass-through chain cut
test-scan-shift-routing_unit:
	$(PYTHON) scripts/scan_shift/run.py --level routing_unit --netlist $(call sim_netlist,routing_unit) \
	  $(call sim_partition,routing_unit) --chains $(BUILD)/routing_unit/4_cts.scan --ports scan_in_top scan_out_top \
	  --partition-chains $(BUILD)/output_port/4_cts.scan --edit tests/cases/scan_cut_si_top.edit \
	  --edit tests/cases/scan_cut_pass_through.edit --out $(BUILD)/routing_unit/sim/test_scan_shift; \
	  status=$$?; test $$status -eq 1 && \
	  grep -q "failing chains: scan_in_top\[3\] scan_in\[17\]$$" $(BUILD)/routing_unit/sim/test_scan_shift/scan_shift.rpt && \
	  echo "test-scan-shift-routing_unit: the scan shift check fails on scan_in_top[3] and scan_in[17] alone, as it must"

test-xcheck:
	$(PYTHON) scripts/xcheck/run.py --level output_port --netlist $(call sim_netlist,output_port) \
	  --edit tests/cases/xcheck_cut_reset.edit --out $(BUILD)/output_port/sim/test_xcheck; \
	  status=$$?; test $$status -eq 1 && \
	  grep -q "unknown: .*link_valid" $(BUILD)/output_port/sim/test_xcheck/xcheck.rpt && \
	  echo "test-xcheck: the four-state check fails on the cut reset, as it must"
