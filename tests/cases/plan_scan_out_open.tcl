read_db $::env(CASE_DIR)/3_place.odb
[[ord::get_db_block] findBTerm {scan_out[2]}] disconnect
write_db $::env(CASE_DIR)/3_place.odb
