read_db $::env(CASE_DIR)/3_place.odb
set store ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *store_a* [$inst getName]]} { set store $inst }
}
$store setPlacementStatus PLACED
$store setOrient MX
write_db $::env(CASE_DIR)/3_place.odb
