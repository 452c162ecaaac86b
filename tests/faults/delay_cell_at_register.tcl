# places a new delay cell at its register's place and leaves the legalizer
# to find it room, as the post-route repair did before the cell got a spot
# of its own; the delay cell test must fail with it
source flow/macro_pin_delay_cells.tcl

proc eco_delay_cell_spot {cell register args} {
  return [list {*}[$register getLocation] [$cell getOrient]]
}
