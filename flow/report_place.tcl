# placed timing at the slow corner, from the flow's own constraints
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_lib
foreach view [glob build/views/*.lib] {
  read_liberty $view
}
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc constraints/remap_flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# worst and total negative slack by the clock at the endpoint
set groups {}
set worst_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock [get_property $path endpoint_clock]
  set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  set slack [get_property $path slack]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 1e9 0.0 0 0]
  }
  lassign [dict get $groups $group] worst total endpoints failing
  if {$slack <= $worst} {
    set worst $slack
    dict set worst_ends $group [get_property $path endpoint]
  }
  incr endpoints
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  dict set groups $group [list $worst $total $endpoints $failing]
}
puts "placed setup timing at ss_100C_1v60 (5% derate, 10% on the SRAM macros, setup uncertainty)"
puts [format "%-16s %10s %12s %10s %10s" clock "WNS (ns)" "TNS (ns)" endpoints failing]
dict for {group figures} $groups {
  lassign $figures worst total endpoints failing
  puts [format "%-16s %10.3f %12.3f %10d %10d" $group $worst $total $endpoints $failing]
}

puts "\nhold before the clock tree:"
report_worst_slack -min -digits 3

# transitions at the SRAM address and mask pins
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {![regexp {/(addr|wmask)} $name]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
puts [format "\nslowest SRAM address or mask pin: %s, %.3f ns" $worst_pin $worst_slew]

dict for {group endpoint} $worst_ends {
  puts "\nworst path to $group"
  report_checks -path_delay max -to $endpoint -fields {slew cap fanout} -digits 3
}
