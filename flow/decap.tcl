# decap where the grid drops most
# Decap goes in before detailed routing, because cells placed after it can
# break spacing to the wires. Capacitances are in pF, from each cell's gate
# area at about 8.4 fF/um2.
analyze_power_grid -net VDD
insert_decap -target_cap 1000 -net VDD -cells {
  sky130_fd_sc_hd__decap_12 0.0564
  sky130_fd_sc_hd__decap_8 0.0345
  sky130_fd_sc_hd__decap_6 0.0235
  sky130_fd_sc_hd__decap_4 0.0125
  sky130_fd_sc_hd__decap_3 0.0070
}
check_placement
global_connect

# the clock tree's trunk and level nets back on met3 and met4
source [file join [file dirname [info script]] tree_guides.tcl]
