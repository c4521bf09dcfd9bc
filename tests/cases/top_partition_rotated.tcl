read_db $::env(CASE_DIR)/3_place.odb
set inst [[ord::get_db_block] findInst u_corr2]
$inst setPlacementStatus PLACED
$inst setOrient R0
write_db $::env(CASE_DIR)/3_place.odb
