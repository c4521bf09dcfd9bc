read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set net [[$block findBTerm res_valid] getNet]
odb::dbBTerm_create $net res_valid_copy
[$block findBTerm res_valid_copy] setIoType OUTPUT
write_db $::env(CASE_DIR)/3_place.odb
