# puts a delay cell 40 um from bank 5's addr1[0] pin, between the pin and its
# register, for a run of the floorplan check that must fail
set source_db $::env(SOURCE_DB)
set target_db $::env(TARGET_DB)

read_db $source_db
set block [ord::get_db_block]
set macro [$block findInst u_tile_cache.u_bank_5.u_sram]
set pin [$macro findITerm {addr1[0]}]
set net [$pin getNet]
set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1] fault_delay_cell]
set output [odb::dbNet_create $block fault_delay_cell_output]
[$cell findITerm A] connect $net
[$cell findITerm X] connect $output
$pin disconnect
$pin connect $output
set box [$pin getBBox]
$cell setLocation [$box xMin] [expr {[$box yMin] - 40000}]
$cell setPlacementStatus PLACED
write_db $target_db
