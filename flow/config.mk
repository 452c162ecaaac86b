export DESIGN_NAME = remap
export DESIGN_NICKNAME = remap
export PLATFORM = sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/remap_flow.sdc
export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12000

# floorplan
export FLOW_SETUP_TCL = $(FLOW_DIR)/setup.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power_sources.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/macro_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_chains.tcl
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.50
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/legalize.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export REMAP_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.15
export REMAP_CTS_SLEW_MARGIN ?= 30

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
# a route that has not converged by then stops with its markers listed
export DETAILED_ROUTE_END_ITERATION = 30
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/antennas_route.tcl
# the post-route stage extracts each corner with the kit's rules for it
export REMAP_RCX_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export REMAP_RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# finishing
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

export SKIP_REPORT_METRICS = 1

# stages rerun when their hook scripts or the constraints change
FLOW_STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(FLOW_STAGE_RESULTS)/1_2_yosys.v: $(SDC_FILE)
$(FLOW_STAGE_RESULTS)/1_synth.odb: $(PROJECT_DIR)/constraints/remap_common.sdc
$(FLOW_STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan.tcl
$(FLOW_STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/power_sources.tcl
$(FLOW_STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/macro_registers.tcl $(FLOW_DIR)/scan_chains.tcl
$(FLOW_STAGE_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/legalize.tcl
$(FLOW_STAGE_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/clock_balance.tcl
$(FLOW_STAGE_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/antennas.tcl
$(FLOW_STAGE_RESULTS)/5_2_route.odb: $(FLOW_DIR)/decap.tcl $(FLOW_DIR)/tree_guides.tcl $(FLOW_DIR)/antennas_route.tcl $(FLOW_DIR)/transitions_route.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/macro_pin_delay_cells.tcl $(FLOW_DIR)/clock_balance.tcl
