# Our own timing and layout targets on the final layouts, and their failing cases

CHECK_MODES := func shift
CHECK_CORNERS := SS TT FF
CHECK_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode) $(corner)))

# Final data and report folders of each level
$(foreach level,$(LEVELS),$(eval FINAL_DIR_$(level) ?= $(BUILD)/$(level)))
$(foreach level,$(LEVELS),$(eval REPORT_DIR_$(level) ?= $(BUILD)/$(level)/reports))
PARTITION_VIEWS ?= $(BUILD)/output_port/views
BENCH_REPORT ?= $(BUILD)/signoff/routing_unit/report.json

sta_check = env CHECK=$(1) PLATFORM=$(PLATFORM_DIR) $(2) sta -no_init -exit scripts/run_check.tcl
openroad_check = env CHECK=$(1) PLATFORM=$(PLATFORM_DIR) $(2) openroad -no_init -exit -threads 1 scripts/run_check.tcl

# One sta session a mode and corner, THREADS at a time, each with its own log
# (1: check, 2: output folder, 3: environment)
run_sessions = rm -rf $(2) && mkdir -p $(2) && \
	echo $(CHECK_SESSIONS) | xargs -n 2 -P $(THREADS) sh -c \
	  '$(call sta_check,$(1),MODE=$$1 CORNER=$$2 OUT_DIR=$(2) $(3)) > $(2)/$$1_$$2.log 2>&1' session || true

FLAT_TIMING_DIR := $(REPORT_DIR_routing_unit)/flat_timing
FLAT_TIMING_COLUMNS := setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps clk_insertion_ps clk_skew_ps \
	ring_clk_insertion_ps ring_clk_skew_ps
CLOCK_SLEW_COLUMNS := clk_pins clk_worst_ps clk_over ring_clk_pins ring_clk_worst_ps ring_clk_over

.PHONY: flat-timing test-gates test-flat-timing test-clock-slew test-clock-trunks test-targets test-checks \
	$(foreach level,$(LEVELS),clock-slew-$(level) clock-trunks-$(level) targets-$(level))

# Setup, hold, skew and insertion delay across both levels, every mode and corner
flat-timing:
	$(call run_sessions,flat_timing,$(FLAT_TIMING_DIR),TOP_DIR=$(FINAL_DIR_routing_unit) PARTITION_DIR=$(FINAL_DIR_output_port))
	tclsh scripts/summary.tcl $(FLAT_TIMING_DIR) "Flat timing across both levels (ps)" "$(FLAT_TIMING_COLUMNS)"

# Slew at every pin of the clock network, every mode and corner
$(foreach level,$(LEVELS),clock-slew-$(level)): clock-slew-%:
	$(call run_sessions,clock_slew,$(REPORT_DIR_$*)/clock_slew,LEVEL=$* LEVEL_DIR=$(FINAL_DIR_$*) PARTITION_VIEWS=$(PARTITION_VIEWS))
	tclsh scripts/summary.tcl $(REPORT_DIR_$*)/clock_slew "Clock network slew of $*, limit 60 ps" "$(CLOCK_SLEW_COLUMNS)"

# Clock wire length by layer, trunks on their own layers
$(foreach level,$(LEVELS),clock-trunks-$(level)): clock-trunks-%:
	mkdir -p $(REPORT_DIR_$*)
	$(call openroad_check,clock_trunks,LEVEL=$* LEVEL_DIR=$(FINAL_DIR_$*) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  OUT_FILE=$(REPORT_DIR_$*)/clock_trunks.rpt) > $(REPORT_DIR_$*)/clock_trunks.log 2>&1; \
	  status=$$?; cat $(REPORT_DIR_$*)/clock_trunks.rpt 2>/dev/null; grep '^FAIL' $(REPORT_DIR_$*)/clock_trunks.log; exit $$status

# SLVT share, utilization, aging derates, and at the top its channels and the bench latency
$(foreach level,$(LEVELS),targets-$(level)): targets-%:
	$(call run_sessions,derates,$(REPORT_DIR_$*)/derates,LEVEL=$* LEVEL_DIR=$(FINAL_DIR_$*) PARTITION_VIEWS=$(PARTITION_VIEWS))
	$(call openroad_check,targets,LEVEL=$* LEVEL_DIR=$(FINAL_DIR_$*) DERATE_DIR=$(REPORT_DIR_$*)/derates \
	  BENCH_REPORT=$(BENCH_REPORT) OUT_FILE=$(REPORT_DIR_$*)/targets.rpt) > $(REPORT_DIR_$*)/targets.log 2>&1; \
	  status=$$?; cat $(REPORT_DIR_$*)/targets.rpt 2>/dev/null; grep '^FAIL' $(REPORT_DIR_$*)/targets.log; exit $$status

