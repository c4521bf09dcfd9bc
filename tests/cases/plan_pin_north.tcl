read_db $::env(CASE_DIR)/3_place.odb
set die [[ord::get_db_block] getDieArea]
set bpin [lindex [[[ord::get_db_block] findBTerm job_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 1000}] [expr {[$die xMax] / 2 + 200}] [$die yMax]
write_db $::env(CASE_DIR)/3_place.odb
