# Sourced by the post-route repair (eco.tcl), after flow/setup.tcl, and by
# the test of this procedure on the placed database
# (tests/macro_pin_delay_cell.tcl).

# A delay cell that the hold repair puts between a macro address or select
# pin and its register starts at the register's place, so that legalization
# sets it beside the register, and both stay within reach of the pin (Remap
# engine architecture, Read pipeline: "each group gets its own register and
# driver within about 10 um"). The resizer places such a cell by its own
# estimate: in B0 of run r12 one stood 24.0 um from its pin. Only cells that
# are new since the masters were taken are moved. Returns their number.
proc eco_place_macro_pin_delay_cells {masters} {
  set count 0
  foreach macro [remap::macros] {
    foreach iterm [$macro getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^(addr|csb|web)} $pin_name]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      # new cells back from the pin to the first cell that is not new
      set cells {}
      set register ""
      while {$net ne "NULL" && [llength $cells] < 4} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} break
        if {[dict exists $masters [$driver getName]]} {
          if {[remap::is_register $driver]} {
            set register $driver
          }
          break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        lappend cells $driver
        set net [$input getNet]
      }
      if {$register eq "" || $cells eq {}} continue
      foreach cell $cells {
        $cell setLocation {*}[$register getLocation]
        $cell setPlacementStatus PLACED
        incr count
      }
    }
  }
  return $count
}
