source $::env(FLOW_SETUP_TCL)

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# met5 straps run the full core width over the macros, so that the chip's grid
# can feed each of them at both ends
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# sram rings
# The macros' vccd1 and vssd1 rings have met4 sides, which the met5 straps
# cross and join.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells [list $remap::bank_master $remap::list_master] \
  -halo [lrepeat 4 $remap::halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
