include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# B0 starts from A0's results in the same work folder
export REMAP_A0_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# synthesis: A0's netlist with its chains, from flow/netlist_b0.tcl
export SYNTH_NETLIST_FILES = $(FLOW_STAGE_RESULTS)/1_0_a0_netlist.v

# floorplan: B0 outline, flops already replaced
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_b0.tcl
export POST_FLOORPLAN_TCL =

# placement: chains already stitched
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_b0.tcl

# routing: output ports left without a buffer get one after the repairs
# (flow/transitions_route.tcl)
export REMAP_ROUTE_PORT_BUFFERS = 1
