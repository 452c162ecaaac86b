# copies coord_interp.v with the walk_advance term dropped from start_emit (sign-off mutant 28)
set source_path [lindex $argv 0]
set target_path [lindex $argv 1]

set handle [open $source_path r]
set text [read $handle]
close $handle

set count [regsub {assign start_emit = start_block && !walk_active && walk_advance;} $text {assign start_emit = start_block \&\& !walk_active;} text]
if {$count != 1} {
  puts stderr "expected one assignment of start_emit in $source_path, found $count"
  exit 1
}

file mkdir [file dirname $target_path]
set handle [open $target_path w]
puts -nonewline $handle $text
close $handle
