read_db $::env(CASE_DIR)/3_place.odb
set store ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *store_a* [$inst getName]]} { set store $inst }
}
set die [[ord::get_db_block] getDieArea]
$store setPlacementStatus PLACED
$store setLocation [expr {[$die xMin] - 100000}] [lindex [$store getLocation] 1]
write_db $::env(CASE_DIR)/3_place.odb
