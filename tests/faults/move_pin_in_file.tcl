#!/usr/bin/env tclsh
# copies a pin file with out_data[0] one met3 track (0.68 um) further north,
# for a pin file comparison that must fail
lassign $argv source target

set channel [open $source r]
set lines {}
set moved 0
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "out_data\[0\]"} {
    set y [lindex $line 5]
    set line [string map [list $y [format %.3f [expr {$y + 0.68}]]] $line]
    incr moved
  }
  lappend lines $line
}
close $channel
if {$moved != 1} {
  puts stderr "expected one out_data\[0\] in $source, found $moved"
  exit 1
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
