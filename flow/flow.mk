export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/remap/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/remap/base
FLOW_CORES ?= 8
FLOW_VIEWS = $(addprefix build/views/,sky130_sram_2kbyte_1rw1r_32x512_8.lef sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             sky130_sram_1kbyte_1rw1r_32x256_8.lef sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib)
# the flow reads the copy of the inputs that make keeps in $(SRC)
FLOW_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SRC)/flow/config.mk \
            VIEWS_DIR=$(CURDIR)/build/views WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
FLOW_OPENROAD = FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) openroad -no_splash -threads $(FLOW_CORES) -exit

.PHONY: views synth floorplan place cts route finish check-floorplan check-floorplan-fault check-floorplan-delay-cell check-floorplan-delay-cell-fault reroute-test reroute-test-fault check-scan-fault scan-shift scan-shift-fault \
        clock-report clock-report-fault picture early

views: $(FLOW_VIEWS)

$(FLOW_VIEWS) &: $(SRC)/scripts/make_views.tcl
	tclsh scripts/make_views.tcl build/views

synth: views
	$(FLOW_MAKE) synth
	$(FLOW_OPENROAD) -log $(FLOW_REPORTS)/synth_cells.txt flow/report_synth.tcl

# the grid's feed points, as sign-off reads them, must equal the committed copy
floorplan: synth
	$(FLOW_MAKE) floorplan
	cmp $(FLOW_RESULTS)/power_sources.toml signoff/remap_power.toml

# through global placement and repair, then the flow's own checks
place: floorplan
	$(FLOW_MAKE) place
	$(FLOW_OPENROAD) -log $(FLOW_REPORTS)/place_timing.txt flow/report_place.tcl
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_RESULTS) FLOW_IMAGE=$(FLOW_WORK)/place.png \
	  openroad -no_splash -gui -exit flow/image.tcl
	$(FLOW_OPENROAD) -log $(FLOW_REPORTS)/place_check.txt flow/check_place.tcl
	$(FLOW_OPENROAD) -log $(FLOW_REPORTS)/floorplan_check.txt scripts/check_floorplan.tcl

check-floorplan:
	$(FLOW_OPENROAD) -log $(FLOW_REPORTS)/floorplan_check.txt scripts/check_floorplan.tcl

early: place
	signoff run signoff/remap.toml --early $(FLOW_RESULTS)/3_place.odb

# the floorplan check must fail on a placed database with one bank turned
# over, and on one with a delay cell 40 um from a macro address pin
check-floorplan-fault: place
	SOURCE_DB=$(FLOW_RESULTS)/3_place.odb TARGET_DB=$(FLOW_WORK)/fault_flipped.odb \
	  openroad -no_splash -exit tests/faults/flip_bank.tcl
	-CHECK_DB=$(FLOW_WORK)/fault_flipped.odb $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/floorplan_check_fault.txt scripts/check_floorplan.tcl
	grep -q "^FAIL  bank 5 in the south row" $(FLOW_REPORTS)/floorplan_check_fault.txt
	SOURCE_DB=$(FLOW_RESULTS)/3_place.odb TARGET_DB=$(FLOW_WORK)/fault_delay_cell.odb \
	  openroad -no_splash -exit tests/faults/far_delay_cell.tcl
	-CHECK_DB=$(FLOW_WORK)/fault_delay_cell.odb $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/floorplan_check_delay_fault.txt scripts/check_floorplan.tcl
	grep -q "^FAIL  .* address and select registers within 10 um .*fault_delay_cell" $(FLOW_REPORTS)/floorplan_check_delay_fault.txt

# The post-route repair's placement of a new delay cell beside its macro pin
# register (flow/macro_pin_delay_cells.tcl), run on the placed database with
# the fault run's delay cell 40 um from its pin: the cell must end beside the
# register with 2 um of the reach left, and the check must pass on the
# result, with that pin driven through the delay cell.
check-floorplan-delay-cell: place
	SOURCE_DB=$(FLOW_RESULTS)/3_place.odb TARGET_DB=$(FLOW_WORK)/far_delay_cell.odb \
	  openroad -no_splash -exit tests/faults/far_delay_cell.tcl
	SOURCE_DB=$(FLOW_WORK)/far_delay_cell.odb TARGET_DB=$(FLOW_WORK)/delay_cell_placed.odb \
	  $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/delay_cell_placed.txt tests/macro_pin_delay_cell.tcl
	grep -q "^pass  delay cell beside its register" $(FLOW_REPORTS)/delay_cell_placed.txt
	CHECK_DB=$(FLOW_WORK)/delay_cell_placed.odb $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/floorplan_check_delay_placed.txt scripts/check_floorplan.tcl
	grep -q "^note  1 macro address and select pins driven through a delay cell" $(FLOW_REPORTS)/floorplan_check_delay_placed.txt

# the same test must fail with the cell started at its register's place and
# left to the legalizer
check-floorplan-delay-cell-fault: place
	SOURCE_DB=$(FLOW_RESULTS)/3_place.odb TARGET_DB=$(FLOW_WORK)/far_delay_cell.odb \
	  openroad -no_splash -exit tests/faults/far_delay_cell.tcl
	! SOURCE_DB=$(FLOW_WORK)/far_delay_cell.odb TARGET_DB=$(FLOW_WORK)/delay_cell_fault.odb DELAY_CELL_SCRIPT=tests/faults/delay_cell_at_register.tcl \
	  $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/delay_cell_fault.txt tests/macro_pin_delay_cell.tcl
	grep -q "^FAIL  delay cell beside its register" $(FLOW_REPORTS)/delay_cell_fault.txt

