read_db $::env(CASE_DIR)/3_place.odb
set store_a ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *store_a* [$inst getName]]} { set store_a $inst }
}
set store_b ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *store_b* [$inst getName]]} { set store_b $inst }
}
lassign [$store_a getLocation] x y
$store_b setPlacementStatus PLACED
$store_b setLocation [expr {$x + 50000}] [expr {$y - 10000}]
write_db $::env(CASE_DIR)/3_place.odb
