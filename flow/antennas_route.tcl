source [file join [file dirname [info script]] eco.tcl]

# gate pins over an antenna rule, as net and pin names, from a report of
# check_antennas
proc antenna_violating_pins {file} {
  set channel [open $file r]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} {
        close $channel
        error "antenna report $file: a violation outside a net and pin: $line"
      }
      dict set pins "$net $pin" [list $net $pin]
    }
  }
  close $channel
  return [dict values $pins]
}

# A buffer beside each gate pin that breaks a rule, so that the gate gets a
# short net of its own. After detailed routing a diode on a long net may be
# joined above the metal piece that breaks the rule: in run r9 two nets kept
# a met1 piece at their gate (ratios 567.58 and 471.58 against 400) through
# three rounds of diodes.
proc antenna_buffers {file} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set count 0
  foreach entry [antenna_violating_pins $file] {
    lassign $entry net_name pin_name
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set mterm_name [string range $pin_name [expr {$slash + 1}] end]
    set inst [[remap::block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[remap::block] findInst [string map {\\ ""} $inst_name]]
    }
    set net [[remap::block] findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna buffer: no cell $inst_name or net $net_name"
    }
    set iterm [$inst findITerm $mterm_name]
    set name antenna_buffer_$count
    set buffer [odb::dbInst_create [remap::block] $master $name]
    set output [odb::dbNet_create [remap::block] ${name}_output]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "antennas: buffer $name at $pin_name on $net_name"
    incr count
  }
  return $count
}

# antennas left by detailed routing
# A round reroutes the whole block, so it runs only after a clean detailed
# route: with markers left, the router would iterate to its limit each time.
set markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt r]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
set rounds 0
# Two rounds of diodes, then a buffer at each gate that still breaks a rule,
# and a last round of diodes for the buffers' inputs.
set report $::env(REPORTS_DIR)/drt_antennas_round.log
while {$markers == 0 && [check_antennas -report_file $report] > 0 && $rounds < 4} {
  # as after global routing: the macro pin registers go back to their
  # places and the other cells are legalized around them; the wires of every
  # net whose pins changed or moved are removed and routed again
  set orients [remap::macro_pin_register_orients]
  set places [remap::macro_pin_register_places]
  set before [eco_net_pins]
  # A new net gets global routes only if it is made inside the incremental
  # global route: made before it, the buffers' output nets stayed unrouted
  # in run r10.
  if {$rounds != 2} {
    repair_antennas -ratio_margin 10
  }
  global_route -start_incremental
  if {$rounds == 2} {
    puts "antennas: [antenna_buffers $report] buffers at gates"
  }
  lassign [remap::put_back_macro_pin_registers $orients $places] turned moved shifted
  set rerouted 0
  dict for {name entries} [eco_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set wire [[[remap::block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  puts "antennas: round [expr {$rounds + 1}]: $turned macro pin registers turned back, $moved moved back, $shifted cells legalized, $rerouted nets to route again"
  check_placement
  global_connect
  detailed_route {*}$::all_args
  incr rounds
}
puts "antennas: $rounds repair rounds after detailed routing, which left $markers markers"

# Nets with two or more pins and no wire stop the stage after this hook
# without a database; they are named here, and the database is kept for
# reading.
set unrouted {}
foreach net [[remap::block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  write_db $::env(RESULTS_DIR)/5_2_route_unrouted.odb
  error "antennas: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
