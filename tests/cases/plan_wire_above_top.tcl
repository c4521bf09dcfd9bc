read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set net [$block findNet scan_en]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 140000 100000
$encoder end
write_db $::env(CASE_DIR)/3_place.odb
