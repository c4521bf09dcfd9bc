read_db $::env(CASE_DIR)/3_place.odb
set die [[ord::get_db_block] getDieArea]
set bpin [lindex [[[ord::get_db_block] findBTerm res_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [$die xMin] [expr {[$die yMax] / 2}] [expr {[$die xMin] + 1000}] [expr {[$die yMax] / 2 + 200}]
write_db $::env(CASE_DIR)/3_place.odb
