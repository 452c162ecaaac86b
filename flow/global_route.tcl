source $::env(FLOW_SETUP_TCL)

# conb_1 abutting o21ai_0 or and3_1 breaks npc.2, so tie cells keep a site
# clear on each side through the legalizations after repair
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair after global routing keeps a fifth of the slew limit and a tenth of
# the capacitance limit in hand for the routed wires and the antenna diodes.
# A wider slew margin here takes hours, since every repeater reroutes its net
# for the parasitics, so the wide margin is kept after the tree instead.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10

# layer adjustments
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4

# Legalization after repair leaves the registers at macro address and select
# pins in place, and repair leaves the nets from them as they are.
puts "global_route: [remap::hold_macro_pin_registers 1] registers at macro address and select pins locked in place"
