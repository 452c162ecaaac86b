# The flow fails here on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.
source flow/setup.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob build/views/*.lib] {
  read_liberty $view
}
read_db $::env(FLOW_RESULTS)/3_place.odb

# constraints that match nothing
utl::teeStringBegin
read_sdc constraints/remap_flow.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    fail "constraint: $line"
  }
}

# unconstrained endpoints and unclocked registers
# Scan inputs with no driver wait for chain stitching and are left out.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  if {[regexp {^(.*)/(SCD|SCE)$} $name -> inst_name pin_name]} {
    set inst [[remap::block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[remap::block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} continue
  }
  fail "timing setup: $name"
}

# macros
set macro_boxes {}
lassign [remap::core] core_x0 core_y0 core_x1 core_y1
foreach inst [remap::macros] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed"
  }
  set box [$inst getBBox]
  lassign [list [remap::microns [$box xMin]] [remap::microns [$box yMin]] \
                [remap::microns [$box xMax]] [remap::microns [$box yMax]]] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "macro $name is off the 5 nm manufacturing grid"
  }
  foreach other $macro_boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name $x0 $y0 $x1 $y1]
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# supplies
foreach inst [[remap::block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "power grid $net_name: $message"
  }
}

if {[llength $failures]} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: passed"
