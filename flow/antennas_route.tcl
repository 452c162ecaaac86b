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
    # names stay free across calls: a later round numbers on
    set index $count
    while {[[remap::block] findInst antenna_buffer_$index] ne "NULL"} {
      incr index
    }
    set name antenna_buffer_$index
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

# One round of antenna repair on the routed database: diodes from the
# router's repair, or a buffer at each gate in the report when asked. As
# after global routing, the macro pin registers go back to their places and
# the other cells are legalized around them; the wires of every net whose
# pins changed or moved are removed and routed again. A new net gets global
# routes only if it is made inside the incremental global route: made before
# it, the buffers' output nets stayed unrouted in run r10.
proc antenna_round {report buffers label} {
  set orients [remap::macro_pin_register_orients]
  set places [remap::macro_pin_register_places]
  set before [eco_net_pins]
  if {!$buffers} {
    repair_antennas -ratio_margin 10
  }
  global_route -start_incremental
  if {$buffers} {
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
  tree_guides::restore "antennas"
  puts "antennas: $label: $turned macro pin registers turned back, $moved moved back, $shifted cells legalized, $rerouted nets to route again"
  check_placement
  global_connect
  detailed_route {*}$::all_args
}

# Rounds while the check finds a net over a rule, at most as many as the
# list of kinds (diodes or buffers) has entries, and the check once more
# after the last round, whose count is printed. Returns the rounds run.
proc antenna_rounds {kinds label} {
  set report $::env(REPORTS_DIR)/drt_antennas_round.log
  set rounds 0
  while {$rounds < [llength $kinds] && [check_antennas -report_file $report] > 0} {
    antenna_round $report [expr {[lindex $kinds $rounds] eq "buffers"}] "$label round [expr {$rounds + 1}]"
    incr rounds
  }
  if {$rounds == [llength $kinds]} {
    puts "antennas: $label: [check_antennas -report_file $report] nets over a rule after the last round"
  }
  return $rounds
}

# markers left by the last detailed route
proc route_markers {} {
  set markers 0
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt r]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
  return $markers
}

# antennas left by detailed routing
# A round reroutes the whole block, so it runs only after a clean detailed
# route: with markers left, the router would iterate to its limit each time.
# Two rounds of diodes, then a buffer at each gate that still breaks a rule,
# and a round of diodes for the buffers' inputs; buffers and diodes once more
# if a net still breaks a rule. In A0 of run r16 the four rounds of the first
# kinds left two nets over a rule (met1 ratios 562.80 and 555.22 against
# 400 in sign-off), unseen since no check followed the last round.
set markers [route_markers]
set rounds 0
if {$markers == 0} {
  set rounds [antenna_rounds {diodes diodes buffers diodes buffers diodes} antennas]
  set markers [route_markers]
}
puts "antennas: $rounds repair rounds after detailed routing, which left $markers markers"

# transitions after the antenna rounds
source [file join [file dirname [info script]] transitions_route.tcl]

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
