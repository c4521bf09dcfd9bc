read_db $::env(CASE_DIR)/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL"} {
    $iterm disconnect
    break
  }
}
write_db $::env(CASE_DIR)/3_place.odb