# Chains after the tree, which stitches them again. The floorplan check runs on the tree
# stage's database and chain list and holds the chains alone.
.PHONY: $(foreach level,$(LEVELS),check-scan-$(level)) test-check-scan test-check-scan-routing_unit
$(foreach level,$(LEVELS),check-scan-$(level)): check-scan-%:
	mkdir -p $(REPORT_DIR_$*)
	env LEVEL=$* RESULTS=$(FINAL_DIR_$*) SCAN_STAGE=4_cts openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl \
	  > $(REPORT_DIR_$*)/check_scan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|info|Error)' $(REPORT_DIR_$*)/check_scan.log; exit $$status

# Each check is seen to fail on its bad input in tests/cases. A test passes when the check
# exits non-zero and names the expected misses.
CHECK_CASES := tests/cases
CHECK_TEST_DIR := $(BUILD)/sta_dev/tests
SLOW_CLOCK := $(CHECK_TEST_DIR)/slow_clock_branch

# Pass when the check exited with 1 (2 is a crash) and the log names every expected miss,
# written with % for each space
expect_misses = status=$$?; grep -E '^(pass|FAIL)' $(1); test $$status -eq 1 \
	$(foreach miss,$(2),&& grep -q '^FAIL  $(subst %, ,$(miss))' $(1))

test-checks: test-flat-timing test-clock-slew test-clock-trunks test-targets test-gates test-check-scan test-check-scan-routing_unit

# The flow's stage gates (overflow, slack floor, router markers, clock nets changed by an ECO)
test-gates:
	tclsh scripts/test_gates.tcl

$(SLOW_CLOCK)/output_port.v: $(CHECK_CASES)/slow_clock_branch/write_design.tcl
	tclsh $< $(SLOW_CLOCK)

test-flat-timing: $(SLOW_CLOCK)/output_port.v
	$(call sta_check,flat_timing,MODE=func CORNER=TT OUT_DIR=$(CHECK_TEST_DIR)/flat_timing \
	  TOP_NETLIST=$(SLOW_CLOCK)/routing_unit.v TOP_SPEF=$(SLOW_CLOCK)/routing_unit.spef \
	  PARTITION_NETLIST=$(SLOW_CLOCK)/output_port.v PARTITION_SPEF=$(SLOW_CLOCK)/output_port.spef \
	  SDC=$(CHECK_CASES)/slow_clock_branch/top.sdc) > $(CHECK_TEST_DIR)/flat_timing.log 2>&1; \
	  $(call expect_misses,$(CHECK_TEST_DIR)/flat_timing.log,hold%slack clk%insertion%delay clk%skew)

test-clock-slew: $(SLOW_CLOCK)/output_port.v
	$(call sta_check,clock_slew,LEVEL=output_port MODE=func CORNER=TT OUT_DIR=$(CHECK_TEST_DIR)/clock_slew \
	  NETLIST=$(SLOW_CLOCK)/output_port.v SPEF=$(SLOW_CLOCK)/output_port.spef \
	  SDC=$(CHECK_CASES)/slow_clock_branch/partition.sdc) > $(CHECK_TEST_DIR)/clock_slew.log 2>&1; \
	  $(call expect_misses,$(CHECK_TEST_DIR)/clock_slew.log,clk%slew)

# The partition's clock tree with every clock net wired on M2
test-clock-trunks:
	mkdir -p $(CHECK_TEST_DIR)
	env SOURCE_DB=$(BUILD)/output_port/4_cts.odb TARGET_DB=$(CHECK_TEST_DIR)/clock_trunks_on_m2.odb \
	  openroad -no_init -exit -threads 1 $(CHECK_CASES)/clock_trunks_on_m2.tcl > $(CHECK_TEST_DIR)/clock_trunks_on_m2.log 2>&1
	$(call openroad_check,clock_trunks,LEVEL=output_port DATABASE=$(CHECK_TEST_DIR)/clock_trunks_on_m2.odb \
	  OUT_FILE=$(CHECK_TEST_DIR)/clock_trunks.rpt) > $(CHECK_TEST_DIR)/clock_trunks.log 2>&1; \
	  $(call expect_misses,$(CHECK_TEST_DIR)/clock_trunks.log,trunk%layers)

