# turns bank 5 of a placed database upside down, for a run of the floorplan check that must fail
set source_db $::env(SOURCE_DB)
set target_db $::env(TARGET_DB)

read_db $source_db
set inst [[ord::get_db_block] findInst u_tile_cache.u_bank_5.u_sram]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $target_db
