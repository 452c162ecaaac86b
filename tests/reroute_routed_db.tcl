# Reroutes some signal nets of a routed database loaded from its file, as a
# post-route repair in a session of its own would: incremental global
# routing, the wires of the chosen nets removed, detailed routing. Prints
# "reroute: N nets rerouted, M markers" and fails on any marker or router
# error (such as DRT-1010, which stopped such sessions on run r10's and
# r11's A0 databases).
#
# ROUTED_DB   the routed database (the routing stage's 5_2_route.odb)
# REROUTE_LOG folder for the router's marker report
# REROUTE_NETS how many nets to reroute (default 20): every 1,500th signal
#             net with three pins or more, in the database's order
source flow/setup.tcl

read_db $::env(ROUTED_DB)
set nets [expr {[info exists ::env(REROUTE_NETS)] ? $::env(REROUTE_NETS) : 20}]
file mkdir $::env(REROUTE_LOG)
set markers_file [file join $::env(REROUTE_LOG) reroute_drc.rpt]

# the routing stage's layer settings (flow/global_route.tcl)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4

global_route -start_incremental
set count 0
set seen 0
foreach net [[remap::block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3 || [$net getWire] eq "NULL"} continue
  if {[incr seen] % 1500 != 0} continue
  odb::dbWire_destroy [$net getWire]
  puts "reroute: [$net getName]"
  if {[incr count] == $nets} break
}
global_route -end_incremental
file delete -force $markers_file
detailed_route -output_drc $markers_file -droute_end_iter 30 -verbose 1

# the router's marker report lists one violation per "violation type" line
# (the router writes it empty when it leaves none, so a missing file fails)
if {![file exists $markers_file]} {
  puts "reroute: no marker report $markers_file"
  exit 1
}
set markers 0
set channel [open $markers_file r]
foreach line [split [read $channel] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $channel
puts "reroute: $count nets rerouted, $markers markers"
if {$count != $nets || $markers > 0} {
  exit 1
}