# An SDC without aging and a bench report over the latency limit, on the top's placed data
test-targets:
	$(call run_sessions,derates,$(CHECK_TEST_DIR)/derates,LEVEL=routing_unit NETLIST=$(BUILD)/routing_unit/1_synth.v \
	  SDC=$(CHECK_CASES)/no_aging.sdc PARTITION_VIEWS=$(PARTITION_VIEWS))
	$(call openroad_check,targets,LEVEL=routing_unit DATABASE=$(BUILD)/routing_unit/3_place.odb \
	  DERATE_DIR=$(CHECK_TEST_DIR)/derates BENCH_REPORT=$(CHECK_CASES)/bench_latency_over.json OUT_FILE=$(CHECK_TEST_DIR)/targets.rpt) \
	  > $(CHECK_TEST_DIR)/targets.log 2>&1; \
	  $(call expect_misses,$(CHECK_TEST_DIR)/targets.log,derates%func%SS derates%func%FF bench%latency)

# The partition's tree database with an inverter put into chain 2 and chain 5 cut, which must
# fail on chain 5 alone, and the top's with two pass-through chains cut, which must fail on
# those two alone
SCAN_TEST := $(CHECK_TEST_DIR)/check_scan
scan_check = env LEVEL=$(1) RESULTS=$(SCAN_TEST)/$(1) SCAN_STAGE=4_cts openroad -no_init -exit -threads 1 \
	scripts/check_floorplan.tcl > $(SCAN_TEST)/$(1)/check.log 2>&1

test-check-scan:
	rm -rf $(SCAN_TEST)/output_port && mkdir -p $(SCAN_TEST)/output_port
	env SOURCE_DB=$(FINAL_DIR_output_port)/4_cts.odb CHAIN_LIST=$(FINAL_DIR_output_port)/4_cts.scan \
	  TARGET_DB=$(SCAN_TEST)/output_port/4_cts.odb openroad -no_init -exit -threads 1 \
	  $(CHECK_CASES)/scan_tree_faults.tcl > $(SCAN_TEST)/output_port/case.log 2>&1
	cp $(FINAL_DIR_output_port)/4_cts.scan $(SCAN_TEST)/output_port/
	$(call scan_check,output_port); \
	  $(call expect_misses,$(SCAN_TEST)/output_port/check.log,scan:%chains%connected%in%order:%{5:) && \
	  test $$(grep -c '^FAIL' $(SCAN_TEST)/output_port/check.log) -eq 1 && \
	  ! grep -q '^FAIL  .*{2:' $(SCAN_TEST)/output_port/check.log && \
	  grep -q 'inverters on the chains: 1$$' $(SCAN_TEST)/output_port/check.log

test-check-scan-routing_unit:
	rm -rf $(SCAN_TEST)/routing_unit && mkdir -p $(SCAN_TEST)/routing_unit
	env SOURCE_DB=$(FINAL_DIR_routing_unit)/4_cts.odb TARGET_DB=$(SCAN_TEST)/routing_unit/4_cts.odb \
	  openroad -no_init -exit -threads 1 $(CHECK_CASES)/scan_pass_through_cut.tcl > $(SCAN_TEST)/routing_unit/case.log 2>&1
	cp $(FINAL_DIR_routing_unit)/4_cts.scan $(SCAN_TEST)/routing_unit/
	$(call scan_check,routing_unit); \
	  $(call expect_misses,$(SCAN_TEST)/routing_unit/check.log,scan:%chains%connected%in%order) && \
	  test $$(grep -c '^FAIL' $(SCAN_TEST)/routing_unit/check.log) -eq 1 && \
	  ! grep -q '^FAIL  .*{[0-9]*: ' $(SCAN_TEST)/routing_unit/check.log && \
	  grep -qF '{u_port_east/scan_in[3] is not fed from scan_in[3]}' $(SCAN_TEST)/routing_unit/check.log && \
	  grep -qF '{u_port_west does not reach scan_out[20]}' $(SCAN_TEST)/routing_unit/check.log
