#!/usr/bin/env tclsh
# copies a hand-off LEF without the antenna statements of m_axi_rdata[0], for
# an antenna read-back check that must fail
lassign $argv source target

set channel [open $source r]
set lines {}
set pin ""
set dropped 0
foreach line [split [read $channel] \n] {
  regexp {^  PIN (\S+)} $line -> pin
  if {$pin eq "m_axi_rdata\[0\]" && [regexp {^\s+ANTENNA} $line]} {
    incr dropped
    continue
  }
  lappend lines $line
}
close $channel
if {$dropped == 0} {
  puts stderr "no antenna statements of m_axi_rdata\[0\] in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "dropped $dropped antenna statements of m_axi_rdata\[0\]"
