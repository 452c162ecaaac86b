# The B0 ECO's layout: eco/b0_two_bursts.tcl on B0's routed database, then
# the flow's final report and GDS steps as the variant b0_eco. Its rules
# name B0's result files, not B0's phony targets, so that the ECO's steps can
# run beside B0's without running B0's steps again.
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/remap/b0_eco
ECO_REPORTS = $(FLOW_WORK)/reports/sky130hd/remap/b0_eco
ECO_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SRC)/flow/config_b0.mk FLOW_VARIANT=b0_eco \
           VIEWS_DIR=$(CURDIR)/build/views WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
ECO_OPENROAD = FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) openroad -no_splash -threads $(FLOW_CORES) -exit

# the project's own ECO checks, for make signoff
ECO_SIGNOFF_STEPS := eco-src eco-synth b0-eco-check-final b0-eco-compare-pins b0-eco-scan-shift-final b0-eco-clock-report handoff-b0-eco b0-eco-signoff-all

.PHONY: eco-rewire-test eco-rewire-test-fault b0-eco b0-eco-finish b0-eco-check-final b0-eco-compare-pins b0-eco-scan-shift-final b0-eco-clock-report handoff-b0-eco b0-eco-signoff-all

# B0's final database is written with its GDS, by the rule in flow/b0.mk
ECO_START = ECO_START_DB=$(B0_RESULTS)/6_final.odb ECO_START_SDC=$(B0_RESULTS)/6_final.sdc ECO_WIRES=$(ECO_RESULTS)/eco_wires.tcl

# the changed nets routed in a session of their own, then the ECO itself
$(ECO_RESULTS)/eco_wires.tcl: $(B0_RESULTS)/6_final.gds $(SRC)/eco/route_changes.tcl $(SRC)/eco/rewire.tcl $(SRC)/flow/setup.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_START) $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/$(SRC)/eco/route_changes.tcl RUN_LOG_NAME_STEM=5_8_eco_route

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_wires.tcl $(SRC)/eco/b0_two_bursts.tcl
	cp $(B0_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_START) $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/$(SRC)/eco/b0_two_bursts.tcl RUN_LOG_NAME_STEM=5_9_eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report do-gds

# The ECO's search and rewiring of the compare gate, on A0's placed database,
# which has the same gate: it must find exactly one and rewire it. Run again
# on its own result, it must find none.
ECO_TEST = $(FLOW_WORK)/eco_test
ECO_TEST_RUN = ECO_START_SDC=$(FLOW_RESULTS)/3_place.sdc $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/$(SRC)/flow/config.mk FLOW_VARIANT=eco_test VIEWS_DIR=$(CURDIR)/build/views WORK_HOME=$(FLOW_WORK) \
               NUM_CORES=$(FLOW_CORES) run RUN_SCRIPT=$(CURDIR)/$(SRC)/eco/b0_two_bursts.tcl

eco-rewire-test: place
	mkdir -p $(ECO_TEST)
	ECO_START_DB=$(FLOW_RESULTS)/3_place.odb ECO_REWIRE_ONLY=$(ECO_TEST)/rewired.odb $(ECO_TEST_RUN) RUN_LOG_NAME_STEM=rewire > $(ECO_TEST)/rewire.txt
	grep "^eco: .* now drives u_axi_reader.queue_count != 2" $(ECO_TEST)/rewire.txt

eco-rewire-test-fault: eco-rewire-test
	! ECO_START_DB=$(ECO_TEST)/rewired.odb ECO_REWIRE_ONLY=$(ECO_TEST)/rewired_twice.odb $(ECO_TEST_RUN) RUN_LOG_NAME_STEM=rewire_fault > $(ECO_TEST)/rewire_fault.txt
	grep "expected one gate that compares u_axi_reader.queue_count with 4, found 0" $(ECO_TEST)/rewire_fault.txt

b0-eco: $(ECO_RESULTS)/6_1_fill.odb

b0-eco-finish: $(ECO_RESULTS)/6_final.gds

# floorplan and chains of the ECO's database, against B0's outline
b0-eco-check-final: b0-eco-finish
	CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_OUTLINE=b0 \
	  $(FLOW_OPENROAD) -log $(ECO_REPORTS)/final_check.txt scripts/check_floorplan.tcl

b0-eco-compare-pins: b0-eco-finish $(FLOW_RESULTS)/6_final.odb
	PINS_A0_DB=$(FLOW_RESULTS)/6_final.odb PINS_B0_DB=$(ECO_RESULTS)/6_final.odb \
	  $(ECO_OPENROAD) -log $(ECO_REPORTS)/pin_compare.txt scripts/compare_pins.tcl

b0-eco-scan-shift-final: b0-eco-finish
	tb/scan/run_scan_shift.sh $(ECO_RESULTS)/6_final.v $(FLOW_WORK)/b0_eco_scan_shift_final

b0-eco-clock-report: b0-eco-finish
	$(MAKE) --no-print-directory handoff-spef HANDOFF_NAME=remap_b0_eco HANDOFF_VARIANT=b0_eco
	status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(BUILD)/handoff/remap_b0_eco/remap_b0_eco_$$corner.spef CLOCK_CORNER=$$corner \
	    $(ECO_OPENROAD) -log $(ECO_REPORTS)/clock_$$corner.txt scripts/clock_report.tcl || status=1; \
	done; exit $$status

# the ECO keeps B0's pins, so its views are checked against B0's pin file
handoff-b0-eco: b0-eco-finish
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=remap_b0_eco HANDOFF_VARIANT=b0_eco HANDOFF_PINS=handoff/remap_b0_pins.txt

b0-eco-signoff-all: b0-eco-finish $(FLOW_RESULTS)/6_final.odb
	$(SIGNOFF) run signoff/remap_b0_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/remap_b0_eco
