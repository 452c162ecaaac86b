#!/usr/bin/env tclsh
# copies a hand-off SDC without the input delays of cmd_data[0], for a read-back check that must fail
lassign $argv source target

set channel [open $source r]
set lines {}
set dropped 0
foreach line [split [read $channel] \n] {
  if {[string match "set_input_delay *\{cmd_data\\\[0\\\]\}\]" $line]} {
    incr dropped
    continue
  }
  lappend lines $line
}
close $channel
if {$dropped != 2} {
  puts stderr "expected two input delays of cmd_data\[0\] in $source, found $dropped"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
