set output $::env(HANDOFF_OUTPUT)
set logs $::env(HANDOFF_LOGS)
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$output.lef"}]
set cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set tech_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
source [file join [file dirname [info script]] pin_antenna.tcl]

set failures 0
proc judge {ok message} {
  global failures
  puts [expr {$ok ? "PASS  $message" : "FAIL  $message"}]
  if {!$ok} {
    incr failures
  }
}

# abstract read as the chip reads it
read_lef $tech_lef
if {[catch {read_lef $lef} message]} {
  judge 0 "[file tail $lef] reads in a fresh session: $message"
  exit 1
}
set masters {}
foreach lib [[ord::get_db] getLibs] {
  lappend masters {*}[$lib getMasters]
}
if {[llength $masters] != 1} {
  judge 0 "[file tail $lef] holds exactly one macro ([llength $masters] found)"
  exit 1
}
set master [lindex $masters 0]
judge 1 "[file tail $lef] reads in a fresh session: macro [$master getName], [llength [$master getMTerms]] pins"

# The odb API of this OpenROAD gives a pin's antenna figures to Tcl only as
# LEF text, so the library is written back and that text is parsed.
set readback $logs/readback_[file tail $lef]
odb::write_macro_lef [$master getLib] $readback
set read {}
set channel [open $readback r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    dict set read $pin {}
  } elseif {[regexp {^\s*(ANTENNA\w+)\s+(\S+)\s+LAYER\s+(\S+)\s*;} $line -> keyword value layer]} {
    dict update read $pin entries {
      dict lappend entries "$keyword $layer" $value
    }
  } elseif {[regexp {^\s*(ANTENNA(?:GATE|DIFF)AREA)\s+(\S+)\s*;} $line -> keyword value]} {
    dict update read $pin entries {
      dict lappend entries $keyword $value
    }
  } elseif {[regexp {^\s*ANTENNA} $line]} {
    judge 0 "unparsed line of the write-back in pin $pin: [string trim $line]"
  }
}
close $channel

# the same figures from the routed database
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(HANDOFF_DB)
set block [[$routed getChip] getBlock]
set expected [pin_antenna_areas $block [cell_antenna_areas $cell_lef] [layer_thickness $tech_lef]]

# every signal pin against the database
# The LEF gives four decimals, and the write-back above six significant
# digits, so a value of 100 um2 or more can differ by up to 0.0005 um2.
set statements {}
foreach {key keyword layers} [list metal ANTENNAPARTIALMETALAREA $pin_metal_layers \
                                   side ANTENNAPARTIALMETALSIDEAREA $pin_metal_layers \
                                   cut ANTENNAPARTIALCUTAREA $pin_cut_layers] {
  foreach layer $layers {
    lappend statements [list $key $layer] "$keyword $layer"
  }
}
lappend statements gate ANTENNAGATEAREA diff ANTENNADIFFAREA
set differing 0
set largest {metal {0.0 "" ""} side {0.0 "" ""}}
dict for {pin figures} $expected {
  if {![dict exists $read $pin]} {
    judge 0 "$pin: not in [file tail $lef]"
    incr differing
    continue
  }
  set problems {}
  foreach {path statement} $statements {
    set want [dict get $figures {*}$path]
    set have [expr {[dict exists $read $pin $statement] ? [dict get $read $pin $statement] : {}}]
    if {[llength $have] > 1} {
      lappend problems "$statement given [llength $have] times"
    } elseif {![llength $have] && ([llength $path] == 2 || $want > 0.0)} {
      lappend problems "no $statement"
    } elseif {[llength $have] && abs($have - $want) > max(0.0001, 1e-5 * abs($want))} {
      lappend problems [format "%s %s, database %.4f" $statement $have $want]
    }
  }
  foreach statement [dict keys [dict get $read $pin]] {
    if {$statement ni $statements} {
      lappend problems "unexpected $statement"
    }
  }
  if {[llength $problems]} {
    judge 0 "$pin: [join $problems {, }]"
    incr differing
  }
  foreach key {metal side} {
    dict for {layer area} [dict get $figures $key] {
      if {$area > [lindex [dict get $largest $key] 0]} {
        dict set largest $key [list $area $pin $layer]
      }
    }
  }
}
set extra {}
dict for {pin entries} $read {
  if {[llength $entries] && ![dict exists $expected $pin]} {
    lappend extra $pin
  }
}
set others [expr {[llength $extra] ? ": [join $extra {, }]" : ""}]
judge [expr {[llength $extra] == 0}] "antenna figures only on signal pins of the database ([llength $extra] other pins$others)"
judge [expr {$differing == 0}] "antenna figures of [dict size $expected] signal pins as read back agree with the routed database ($differing differ)"
foreach {key text} {metal "partial metal area" side "partial metal side area"} {
  lassign [dict get $largest $key] area pin layer
  puts [format "largest %s: %.4f um2 on %s of %s" $text $area $layer $pin]
}
exit [expr {$failures > 0}]
