read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set net [$block findNet VDD]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set core [$block getCoreArea]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 5000}] STRIPE
write_db $::env(CASE_DIR)/3_place.odb
