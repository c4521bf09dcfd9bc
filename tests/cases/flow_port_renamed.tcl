read_db $::env(CASE_DIR)/3_place.odb
[[ord::get_db_block] findBTerm test_mode] rename test_mode_spare
write_db $::env(CASE_DIR)/3_place.odb
