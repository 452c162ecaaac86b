# moves cmd_valid one met2 track (0.46 um) east on a database, for a pin comparison that must fail
set source_db $::env(SOURCE_DB)
set target_db $::env(TARGET_DB)

read_db $source_db
set block [ord::get_db_block]
set step [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
set bpin [lindex [[$block findBTerm cmd_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
$bpin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1
$bpin setPlacementStatus FIRM
write_db $target_db
