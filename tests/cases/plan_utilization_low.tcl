read_db $::env(CASE_DIR)/2_1_floorplan.odb
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 6 == 0} { odb::dbInst_destroy $inst }
}
write_db $::env(CASE_DIR)/2_1_floorplan.odb
