#!/usr/bin/env tclsh
# compares a rebuilt pin file with the committed one, pin by pin

lassign $argv rebuilt committed
if {$rebuilt eq "" || $committed eq ""} {
  puts stderr "usage: handoff_pins.tcl REBUILT COMMITTED"
  exit 2
}

proc read_pins {path} {
  if {![file readable $path]} {
    puts "FAIL  no pin file $path"
    exit 1
  }
  set channel [open $path r]
  set pins {}
  set header {}
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {[string match "#*" $line]} {
      lappend header $line
    } else {
      dict set pins [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  return [list $header $pins]
}

lassign [read_pins $rebuilt] rebuilt_header rebuilt_pins
lassign [read_pins $committed] committed_header committed_pins
set failures 0

foreach rebuilt_line $rebuilt_header committed_line $committed_header {
  if {$rebuilt_line ne $committed_line} {
    puts "FAIL  header: rebuilt '$rebuilt_line', committed '$committed_line'"
    incr failures
  }
}
dict for {name fields} $committed_pins {
  if {![dict exists $rebuilt_pins $name]} {
    puts "FAIL  $name: committed, not rebuilt"
    incr failures
  } elseif {[dict get $rebuilt_pins $name] ne $fields} {
    puts "FAIL  $name: rebuilt [dict get $rebuilt_pins $name], committed $fields"
    incr failures
  }
}
dict for {name fields} $rebuilt_pins {
  if {![dict exists $committed_pins $name]} {
    puts "FAIL  $name: rebuilt, not committed"
    incr failures
  }
}

# order is part of the file: east pins keep theirs in every outline
if {!$failures && [dict keys $rebuilt_pins] ne [dict keys $committed_pins]} {
  puts "FAIL  pin order differs from $committed"
  incr failures
}

if {$failures} {
  puts "FAIL  $failures differences between $rebuilt and $committed"
  exit 1
}
puts "PASS  [dict size $rebuilt_pins] pins as in $committed"