# Reroutes 20 signal nets of the routed database in a session of its own,
# as a post-route repair outside the routing stage would
# (tests/reroute_routed_db.tcl). Not in CI, which builds no routed database.
reroute-test: route
	ROUTED_DB=$(FLOW_RESULTS)/5_2_route.odb REROUTE_LOG=$(FLOW_WORK)/reroute \
	  $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/reroute.txt tests/reroute_routed_db.tcl

# the reroute test must fail on the routed database written again after an extraction
reroute-test-fault: route
	SOURCE_DB=$(FLOW_RESULTS)/5_2_route.odb TARGET_DB=$(FLOW_WORK)/fault_extracted.odb \
	  REMAP_RCX_RULES_SLOW=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	  $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/fault_extracted.txt tests/faults/extract_routed_db.tcl
	! ROUTED_DB=$(FLOW_WORK)/fault_extracted.odb REROUTE_LOG=$(FLOW_WORK)/reroute_fault \
	  $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/reroute_fault.txt tests/reroute_routed_db.tcl
	grep -q "DRT-1010" $(FLOW_REPORTS)/reroute_fault.txt

# the chain check must fail on a placed database with chain 3 opened
check-scan-fault: place
	SOURCE_DB=$(FLOW_RESULTS)/3_place.odb TARGET_DB=$(FLOW_WORK)/fault_chain.odb \
	  openroad -no_splash -exit tests/faults/break_chain.tcl
	-CHECK_DB=$(FLOW_WORK)/fault_chain.odb $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/scan_check_fault.txt scripts/check_floorplan.tcl
	grep -q "^FAIL  chain 3 traced" $(FLOW_REPORTS)/scan_check_fault.txt

# scan shift through every chain of the placed database; its fault opens chain 3
scan-shift: place
	tb/scan/run_scan_shift.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/scan_shift

scan-shift-fault: place
	SOURCE_DB=$(FLOW_RESULTS)/3_place.odb TARGET_DB=$(FLOW_WORK)/fault_chain.odb \
	  openroad -no_splash -exit tests/faults/break_chain.tcl
	-tb/scan/run_scan_shift.sh $(FLOW_WORK)/fault_chain.odb $(FLOW_WORK)/scan_shift_fault > $(FLOW_REPORTS)/scan_shift_fault.txt
	grep -q "^FAIL  chain 3:" $(FLOW_REPORTS)/scan_shift_fault.txt

# clock trees, with the post-tree repair
cts: place
	$(FLOW_MAKE) cts

# global and detailed routing with antenna repair, decap and fill
route: cts
	$(FLOW_MAKE) route

# density fill, final report with extraction, GDS and the routed picture
# The flow's own finish target merges the GDS again on every call, since the
# merge waits on a phony tool check, so it runs here only when the final
# database is newer than the GDS: the later steps read one GDS, unchanged.
finish: route
	$(FLOW_MAKE) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc
	if [ ! -f $(FLOW_RESULTS)/6_final.gds ] || [ $(FLOW_RESULTS)/6_final.def -nt $(FLOW_RESULTS)/6_final.gds ]; then \
	  $(FLOW_MAKE) do-gds; \
	fi
	if [ ! -f $(FLOW_WORK)/final.png ] || [ $(FLOW_RESULTS)/6_final.odb -nt $(FLOW_WORK)/final.png ]; then \
	  QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_RESULTS) FLOW_IMAGE=$(FLOW_WORK)/final.png FLOW_IMAGE_DB=6_final.odb \
	    openroad -no_splash -gui -exit flow/image.tcl; \
	fi

# the README's picture of the routed layout
picture: finish
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_RESULTS) FLOW_IMAGE=doc/layout_routed.png FLOW_IMAGE_DB=6_final.odb FLOW_IMAGE_WIDTH=1000 \
	  openroad -no_splash -gui -exit flow/image.tcl

CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# core clock insertion delay and skew on the routed database, one corner a
# session, on the hand-off SPEF of each corner (the kit's extraction rules for
# that corner; the flow's final SPEF comes from its own pattern rules, which
# read long wires short)
clock-report: finish
	$(MAKE) --no-print-directory handoff-spef
	status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(BUILD)/handoff/remap/remap_$$corner.spef CLOCK_CORNER=$$corner \
	    $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/clock_$$corner.txt scripts/clock_report.tcl || status=1; \
	done; exit $$status

# the clock report must fail on a tree with one register clocked late
clock-report-fault: cts
	SOURCE_DB=$(FLOW_RESULTS)/4_cts.odb TARGET_DB=$(FLOW_WORK)/fault_late_sink.odb \
	  openroad -no_splash -exit tests/faults/late_sink.tcl
	! CLOCK_DB=$(FLOW_WORK)/fault_late_sink.odb CLOCK_CORNER=ss_100C_1v60 \
	  $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/clock_fault.txt scripts/clock_report.tcl
	grep -q "^FAIL  core_clk skew" $(FLOW_REPORTS)/clock_fault.txt

# the chains and the floorplan on the routed database
check-final: finish
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb $(FLOW_OPENROAD) -log $(FLOW_REPORTS)/final_check.txt scripts/check_floorplan.tcl

scan-shift-final: finish
	tb/scan/run_scan_shift.sh $(FLOW_RESULTS)/6_final.v $(FLOW_WORK)/scan_shift_final
