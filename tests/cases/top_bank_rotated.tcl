read_db $::env(CASE_DIR)/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank\D*3\D} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
write_db $::env(CASE_DIR)/3_place.odb
